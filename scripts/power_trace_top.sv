// ----------------------------------------------------------------------------
// power_trace_top.sv  Testbench wrapper that records one activity window
// ----------------------------------------------------------------------------

module power_trace_top;

  rx_group_tb tb ();

  string dump_file;
  real   start_ns;
  real   end_ns;

  // The simulator records from $dumpvars onwards but counts the duration from
  // time zero, so the reader takes the window length from these plusargs.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
        $display("TRACE FAIL: dump_start_ns and dump_end_ns are needed with dump_file");
        $finish;
      end
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
      $display("TRACE START %.3f", $realtime);
      #(end_ns - start_ns);
      $display("TRACE END %.3f", $realtime);
      $finish;
    end
  end

endmodule

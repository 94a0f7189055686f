// ----------------------------------------------------------------------------
// macro_enables_monitor.sv  Memory enable counts bound into both levels
// ----------------------------------------------------------------------------

module macro_enables_monitor (
  input logic core_clk,
  input logic clk,
  input logic write_enable,
  input logic read_enable,
  input logic write_valid,
  input logic read_valid
);

  real idle_start_ns;
  real idle_end_ns;
  int  idle_cycles;
  int  idle_writes;
  int  idle_reads;
  int  writes;
  int  reads;
  int  invalid_writes;
  int  invalid_reads;

  initial begin
    if (!$value$plusargs("idle_start_ns=%f", idle_start_ns)) begin
      idle_start_ns = -1.0;
    end
    if (!$value$plusargs("idle_end_ns=%f", idle_end_ns)) begin
      idle_end_ns = -1.0;
    end
  end

  // Idle counts on the ungated core clock, so that an enable held under a
  // closed root gate counts too
  always @(posedge core_clk) begin
    if ($realtime >= idle_start_ns && $realtime < idle_end_ns) begin
      idle_cycles++;
      if (write_enable !== 1'b0) idle_writes++;
      if (read_enable !== 1'b0) idle_reads++;
    end
  end

  // Validity at the edges that the macro's clock gates pass
  always @(posedge clk) begin
    if (write_enable !== 1'b0) begin
      writes++;
      if (write_valid !== 1'b1) begin
        invalid_writes++;
        if (invalid_writes <= 3) $display("ENABLE_INVALID %m write at %.3f ns", $realtime);
      end
    end
    if (read_enable !== 1'b0) begin
      reads++;
      if (read_valid !== 1'b1) begin
        invalid_reads++;
        if (invalid_reads <= 3) $display("ENABLE_INVALID %m read at %.3f ns", $realtime);
      end
    end
  end

  final begin
    $display("ENABLES %m idle_cycles %0d idle_writes %0d idle_reads %0d writes %0d reads %0d invalid_writes %0d invalid_reads %0d",
             idle_cycles, idle_writes, idle_reads, writes, reads, invalid_writes, invalid_reads);
  end

endmodule

// ============================================================================
// Partition lane stores
// ============================================================================

// A write is valid for a block in the crossbar's port register that is not
// a marker. A read is valid for the lane pair issued by the read side, whose
// even pairs use memories 0 and 1 and odd pairs memories 2 and 3.
bind rx_phy macro_enables_monitor u_enables_0 (
  .core_clk     (core_clk),
  .clk          (u_deskew.g_memory[0].u_memory.clk),
  .write_enable (u_deskew.g_memory[0].u_memory.write_enable),
  .read_enable  (u_deskew.g_memory[0].u_memory.read_enable),
  .write_valid  (u_deskew.bist_en ? u_deskew.bist_wen : (u_deskew.port_valid[0] && u_deskew.port_kind[1:0] != 2'b10)),
  .read_valid   (u_deskew.bist_en ? u_deskew.bist_ren : (u_rd.issue_valid && !u_rd.issue_odd))
);

bind rx_phy macro_enables_monitor u_enables_1 (
  .core_clk     (core_clk),
  .clk          (u_deskew.g_memory[1].u_memory.clk),
  .write_enable (u_deskew.g_memory[1].u_memory.write_enable),
  .read_enable  (u_deskew.g_memory[1].u_memory.read_enable),
  .write_valid  (u_deskew.bist_en ? u_deskew.bist_wen : (u_deskew.port_valid[1] && u_deskew.port_kind[3:2] != 2'b10)),
  .read_valid   (u_deskew.bist_en ? u_deskew.bist_ren : (u_rd.issue_valid && !u_rd.issue_odd))
);

bind rx_phy macro_enables_monitor u_enables_2 (
  .core_clk     (core_clk),
  .clk          (u_deskew.g_memory[2].u_memory.clk),
  .write_enable (u_deskew.g_memory[2].u_memory.write_enable),
  .read_enable  (u_deskew.g_memory[2].u_memory.read_enable),
  .write_valid  (u_deskew.bist_en ? u_deskew.bist_wen : (u_deskew.port_valid[2] && u_deskew.port_kind[5:4] != 2'b10)),
  .read_valid   (u_deskew.bist_en ? u_deskew.bist_ren : (u_rd.issue_valid && u_rd.issue_odd))
);

bind rx_phy macro_enables_monitor u_enables_3 (
  .core_clk     (core_clk),
  .clk          (u_deskew.g_memory[3].u_memory.clk),
  .write_enable (u_deskew.g_memory[3].u_memory.write_enable),
  .read_enable  (u_deskew.g_memory[3].u_memory.read_enable),
  .write_valid  (u_deskew.bist_en ? u_deskew.bist_wen : (u_deskew.port_valid[3] && u_deskew.port_kind[7:6] != 2'b10)),
  .read_valid   (u_deskew.bist_en ? u_deskew.bist_ren : (u_rd.issue_valid && u_rd.issue_odd))
);

// ============================================================================
// Group deskew stores
// ============================================================================

// A write is valid for an incoming pair that the store takes. A read is
// valid when the packer reads a store that holds at least one pair.
bind rx_grp_deskew macro_enables_monitor u_enables_even (
  .core_clk     (rx_group.core_clk),
  .clk          (u_memory_even.clk),
  .write_enable (u_memory_even.write_enable),
  .read_enable  (u_memory_even.read_enable),
  .write_valid  (bist_en ? bist_wen : (in_valid && !overflow)),
  .read_valid   (bist_en ? bist_ren : (read && count >= 9'd2))
);

bind rx_grp_deskew macro_enables_monitor u_enables_odd (
  .core_clk     (rx_group.core_clk),
  .clk          (u_memory_odd.clk),
  .write_enable (u_memory_odd.write_enable),
  .read_enable  (u_memory_odd.read_enable),
  .write_valid  (bist_en ? bist_wen : (in_valid && !overflow)),
  .read_valid   (bist_en ? bist_ren : (read && count >= 9'd2))
);

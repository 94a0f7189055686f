// ----------------------------------------------------------------------------
// ctl_mbist_tb.sv  Unit testbench of mbist_ctrl with four memories
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ctl_mbist_tb;

  localparam int N = 4;
  localparam int TEST_CYCLES = 128 + 4 * 256 + 128 + 3;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            start = 1'b0;
  logic            busy;
  logic            fail;
  logic            done;
  logic            bist_en;
  logic            bist_wen;
  logic [6:0]      bist_waddr;
  logic [63:0]     bist_wdata;
  logic            bist_ren;
  logic [6:0]      bist_raddr;
  logic [N*64-1:0] rdata;
  int              errors = 0;
  int              expect_fail = 0;
  int              done_count = 0;
  int              reads = 0;
  int              writes = 0;
  int              busy_cycles = 0;
  logic            fail_at_end;

  always #0.5 clk = ~clk;

  mbist_ctrl #(.N(N)) dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .busy       (busy),
    .fail       (fail),
    .done       (done),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .rdata      (rdata)
  );

  for (genvar m = 0; m < N; m++) begin : g_mem
    mem_2p_128x64 u_mem (
      .clk        (clk),
      .test_en    (1'b0),
      .bist_en    (bist_en),
      .wen        (1'b0),
      .waddr      (7'd0),
      .wdata      (64'd0),
      .ren        (1'b0),
      .raddr      (7'd0),
      .rdata      (rdata[m*64 +: 64]),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr)
    );
  end

  // No word is read in the cycle it is written, and no access without bist_en
  always @(posedge clk) begin
    if (!rst) begin
      if (bist_wen && bist_ren && bist_waddr == bist_raddr) begin
        $display("ERROR: read and write of word %0d in one cycle", bist_waddr);
        errors++;
      end
      if ((bist_wen || bist_ren) && !bist_en) begin
        $display("ERROR: memory access without bist_en");
        errors++;
      end
      if (done) done_count++;
      if (busy) busy_cycles++;
      if (bist_ren) reads++;
      if (bist_wen) writes++;
    end
  end

  // Start, optionally start again after restart_at cycles, and wait for the
  // end. cycles counts the busy cycles of the last run.
  task automatic run_test(input int restart_at);
    int count;
    @(posedge clk);
    #0.1 start = 1'b1;
    @(posedge clk);
    #0.1 start = 1'b0;
    if (restart_at > 0) begin
      repeat (restart_at) @(posedge clk);
      #0.1 start = 1'b1;
      @(posedge clk);
      #0.1 start = 1'b0;
    end
    busy_cycles = 0;
    count = 0;
    while (busy && count < 5000) begin
      @(posedge clk);
      #0.1;
      count++;
    end
    if (busy) begin
      $display("ERROR: MBIST does not finish");
      errors++;
    end
    fail_at_end = fail;
  endtask

  initial begin
    int    cycles;
    string fault_kind;
    if (!$value$plusargs("fault=%s", fault_kind)) fault_kind = "none";
    expect_fail = (fault_kind != "none");

    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (2) @(posedge clk);
    if (busy || fail || bist_en) begin
      $display("ERROR: controller not idle after reset");
      errors++;
    end

    // Plain run
    reads = 0;
    writes = 0;
    done_count = 0;
    run_test(0);
    cycles = busy_cycles;
    repeat (2) @(posedge clk);
    $display("run: %0d cycles busy, %0d reads, %0d writes, fail %0d", cycles, reads, writes, fail);
    if (cycles != TEST_CYCLES) begin
      $display("ERROR: busy for %0d cycles, expected %0d", cycles, TEST_CYCLES);
      errors++;
    end
    if (reads != 5 * 128 * 1 || writes != 5 * 128) begin
      $display("ERROR: %0d reads and %0d writes, expected 640 and 640", reads, writes);
      errors++;
    end
    if (done_count != 1) begin
      $display("ERROR: %0d done pulses", done_count);
      errors++;
    end
    if (fail_at_end != expect_fail[0] || fail != expect_fail[0]) begin
      $display("ERROR: fail is %0d when busy falls, expected %0d", fail_at_end, expect_fail);
      errors++;
    end
    if (bist_en) begin
      $display("ERROR: bist_en still high after the test");
      errors++;
    end

    // Restart in mid-test: the new run is judged alone
    run_test(300);
    cycles = busy_cycles;
    repeat (2) @(posedge clk);
    $display("restart: %0d cycles busy after the restart, fail %0d", cycles, fail);
    if (cycles != TEST_CYCLES) begin
      $display("ERROR: busy for %0d cycles after the restart, expected %0d", cycles, TEST_CYCLES);
      errors++;
    end
    if (fail != expect_fail[0]) begin
      $display("ERROR: fail is %0d after restart, expected %0d", fail, expect_fail);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

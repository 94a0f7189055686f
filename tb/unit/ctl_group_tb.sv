// ----------------------------------------------------------------------------
// ctl_group_tb.sv  Bus, crossing, reset and MBIST tests of rx_group
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ctl_group_tb;

  localparam real CORE_PERIOD   = 0.941;
  localparam real FABRIC_PERIOD = 2.5;

  // Specified minimum reset lengths and ends of reset
  localparam int CORE_RESET_MIN_CYCLES   = 8;
  localparam int FABRIC_RESET_MIN_CYCLES = 4;
  localparam int CORE_RESET_LEAF_EDGE    = 4;
  localparam int CORE_RESET_END_EDGE     = 7;
  localparam int CORE_BUSY_END_EDGE      = 18;
  localparam int FABRIC_RESET_END_EDGE   = 11;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH     = 16'h0004;
  localparam logic [15:0] ADDR_BUS_STATUS  = 16'h0008;
  localparam logic [15:0] ADDR_GRP_CTRL    = 16'h0100;
  localparam logic [15:0] ADDR_OH_PERIOD   = 16'h0104;
  localparam logic [15:0] ADDR_GRP_STATUS  = 16'h0108;
  localparam logic [15:0] ADDR_GRP_ERRORS  = 16'h010C;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0110;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0114;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [639:0] pma_data = '0;
  logic [79:0]  pma_valid = '0;
  logic [527:0] grp_data;
  logic [15:0]  grp_type;
  logic         grp_valid;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [143:0] scan_out;

  int           errors = 0;
  int           commands = 0;
  int           core_edges = 0;
  int           fabric_edges = 0;
  real          fabric_phase = 0.3;
  string        test;

  // Waits per access kind: fabric, error, core top, core partition
  int           wait_min [4] = '{1000, 1000, 1000, 1000};
  int           wait_max [4] = '{0, 0, 0, 0};

  initial begin
    void'($value$plusargs("test=%s", test));
    fabric_phase = 0.1 + real'($urandom % 2300) / 1000.0;
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(fabric_phase);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  rx_group dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .pma_data      (pma_data),
    .pma_valid     (pma_valid),
    .grp_data      (grp_data),
    .grp_type      (grp_type),
    .grp_valid     (grp_valid),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Requests that reach the core side of the crossing
  always @(posedge core_clk) begin
    if (dut.command_valid) commands++;
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic fabric_step(input int count = 1);
    repeat (count) @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic core_step(input int count = 1);
    repeat (count) @(posedge core_clk);
    #0.05;
  endtask

  // One single transfer. Returns when the data phase ends. An aborted
  // transfer (fabric reset seen by the bench) returns with aborted set.
  // Address and control are valid only in the address phase. In the data
  // phase HWRITE is driven to the opposite direction and HADDR and HSIZE to
  // random values, so a slave that samples any of them late fails.
  task automatic ahb(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output logic error,
                     output int waits, output logic aborted);
    aborted = 1'b0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    while (!hreadyout) fabric_step();
    fabric_step();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = $urandom;
    hwrite = ~write;
    hsize  = $urandom;
    hwdata = wdata;
    waits  = 0;
    error  = 1'b0;
    while (!hreadyout) begin
      if (!fabric_rst_n) begin
        aborted = 1'b1;
        break;
      end
      check(!error, "ERROR response longer than two cycles");
      error = hresp;
      waits++;
      fabric_step();
      if (waits > 200) begin
        check(1'b0, $sformatf("transfer to %04h hangs", addr));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      check(hresp == error, $sformatf("HRESP %0d in the last cycle of the transfer to %04h after %0d in the one before",
                                      hresp, addr, error));
      rdata = hrdata;
      fabric_step();
    end
    hwdata = $urandom;
  endtask

  function automatic int kind_of(input logic [15:0] addr);
    if (addr[15:12] == 4'h1) return 3;
    if (addr[15:8] == 8'h01 && addr[7:2] <= 6'h05) return 2;
    return 0;
  endfunction

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata, output logic error);
    int   waits;
    logic aborted;
    ahb(1'b0, addr, 32'd0, 3'b010, rdata, error, waits, aborted);
    if (!error && !aborted) begin
      wait_min[kind_of(addr)] = (waits < wait_min[kind_of(addr)]) ? waits : wait_min[kind_of(addr)];
      wait_max[kind_of(addr)] = (waits > wait_max[kind_of(addr)]) ? waits : wait_max[kind_of(addr)];
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value, output logic error);
    int          waits;
    logic        aborted;
    logic [31:0] rdata;
    ahb(1'b1, addr, value, 3'b010, rdata, error, waits, aborted);
    if (!error && !aborted) begin
      wait_min[kind_of(addr)] = (waits < wait_min[kind_of(addr)]) ? waits : wait_min[kind_of(addr)];
      wait_max[kind_of(addr)] = (waits > wait_max[kind_of(addr)]) ? waits : wait_max[kind_of(addr)];
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    read_reg(addr, rdata, error);
    check(!error && rdata == value,
          $sformatf("read %04h: %08h error %0d, expected %08h", addr, rdata, error, value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value);
    logic error;
    write_reg(addr, value, error);
    check(!error, $sformatf("write %04h got ERROR", addr));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    logic        aborted;
    ahb(write, addr, 32'h1234_5678, size, rdata, error, waits, aborted);
    check(error && waits == 1, $sformatf("access %04h size %0d: error %0d after %0d waits, expected ERROR after 1",
                                         addr, size, error, waits));
    if (error) begin
      wait_min[1] = (waits < wait_min[1]) ? waits : wait_min[1];
      wait_max[1] = (waits > wait_max[1]) ? waits : wait_max[1];
    end
  endtask

  function automatic logic [15:0] phy_addr(input int phy, input int register);
    return 16'h1000 + 16'(phy * 16'h400) + 16'(register * 4);
  endfunction

  // Wait until the bus reports the core domain out of reset
  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic        error;
    int          polls = 0;
    do begin
      read_reg(ADDR_BUS_STATUS, rdata, error);
      polls++;
    end while (rdata[0] && polls < 200);
    check(!rdata[0], "core domain never leaves reset");
  endtask

  // Both resets from time 0, each for its minimum length
  task automatic release_both_resets();
    #(CORE_RESET_MIN_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(FABRIC_RESET_MIN_CYCLES * FABRIC_PERIOD - CORE_RESET_MIN_CYCLES * CORE_PERIOD);
    fabric_rst_n = 1'b1;
    wait (!dut.fabric_busy);
    fabric_step();
    wait_core_ready();
  endtask

  // Core reset of the minimum length, starting now
  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input real length_ns);
    fabric_rst_n = 1'b0;
    #(length_ns);
    fabric_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_ahb();
    logic [31:0] rdata;
    logic        error;
    int          count_before;

    expect_read(ADDR_ID, 32'h5250_4353);
    expect_read(ADDR_SCRATCH, 32'h0);
    expect_read(ADDR_BUS_STATUS, 32'h0);

    // Write followed at once by a read of the same register
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_SCRATCH;
    hsize = 3'b010;
    fabric_step();
    hwdata = 32'hCAFE_F00D;
    hwrite = 1'b0;
    check(hreadyout, "SCRATCH write waits");
    fabric_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    check(hreadyout && !hresp && hrdata == 32'hCAFE_F00D, $sformatf("back-to-back read of SCRATCH: %08h", hrdata));
    fabric_step();
    expect_read(ADDR_SCRATCH, 32'hCAFE_F00D);

    // IDLE and BUSY transfers are answered at once and have no effect
    hsel = 1'b1;
    htrans = 2'b01;
    hwrite = 1'b1;
    haddr = ADDR_SCRATCH;
    fabric_step();
    hwdata = 32'h0;
    check(hreadyout && !hresp, "BUSY transfer not answered OKAY");
    htrans = 2'b00;
    fabric_step();
    check(hreadyout && !hresp, "IDLE transfer not answered OKAY");
    hsel = 1'b0;
    fabric_step();
    expect_read(ADDR_SCRATCH, 32'hCAFE_F00D);

    // Unmapped addresses
    count_before = commands;
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0);
    end
    check(commands == count_before, "unmapped address crossed to the core");

    // Size and alignment errors, none of which cross
    expect_error(1'b0, ADDR_ID, 3'b000);
    expect_error(1'b1, ADDR_SCRATCH, 3'b001);
    expect_error(1'b0, ADDR_SCRATCH, 3'b011);
    expect_error(1'b0, 16'h0002, 3'b010);
    expect_error(1'b1, ADDR_OH_PERIOD, 3'b001);
    expect_error(1'b0, phy_addr(2, 1) + 16'd1, 3'b010);
    check(commands == count_before, "malformed access crossed to the core");
    expect_read(ADDR_SCRATCH, 32'hCAFE_F00D);

    // Group registers
    expect_read(ADDR_GRP_CTRL, 32'h1);
    expect_read(ADDR_OH_PERIOD, 32'd20461);
    expect_read(ADDR_GRP_ERRORS, 32'h0);
    expect_read(ADDR_BIST_CTRL, 32'h0);
    expect_read(ADDR_BIST_STATUS, 32'h0);
    expect_read(16'h0118, 32'h0);
    expect_write(ADDR_OH_PERIOD, 32'd1024);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'd1023);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'd64);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'd0);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'd32768);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'h0001_0800);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'h8000_1000);
    expect_read(ADDR_OH_PERIOD, 32'd1024);
    expect_write(ADDR_OH_PERIOD, 32'd32767);
    expect_read(ADDR_OH_PERIOD, 32'd32767);
    expect_write(ADDR_OH_PERIOD, 32'd1025);
    expect_read(ADDR_OH_PERIOD, 32'd1025);
    expect_write(ADDR_GRP_CTRL, 32'h0);
    expect_read(ADDR_GRP_CTRL, 32'h0);
    expect_write(ADDR_GRP_CTRL, 32'h1);
    expect_read(ADDR_GRP_CTRL, 32'h1);

    // Partition registers through each configuration port
    for (int p = 0; p < 4; p++) begin
      expect_read(phy_addr(p, 1), 32'd16384);
      expect_read(phy_addr(p, 0), 32'h1);
    end
    for (int p = 0; p < 4; p++) expect_write(phy_addr(p, 1), 32'd100 + 32'(p));
    for (int p = 0; p < 4; p++) expect_read(phy_addr(p, 1), 32'd100 + 32'(p));
    expect_read(phy_addr(1, 7), 32'h0);
    expect_read(phy_addr(3, 255), 32'h0);

    // Every core access crosses once
    count_before = commands;
    for (int k = 0; k < 40; k++) begin
      expect_write(ADDR_OH_PERIOD, 32'd2000 + 32'(k));
      expect_read(ADDR_OH_PERIOD, 32'd2000 + 32'(k));
      expect_read(phy_addr(k % 4, 1), 32'd100 + 32'(k % 4));
      fabric_step($urandom % 3);
    end
    check(commands == count_before + 120, $sformatf("%0d crossings for 120 core accesses", commands - count_before));
  endtask

  // A core access that meets a reset of one domain, at a given offset from
  // its address phase. Nothing may replay, hang or cross twice. A read that
  // completes without ERROR must return the register's value.
  task automatic reset_during_access(input int domain, input real offset, input logic partition,
                                     input logic write, input logic [31:0] value, input logic [31:0] current);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    logic        aborted;
    int          count_before;
    logic [15:0] addr;

    addr = partition ? phy_addr(1, 1) : ADDR_OH_PERIOD;
    count_before = commands;
    fork
      ahb(write, addr, value, 3'b010, rdata, error, waits, aborted);
      begin
        #(offset);
        if (domain == 0) core_reset_pulse(CORE_RESET_MIN_CYCLES * CORE_PERIOD);
        else fabric_reset_pulse(FABRIC_RESET_MIN_CYCLES * FABRIC_PERIOD);
      end
    join
    if (!write && !error && !aborted) begin
      check(rdata == current, $sformatf("read %04h met a reset and returned %0d, expected %0d", addr, rdata, current));
    end
    hsel = 1'b0;
    htrans = 2'b00;
    wait (core_rst_n && fabric_rst_n);
    wait (!dut.fabric_busy);
    fabric_step();
    wait_core_ready();
    check(commands - count_before <= 1, $sformatf("access crossed %0d times", commands - count_before));
    count_before = commands;
    core_step(100);
    check(commands == count_before, "a request crossed with no access");
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic        error;
    int          count_before;
    int          edges;
    int          start;

    // Access during a core reset
    expect_write(ADDR_SCRATCH, 32'h0BAD_BEEF);
    expect_write(ADDR_OH_PERIOD, 32'd1777);
    expect_write(phy_addr(0, 1), 32'd200);
    fork
      core_reset_pulse(40.0);
      begin
        #3.0;
        do begin
          read_reg(ADDR_BUS_STATUS, rdata, error);
        end while (!rdata[0]);
        count_before = commands;
        read_reg(ADDR_OH_PERIOD, rdata, error);
        check(error, "core-side read during core reset not answered with ERROR");
        write_reg(phy_addr(0, 1), 32'd300, error);
        check(error, "partition write during core reset not answered with ERROR");
        expect_read(ADDR_SCRATCH, 32'h0BAD_BEEF);
        check(commands == count_before, "request crossed during core reset");
      end
    join

    // Reset ends: the first access after BUS_STATUS falls is served, and the
    // core configuration is back at its reset values
    wait_core_ready();
    expect_read(ADDR_OH_PERIOD, 32'd20461);
    expect_read(phy_addr(0, 1), 32'd16384);
    expect_read(ADDR_SCRATCH, 32'h0BAD_BEEF);

    // Start and end of the core reset in core edges after core_rst_n moves
    fork
      core_reset_pulse(CORE_RESET_MIN_CYCLES * CORE_PERIOD);
      begin
        wait (!core_rst_n);
        start = core_edges;
        wait (dut.core_reset);
        check(core_edges - start == CORE_RESET_LEAF_EDGE,
              $sformatf("reset leaf rises after core edge %0d, expected %0d", core_edges - start, CORE_RESET_LEAF_EDGE));
        check(dut.core_busy, "core busy not raised before the reset leaf");
        wait (core_rst_n);
        start = core_edges;
        wait (dut.core_reset);
        wait (!dut.core_reset);
        edges = core_edges - start;
        check(edges + 1 == CORE_RESET_END_EDGE,
              $sformatf("core logic leaves reset at edge %0d, expected %0d", edges + 1, CORE_RESET_END_EDGE));
        wait (!dut.core_busy);
        edges = core_edges - start;
        check(edges + 1 == CORE_BUSY_END_EDGE + 1,
              $sformatf("core crossing acts from edge %0d, expected %0d", edges + 1, CORE_BUSY_END_EDGE + 1));
      end
    join
    wait_core_ready();

    // Core reset in every phase of a crossing, after an even and an odd
    // number of accesses
    for (int parity = 0; parity < 2; parity++) begin
      for (int partition = 0; partition < 2; partition++) begin
        for (int k = 0; k < 60; k++) begin
          logic [31:0] value;
          value = 32'd5000 + 32'(k);
          expect_write(partition ? phy_addr(1, 1) : ADDR_OH_PERIOD, value);
          if (parity == 1) expect_read(ADDR_GRP_CTRL, 32'h1);
          reset_during_access(0, 0.37 * k, partition[0], k[0], value + 32'(k[0]), value);
          expect_read(ADDR_OH_PERIOD, 32'd20461);
          expect_read(phy_addr(1, 1), 32'd16384);
          expect_write(ADDR_OH_PERIOD, 32'd4000 + 32'(k));
          expect_read(ADDR_OH_PERIOD, 32'd4000 + 32'(k));
        end
      end
    end
  endtask

  task automatic test_reset_fabric();
    logic [31:0] rdata;
    logic        error;
    int          count_before;
    int          start;
    int          accepted_edge;
    logic [31:0] expected_oh;
    logic [31:0] expected_phy;

    expect_write(ADDR_SCRATCH, 32'h1111_2222);
    expect_write(ADDR_OH_PERIOD, 32'd1555);
    expect_write(ADDR_GRP_CTRL, 32'h0);
    expect_write(phy_addr(2, 1), 32'd321);

    // Transfers during a fabric reset are not taken, from the second edge
    // after fabric_rst_n falls
    count_before = commands;
    fork
      fabric_reset_pulse(30.0);
      begin
        #0.5;
        fabric_step(2);
        repeat (6) begin
          hsel = 1'b1;
          htrans = 2'b10;
          hwrite = 1'b1;
          haddr = ADDR_OH_PERIOD;
          hsize = 3'b010;
          hwdata = 32'd1999;
          fabric_step();
          check(hreadyout && !hresp, "slave not idle during fabric reset");
        end
        hsel = 1'b0;
        htrans = 2'b00;
      end
    join
    wait (!dut.fabric_busy);
    fabric_step();
    check(commands == count_before, "transfer taken during fabric reset");
    expect_read(ADDR_SCRATCH, 32'h0);
    expect_read(ADDR_OH_PERIOD, 32'd1555);
    expect_read(ADDR_GRP_CTRL, 32'h0);
    expect_read(phy_addr(2, 1), 32'd321);
    expect_write(ADDR_GRP_CTRL, 32'h1);

    // First address phase taken after the reset, with reads of ID issued in
    // every cycle from the release on
    fork
      fabric_reset_pulse(FABRIC_RESET_MIN_CYCLES * FABRIC_PERIOD);
      begin
        wait (!fabric_rst_n);
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b0;
        haddr = ADDR_ID;
        hsize = 3'b010;
        wait (fabric_rst_n);
        start = fabric_edges;
        accepted_edge = 0;
        while (accepted_edge == 0 && fabric_edges < start + 40) begin
          @(posedge fabric_clk);
          #0.1;
          if (hrdata == 32'h5250_4353) accepted_edge = fabric_edges - start;
        end
        hsel = 1'b0;
        htrans = 2'b00;
        check(accepted_edge == FABRIC_RESET_END_EDGE,
              $sformatf("first address phase taken at fabric edge %0d, expected %0d", accepted_edge, FABRIC_RESET_END_EDGE));
      end
    join
    fabric_step();

    // A core access in the first cycle after the reset
    fork
      fabric_reset_pulse(FABRIC_RESET_MIN_CYCLES * FABRIC_PERIOD);
      begin
        wait (!fabric_rst_n);
        wait (fabric_rst_n);
        start = fabric_edges;
        while (fabric_edges < start + FABRIC_RESET_END_EDGE - 1) @(posedge fabric_clk);
        #0.1;
        read_reg(ADDR_OH_PERIOD, rdata, error);
        check(!error && rdata == 32'd1555, $sformatf("first access after fabric reset: %08h error %0d", rdata, error));
      end
    join

    // Fabric reset in every phase of a crossing. The write either took
    // effect once or not at all.
    expected_oh = 32'd1555;
    expected_phy = 32'd16384;
    expect_write(phy_addr(1, 1), expected_phy);
    for (int parity = 0; parity < 2; parity++) begin
      for (int partition = 0; partition < 2; partition++) begin
        for (int k = 0; k < 60; k++) begin
          logic [31:0] value;
          value = 32'd6000 + 32'(k + 100 * partition + 1000 * parity);
          if (parity == 1) expect_read(ADDR_GRP_CTRL, 32'h1);
          reset_during_access(1, 0.61 * k, partition[0], 1'b1, value, 32'd0);
          if (partition) begin
            read_reg(phy_addr(1, 1), rdata, error);
            check(!error && (rdata == expected_phy || rdata == value),
                  $sformatf("AM_PERIOD %0d after fabric reset, expected %0d or %0d", rdata, expected_phy, value));
            expected_phy = rdata;
          end else begin
            read_reg(ADDR_OH_PERIOD, rdata, error);
            check(!error && (rdata == expected_oh || rdata == value),
                  $sformatf("OH_PERIOD %0d after fabric reset, expected %0d or %0d", rdata, expected_oh, value));
            expected_oh = rdata;
          end
          expect_read(ADDR_GRP_CTRL, 32'h1);
        end
      end
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    logic        aborted;

    expect_read(ADDR_ID, 32'h5250_4353);
    expect_read(ADDR_OH_PERIOD, 32'd20461);
    expect_write(ADDR_OH_PERIOD, 32'd1234);
    expect_write(phy_addr(3, 1), 32'd4321);

    // Both resets together, in every phase of a crossing
    for (int k = 0; k < 40; k++) begin
      fork
        begin
          ahb(1'b1, ADDR_OH_PERIOD, 32'd7000 + 32'(k), 3'b010, rdata, error, waits, aborted);
        end
        begin
          #(0.53 * k);
          fork
            core_reset_pulse(CORE_RESET_MIN_CYCLES * CORE_PERIOD);
            begin
              #(0.29 * (k % 7));
              fabric_reset_pulse(FABRIC_RESET_MIN_CYCLES * FABRIC_PERIOD);
            end
          join
        end
      join
      hsel = 1'b0;
      htrans = 2'b00;
      wait (!dut.fabric_busy);
      fabric_step();
      wait_core_ready();
      expect_read(ADDR_OH_PERIOD, 32'd20461);
      expect_read(phy_addr(3, 1), 32'd16384);
      expect_read(ADDR_SCRATCH, 32'h0);
    end
  endtask

  // With a faulty memory model every controller must report its fail
  task automatic test_mbist();
    logic [31:0] rdata;
    logic        error;
    int          start;
    int          polls;
    logic [31:0] expected_status;
    string       fault_kind;

    expected_status = 32'h2;
    if ($value$plusargs("fault=%s", fault_kind)) expected_status = 32'hFE;

    expect_read(ADDR_BIST_STATUS, 32'h0);
    start = core_edges;
    expect_write(ADDR_BIST_CTRL, 32'h1);
    read_reg(ADDR_BIST_STATUS, rdata, error);
    check(rdata[0] && !rdata[1], $sformatf("BIST_STATUS %08h right after the start", rdata));
    polls = 0;
    do begin
      fabric_step(20);
      read_reg(ADDR_BIST_STATUS, rdata, error);
      polls++;
    end while (rdata[0] && polls < 200);
    $display("MBIST finished within %0d core cycles, BIST_STATUS %08h", core_edges - start, rdata);
    check(rdata == expected_status, $sformatf("BIST_STATUS %08h after MBIST, expected %08h", rdata, expected_status));

    // A write of 0 starts nothing
    expect_write(ADDR_BIST_CTRL, 32'h0);
    expect_read(ADDR_BIST_STATUS, expected_status);
    expect_read(ADDR_GRP_CTRL, 32'h1);
  endtask

  logic [15:0] unmapped [6] = '{16'h000C, 16'h00FC, 16'h0118, 16'h0200, 16'h2000, 16'hFFFC};

  initial begin
    release_both_resets();
    case (test)
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "mbist":        test_mbist();
      default:        check(1'b0, {"unknown test ", test});
    endcase
    $display("waits: fabric %0d..%0d, error %0d..%0d, core register %0d..%0d, partition register %0d..%0d",
             wait_min[0], wait_max[0], wait_min[1], wait_max[1], wait_min[2], wait_max[2], wait_min[3], wait_max[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

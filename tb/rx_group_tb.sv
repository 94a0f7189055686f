// ----------------------------------------------------------------------------
// rx_group_tb.sv  Self-checking testbench of the receive group
// ----------------------------------------------------------------------------

module rx_group_tb;
  import rx_group_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and design ports
  // ==========================================================================

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic [639:0] pma_data;
  logic [79:0]  pma_valid;
  logic [639:0] model_pma_data;
  logic [79:0]  model_pma_valid;
  logic [527:0] grp_data;
  logic [15:0]  grp_type;
  logic         grp_valid;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         test_mode;
  logic         scan_en;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  logic [639:0] transmit_data;
  logic [79:0]  transmit_valid;
  bit           playback;

  real          period_ns;
  real          fabric_period_ns;
  int           cycle;
  int           seed;
  logic [63:0]  bench_random;
  int           failures;
  int           watchdog_cycles;
  string        test_name;

  assign pma_data   = playback ? model_pma_data : transmit_data;
  assign pma_valid  = playback ? model_pma_valid : transmit_valid;
  assign ahb_hready = ahb_hreadyout;
  assign test_mode  = 1'b0;
  assign scan_en    = 1'b0;
  assign scan_in    = '0;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar phy = 0; phy < PHYS; phy++) begin : g_transmit
    pcs_tx_model #(.PHY(phy)) u_transmit (
      .core_clk  (core_clk),
      .cycle     (cycle),
      .pma_data  (transmit_data[160 * phy +: 160]),
      .pma_valid (transmit_valid[20 * phy +: 20])
    );
  end

  grp_scoreboard u_score (
    .core_clk  (core_clk),
    .cycle     (cycle),
    .grp_data  (grp_data),
    .grp_type  (grp_type),
    .grp_valid (grp_valid && !playback)
  );

  ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Clock generation
  // --------------------------------------------------------------------------

  // core_clk takes +period_ns; the halves are whole picoseconds
  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns  = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns   = period_ns - high_ns;
    core_clk = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // fabric_clk starts at a seed-dependent phase against core_clk
  initial begin : fabric_clock
    int start_ps;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fabric_period_ns = 2.5;
    start_ps         = 137 + (seed * 389) % 2111;
    fabric_clk       = 1'b0;
    #(real'(start_ps) / 1000.0);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period_ns / 2.0);
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Verdict, random numbers and waiting
  // ==========================================================================

  function automatic void fail(string text);
    failures++;
    if (failures <= 24) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void expect_that(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = next_random(bench_random);
    return int'(value[62:32] % 31'(limit));
  endfunction

  task automatic finish_run();
    int total;
    total = failures + u_score.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d core cycles, %0d group words, %0d group restarts seen, %0d errors",
             test_name, cycle, u_score.words, u_score.restarts, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", total, test_name);
    end
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Watchdog and early stop on an error flood
  initial begin
    watchdog_cycles = 40000;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s did not finish in %0d core cycles", test_name, watchdog_cycles));
        finish_run();
      end
      if (failures + u_score.errors > 40) begin
        fail("too many errors, run stopped");
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Bus access
  // ==========================================================================

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    u_ahb.transfer(write, address, wdata, size, rdata, error);
    if (u_ahb.hung) begin
      fail($sformatf("AHB access to 0x%04h hung with ahb_hreadyout low", address));
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bus_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error && !u_ahb.aborted) begin
      fail($sformatf("AHB read of 0x%04h got ERROR", address));
    end
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bus_access(1'b1, address, data, 3'd2, ignored, error);
    if (error && !u_ahb.aborted) begin
      fail($sformatf("AHB write of 0x%04h got ERROR", address));
    end
  endtask

  task automatic bus_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, expected, mask));
    end
  endtask

  // Polls a register until the masked value matches
  task automatic wait_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int timeout, input string what);
    logic [31:0] data;
    int          deadline;
    deadline = cycle + timeout;
    data     = ~expected;
    while ((data & mask) !== (expected & mask) && cycle < deadline) begin
      bus_read(address, data);
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h still 0x%08h after %0d cycles, expected 0x%08h under 0x%08h",
                     what, address, data, timeout, expected, mask));
    end
  endtask

  // Sum of a clear-on-read counter over several reads
  task automatic read_counter(input logic [15:0] address, inout int total);
    logic [31:0] data;
    bus_read(address, data);
    total += int'(data[15:0]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserted at a random point inside a cycle, as the ports are asynchronous
  task automatic core_reset(int core_length);
    #(real'(1 + random_below(900)) / 1000.0);
    core_rst_n = 1'b0;
    core_cycles(core_length);
    #(real'(1 + random_below(900)) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int fabric_length);
    #(real'(1 + random_below(2400)) / 1000.0);
    fabric_rst_n = 1'b0;
    fabric_cycles(fabric_length);
    #(real'(1 + random_below(2400)) / 1000.0);
    fabric_rst_n = 1'b1;
  endtask

  // Both resets from time zero, released apart, then their ends
  task automatic power_on();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      core_reset(CORE_RESET_MIN_CYCLES + random_below(8));
      fabric_reset(FABRIC_RESET_MIN_CYCLES + random_below(4));
    join
    core_cycles(CORE_RESET_END_CYCLES);
    fabric_cycles(FABRIC_RESET_END_CYCLES);

    // A read that the bus does not take returns 0, so ID shows the bus is up
    wait_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 200, "bus out of reset");
    wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core reset seen released on the bus");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Input cycles at pma_valid always high that bring the lanes just past
  // their first marker lock, before the lane stores could fill
  function automatic int fast_lock_cycles();
    return ((am_phase + 2 * am_period + 14) * 66) / 8;
  endfunction

  task automatic configure_design(int marker_period, int overhead_period);
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_AM_PERIOD), marker_period);
    end
    bus_write(ADDR_OH_PERIOD, overhead_period);
  endtask

  // New streams on all four PHYs; delay holds a PHY back by whole cycles
  task automatic start_traffic(int marker_period, int overhead_period, int pattern, bit fast,
                               int delay [PHYS]);
    am_period = marker_period;
    am_phase  = 8;
    oh_period = overhead_period;
    oh_offset = 2 * overhead_period / 3;
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy]       = pattern;
      tx_fast_cycles[phy]   = fast ? fast_lock_cycles() : 0;
      tx_seed[phy]          = next_random(bench_random);
      tx_pause[phy]         = delay[phy];
      tx_start_request[phy] = 1'b1;
    end
    u_score.restart_stream();
    core_cycles(2);
  endtask

  task automatic start_plain_traffic(int marker_period, int overhead_period, int pattern);
    int no_delay [PHYS];
    for (int phy = 0; phy < PHYS; phy++) begin
      no_delay[phy] = 0;
    end
    start_traffic(marker_period, overhead_period, pattern, 1'b1, no_delay);
  endtask

  // Waits for a group (re)alignment after a cycle
  task automatic wait_group(int since, int timeout, string what);
    int deadline;
    deadline = cycle + timeout;
    while (!(u_score.synced && u_score.sync_cycle > since) && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (!(u_score.synced && u_score.sync_cycle > since)) begin
      fail($sformatf("%s: the group did not align within %0d cycles", what, timeout));
      report_status();
    end
  endtask

  // Lock state at the registers, printed when an alignment is missing
  task automatic report_status();
    logic [31:0] group_status;
    logic [31:0] status;
    logic [31:0] block_lock;
    logic [31:0] marker_lock;
    logic [31:0] lane_map;
    bus_read(ADDR_GRP_STATUS, group_status);
    $display("  GRP_STATUS 0x%03h, %0d group words so far", group_status, u_score.words);
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_read(phy_address(phy, REG_PHY_STATUS), status);
      bus_read(phy_address(phy, REG_BLOCK_LOCK), block_lock);
      bus_read(phy_address(phy, REG_AM_LOCK), marker_lock);
      bus_read(phy_address(phy, REG_LANE_MAP), lane_map);
      $display("  PHY %0d: PHY_STATUS 0x%0h BLOCK_LOCK 0x%05h AM_LOCK 0x%05h LANE_MAP[0] 0x%03h",
               phy, status, block_lock, marker_lock, lane_map);
    end
  endtask

  // Words keep coming in order for a number of cycles
  task automatic expect_traffic(int length, string what);
    int words_before;
    int restarts_before;
    words_before    = u_score.words;
    restarts_before = u_score.restarts;
    core_cycles(length);
    expect_that(u_score.words - words_before >= length / 2,
                $sformatf("%s: %0d words in %0d cycles", what, u_score.words - words_before, length));
    expect_that(u_score.synced && cycle - u_score.last_word_cycle < 100,
                $sformatf("%s: group output stopped at cycle %0d", what, u_score.last_word_cycle));
    expect_that(u_score.restarts == restarts_before, $sformatf("%s: group restarted", what));
  endtask

  task automatic expect_silence(int length, string what);
    int words_before;
    words_before           = u_score.words;
    u_score.expect_silent  = 1'b1;
    core_cycles(length);
    u_score.expect_silent  = 1'b0;
    expect_that(u_score.words == words_before, $sformatf("%s: group words while it must be silent", what));
  endtask

  // Measures every PHY's rate over whole periods of the line-rate pattern
  task automatic measure_window(input int periods, output real lowest, output real total,
                                output realtime from_ns, output realtime to_ns);
    int  first;
    int  last;
    real rate;
    first = cycle + 1;
    last  = first + periods * LINE_PERIOD;
    u_score.open_window(first, last);
    from_ns = $realtime;
    while (cycle < last) begin
      @(posedge core_clk);
    end
    to_ns = $realtime;
    core_cycles(300);
    lowest = 1.0e9;
    total  = 0.0;
    for (int phy = 0; phy < PHYS; phy++) begin
      rate   = u_score.phy_gbps(phy, first, last, period_ns);
      total += rate;
      if (rate < lowest) begin
        lowest = rate;
      end
    end
  endtask

  // Clears the counters, then checks that they stayed zero
  task automatic clear_counters();
    int ignored;
    ignored = 0;
    read_counter(ADDR_GRP_ERRORS, ignored);
    for (int phy = 0; phy < PHYS; phy++) begin
      read_counter(phy_address(phy, REG_ALIGN_LOSS), ignored);
      read_counter(phy_address(phy, REG_OVERFLOW), ignored);
    end
  endtask

  task automatic expect_quiet_counters(string what);
    bus_expect(ADDR_GRP_ERRORS, 0, 32'hFFFF, {what, ": GRP_ERRORS"});
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_ALIGN_LOSS), 0, 32'hFFFF, $sformatf("%s: ALIGN_LOSS of PHY %0d", what, phy));
      bus_expect(phy_address(phy, REG_OVERFLOW), 0, 32'hFFFF, $sformatf("%s: OVERFLOW of PHY %0d", what, phy));
    end
  endtask

  task automatic expect_all_aligned(string what);
    bus_expect(ADDR_GRP_STATUS, 32'h1FF, 32'h1FF, {what, ": GRP_STATUS"});
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h1, 32'h3, $sformatf("%s: PHY_STATUS of PHY %0d", what, phy));
    end
  endtask

  // Takes a lane down for longer than a signal loss, changing its map meanwhile
  task automatic lane_outage(int phy, int lane, int logical, int length);
    tx_lane_down[phy][lane] = 1'b1;
    core_cycles(length / 2);
    tx_lane_map[phy][lane] = logical;
    core_cycles(length - length / 2);
    tx_lane_down[phy][lane] = 1'b0;
  endtask

  // ==========================================================================
  // Run 1: workload
  // ==========================================================================
  // All four PHYs at line rate, evenly spread valid, scrambled random payload,
  // zero skew. Prints the four figures of the specification.
  //
  // The latency figures come from the ports alone. For every word, the
  // end-to-end latency is the cycle of the word at grp_* less the cycle that
  // carried the last bit of its newest block at pma_*. At zero skew every
  // block of a word is also the last member's part, so the largest value is
  // the largest partition latency plus the top latency. That sum cannot be
  // split at the ports, so each level's figure is the measured sum less the
  // other level's budget (partition 20, top 6 cycles). A delay beyond either
  // budget therefore raises both figures and can pass neither limit unseen.
  //
  // Covers: throughput and latency limits; R3 (spread valid, a duplicate
  // fails the scoreboard); R5 (zero-skew top latency, markers and overhead
  // blocks leaving the PMA together); R6 (latency at the partition's own
  // LANES_PER_MATCHER).
  task automatic run_workload();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      phy_latency;
    int      top_latency;

    watchdog_cycles = 12000;
    power_on();
    configure_design(64, 100);
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "workload");
    core_cycles(600);
    clear_counters();

    fork
      measure_window(8, phy_rate, group_rate, from_ns, to_ns);
      begin
        expect_all_aligned("workload");
      end
    join
    expect_quiet_counters("workload");

    phy_latency = u_score.latency_max - TOP_LATENCY_BUDGET;
    top_latency = u_score.latency_max - PHY_LATENCY_BUDGET;
    $display("FIGURE phy_gbps %.3f", phy_rate);
    $display("FIGURE group_gbps %.3f", group_rate);
    $display("FIGURE phy_latency_cycles %0d", phy_latency);
    $display("FIGURE top_latency_cycles %0d", top_latency);
    $display("FIGURE end_to_end_latency_cycles %0d", u_score.latency_max);
    $display("FIGURE end_to_end_latency_min_cycles %0d", u_score.latency_min);
    $display("FIGURE power_from_ns %.1f", from_ns);
    $display("FIGURE power_to_ns %.1f", to_ns);

    expect_that(u_score.latency_words > 1000, $sformatf("only %0d words measured", u_score.latency_words));
    expect_that(phy_rate >= 103.125, $sformatf("phy_gbps %.3f below 103.125", phy_rate));
    expect_that(group_rate >= 412.5, $sformatf("group_gbps %.3f below 412.5", group_rate));
    expect_that(phy_latency <= 22, $sformatf("partition latency %0d over 22 cycles", phy_latency));
    expect_that(top_latency <= 8, $sformatf("top latency %0d over 8 cycles", top_latency));
    expect_that(u_score.restarts == 0, "group restarted during the workload");
  endtask

  // ==========================================================================
  // Run 2: input rates
  // ==========================================================================
  // Bursty valid at line rate (165 high then 107 low, per-lane and per-PHY
  // phases), a short burst at pma_valid always high that the lane stores
  // absorb, then always high for long enough to overflow them.
  //
  // Covers: R3 (bursty valid, duplicates); maximum input rate; lane store
  // overflow leaves alignment, is counted and realigns (review case); blocks
  // delivered at the full 8-block output rate.
  task automatic run_rates();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      overflow;
    int      losses;
    int      since;

    watchdog_cycles = 16000;
    power_on();
    configure_design(64, 101);
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tx_lane_phase[phy][lane] = 11 * phy + random_below(12);
      end
    end
    start_plain_traffic(64, 101, PATTERN_BURST);
    wait_group(0, 6000, "bursty valid");
    core_cycles(500);
    measure_window(4, phy_rate, group_rate, from_ns, to_ns);
    $display("FIGURE burst_phy_gbps %.3f", phy_rate);
    $display("FIGURE burst_group_gbps %.3f", group_rate);
    expect_that(phy_rate >= 103.125, $sformatf("bursty valid: phy_gbps %.3f below 103.125", phy_rate));
    expect_that(u_score.restarts == 0, "bursty valid: group restarted");

    // Short burst at the full input rate, absorbed
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy] = PATTERN_MAX;
    end
    core_cycles(250);
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy] = PATTERN_LINE;
    end
    expect_traffic(800, "after a short burst at the full input rate");
    clear_counters();

    // Sustained full input rate: lane stores overflow
    u_score.allow_restart = 1'b1;
    since = cycle;
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy] = PATTERN_MAX;
    end
    core_cycles(2600);
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy] = PATTERN_LINE;
    end
    for (int phy = 0; phy < PHYS; phy++) begin
      overflow = 0;
      losses   = 0;
      read_counter(phy_address(phy, REG_OVERFLOW), overflow);
      read_counter(phy_address(phy, REG_ALIGN_LOSS), losses);
      expect_that(overflow > 0, $sformatf("PHY %0d counted no overflow at the full input rate", phy));
      expect_that(losses > 0, $sformatf("PHY %0d counted no loss of alignment at the full input rate", phy));
    end
    wait_group(since, 4000, "after the full input rate");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "after the full input rate");
  endtask

  // ==========================================================================
  // Run 3: lane skew
  // ==========================================================================
  // Every PHY at the stated lane skew tolerance with reordered lanes, then one
  // lane of PHY 2 pushed beyond what its lane store holds.
  //
  // Covers: lane reorder and skew within a PHY; skew beyond the tolerance is
  // reported as overflow, the PHY realigns and never delivers a wrong block
  // (review case); bit slips of the block lock.
  task automatic run_lane_skew();
    int overflow;
    int skew;
    int words_before;

    watchdog_cycles = 16000;
    power_on();
    configure_design(64, 600);

    // PHY 0: skew rising across the lanes to the tolerance, reversed map
    // PHY 1: random skew and map; PHY 2: lane 6 at the tolerance; PHY 3: lane 19
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_map[0][lane]  = LANES - 1 - lane;
      tx_lane_skew[0][lane] = (LANE_SKEW_TOLERANCE_BITS * lane) / (LANES - 1);
      tx_lane_map[1][lane]  = (7 * lane + 3) % LANES;
      skew                  = 66 * random_below(LANE_SKEW_TOLERANCE_BITS / 66) + random_below(4);
      tx_lane_skew[1][lane] = skew;
      tx_lane_skew[2][lane] = 0;
      tx_lane_skew[3][lane] = 0;
    end
    tx_lane_skew[2][6]  = LANE_SKEW_TOLERANCE_BITS;
    tx_lane_skew[3][19] = LANE_SKEW_TOLERANCE_BITS;
    tx_lane_skew[1][random_below(LANES)] = LANE_SKEW_TOLERANCE_BITS;
    tx_lane_skew[1][random_below(LANES)] = 33;
    start_plain_traffic(64, 600, PATTERN_LINE);
    wait_group(0, 9000, "lane skew at the tolerance");
    clear_counters();
    expect_traffic(1500, "lane skew at the tolerance");
    expect_all_aligned("lane skew at the tolerance");
    expect_quiet_counters("lane skew at the tolerance");
    for (int lane = 0; lane < LANES; lane += 5) begin
      bus_expect(phy_address(0, REG_BIP_ERRORS + lane), 0, 32'hFFFF, "lane skew: BIP errors");
      bus_expect(phy_address(0, REG_LANE_MAP + lane), 32'h100 | (LANES - 1 - lane), 32'h11F, "lane skew: lane map");
    end

    // Beyond: PHY 2 lane 6 falls 26 blocks further behind, in holds that
    // stay short of a signal loss
    u_score.allow_restart = 1'b1;
    for (int step = 0; step < 6; step++) begin
      tx_lane_hold[2][6] = 36;
      core_cycles(150);
    end
    core_cycles(2000);
    overflow = 0;
    read_counter(phy_address(2, REG_OVERFLOW), overflow);
    expect_that(overflow > 0, "PHY 2 counted no overflow with its lane skew beyond the tolerance");
    bus_expect(phy_address(2, REG_PHY_STATUS), 32'h0, 32'h1, "lane skew beyond the tolerance: PHY 2 aligned");
    words_before = u_score.words;
    core_cycles(1000);
    expect_that(u_score.words == words_before, "group words with a PHY beyond its lane skew tolerance");
    u_score.allow_restart = 1'b0;
  endtask

  // ==========================================================================
  // Run 4: inter-PHY skew
  // ==========================================================================
  // PHY 3 is late by the stated tolerance, PHY 2 by the tolerance less half a
  // row time and PHY 1 by half of it, so the late PHYs' marker gaps fall at
  // different phases of the early PHYs' rows. Then PHY 3 falls further back,
  // beyond what the group stores hold.
  //
  // Covers: R5 (skew at the stated tolerance and beyond, marker gaps of the
  // late PHYs at unrelated phases, blk_ready holding early PHYs); group
  // restart on a store overflow (review case).
  task automatic run_phy_skew();
    int delay [PHYS];
    int tolerance;
    int beyond;
    int errors;

    watchdog_cycles = 16000;
    power_on();
    configure_design(64, 600);
    tolerance = int'(PHY_SKEW_TOLERANCE_NS / period_ns);
    delay[0]  = 0;
    delay[1]  = tolerance / 2 + 3;
    delay[2]  = tolerance - 7;
    delay[3]  = tolerance;
    $display("inter-PHY skew: PHY 3 late by %0d cycles (%.1f ns)", tolerance, tolerance * period_ns);
    start_traffic(64, 600, PATTERN_LINE, 1'b1, delay);
    wait_group(0, 9000, "inter-PHY skew at the tolerance");
    clear_counters();
    expect_traffic(2500, "inter-PHY skew at the tolerance");
    expect_quiet_counters("inter-PHY skew at the tolerance");

    // Beyond what the group store and the early PHYs' lane stores hold
    // together, by a fifth: blk_ready parks the early PHYs in their lane stores
    beyond = int'(1.2 * real'(GROUP_STORE_BLOCKS + LANES * LANE_FIFO_BLOCKS) * real'(LINE_PERIOD) /
                  (real'(LANES * LINE_VALID) * 8.0 / 66.0));
    $display("inter-PHY skew: PHY 3 then late by %0d cycles", beyond);

    // Beyond half an overhead period the frame that pairs is undefined, so
    // only corruption and the restart count are judged from here
    u_score.allow_restart    = 1'b1;
    u_score.allow_frame_slip = 1'b1;
    for (int step = 0; step < (beyond - tolerance + 39) / 40; step++) begin
      tx_pause[3] = 40;
      core_cycles(160);
    end
    core_cycles(2500);
    errors = 0;
    read_counter(ADDR_GRP_ERRORS, errors);
    expect_that(errors > 0, "no group restart with the inter-PHY skew beyond the tolerance");
    u_score.allow_restart    = 1'b0;
    u_score.allow_frame_slip = 1'b0;
  endtask

  // ==========================================================================
  // Run 5: lane maps, relock, duplicate lane numbers
  // ==========================================================================
  // Four different lane maps at zero skew, among them the R1 worst case, with
  // their latency; then a lane pair of PHY 2 relocks under swapped numbers
  // while PHY 3 gets one logical lane on two physical lanes; then PHY 3 is
  // repaired.
  //
  // Covers: R1 (worst lane map latency at the partition's own
  // LANES_PER_MATCHER); R6; relock under another lane number (a block never
  // lands in the wrong FIFO); duplicate number sets the map error and holds
  // the PHY out of alignment; group restart when a member returns.
  task automatic run_lane_map();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      worst [LANES];
    int      spare;
    int      since;
    int      swap;
    int      used [LANES];
    int      latency;
    int      errors;
    int      original;

    watchdog_cycles = 20000;
    power_on();
    configure_design(64, 100);

    // R1: logical lane 0 on the second lane of a matcher, lanes 4, 8, 12, 16 first
    worst = '{4, 0, 8, 1, 12, 2, 16, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15, 17, 18, 19};
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_map[0][lane] = lane;
      tx_lane_map[1][lane] = worst[lane];
      tx_lane_map[2][lane] = LANES - 1 - lane;
      used[lane]           = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      spare = random_below(LANES);
      while (used[spare] != 0) begin
        spare = (spare + 1) % LANES;
      end
      used[spare]          = 1;
      tx_lane_map[3][lane] = spare;
    end
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "permuted lane maps");
    core_cycles(600);
    fork
      measure_window(4, phy_rate, group_rate, from_ns, to_ns);
      begin
        for (int lane = 0; lane < LANES; lane++) begin
          bus_expect(phy_address(1, REG_LANE_MAP + lane), 32'h100 | worst[lane], 32'h11F, "R1 lane map");
          bus_expect(phy_address(3, REG_LANE_MAP + lane), 32'h100 | tx_lane_map[3][lane], 32'h11F, "random lane map");
        end
      end
    join
    latency = u_score.latency_max - TOP_LATENCY_BUDGET;
    $display("FIGURE map_phy_latency_cycles %0d", latency);
    $display("FIGURE map_end_to_end_latency_cycles %0d", u_score.latency_max);
    expect_that(latency <= 22, $sformatf("partition latency %0d over 22 cycles with permuted maps", latency));
    expect_that(phy_rate >= 103.125, $sformatf("permuted maps: phy_gbps %.3f below 103.125", phy_rate));

    // Relock under swapped numbers on PHY 2, duplicate number on PHY 3
    u_score.allow_restart = 1'b1;
    clear_counters();
    swap     = tx_lane_map[2][3];
    original = tx_lane_map[3][7];
    fork
      lane_outage(2, 3, tx_lane_map[2][11], 300);
      lane_outage(2, 11, swap, 300);
      lane_outage(3, 7, tx_lane_map[3][2], 300);
    join
    wait_register(phy_address(2, REG_PHY_STATUS), 32'h3, 32'h1, 6000, "PHY 2 relock under swapped numbers");
    bus_expect(phy_address(2, REG_LANE_MAP + 3), 32'h100 | tx_lane_map[2][3], 32'h11F, "swapped lane 3");
    bus_expect(phy_address(2, REG_LANE_MAP + 11), 32'h100 | tx_lane_map[2][11], 32'h11F, "swapped lane 11");
    wait_register(phy_address(3, REG_PHY_STATUS), 32'h3, 32'h2, 3000, "PHY 3 map error on a duplicate number");
    expect_silence(600, "PHY 3 with a duplicate lane number");
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'h108, "duplicate lane number: GRP_STATUS");

    // Repair PHY 3: the group restarts
    since = cycle;
    lane_outage(3, 7, original, 300);
    wait_group(since, 6000, "PHY 3 repaired");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "after relock and repair");
    errors = 0;
    read_counter(ADDR_GRP_ERRORS, errors);
    expect_that(errors > 0, "no group restart counted when members left alignment");
  endtask

  // ==========================================================================
  // Run 6: core reset alone
  // ==========================================================================
  // Covers: R4 (core reset after an MBIST start must not replay it; an access
  // during the core reset gets ERROR at once and is not held; core reset at
  // its minimum length in each fabric cycle of a crossing; an access in the
  // first cycle after the reset ends); core reset in mid-traffic; R2 (reset
  // with every PHY down).
  task automatic run_core_reset();
    logic [31:0] data;
    bit          error;
    int          length;
    int          since;

    watchdog_cycles = 30000;
    power_on();

    // MBIST start as the last command, then a core reset: no replay
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_register(ADDR_BIST_STATUS, 32'h3, 32'h2, MBIST_MAX_CYCLES, "MBIST before a core reset");
    core_reset(CORE_RESET_MIN_CYCLES);
    core_cycles(CORE_RESET_END_CYCLES);
    wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core reset released");
    for (int poll = 0; poll < 20; poll++) begin
      bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFF, "BIST_STATUS after a core reset (MBIST replayed)");
    end

    // An access during a long core reset gets ERROR without waiting for its end
    fork
      core_reset(400);
      begin
        fabric_cycles(20);
        bus_expect(ADDR_BUS_STATUS, 32'h1, 32'h1, "BUS_STATUS during a core reset");
        bus_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during a core reset");
        bus_access(1'b0, ADDR_OH_PERIOD, 32'h0, 3'd2, data, error);
        expect_that(error, "a core-side read during a core reset got no ERROR");
        expect_that(u_ahb.wait_cycles < 12, $sformatf("ERROR during a core reset took %0d cycles", u_ahb.wait_cycles));
        bus_access(1'b1, ADDR_OH_PERIOD, 32'h123, 3'd2, data, error);
        expect_that(error, "a core-side write during a core reset got no ERROR");
        expect_that(core_rst_n == 1'b0, "the core reset ended before its accesses were answered");
      end
    join
    core_cycles(CORE_RESET_END_CYCLES);
    wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core reset released");
    bus_expect(ADDR_OH_PERIOD, OH_PERIOD_RESET, 32'h7FFF, "OH_PERIOD written during a core reset");

    // Length of a core-side read in fabric cycles
    bus_write(ADDR_OH_PERIOD, 32'd333);
    bus_read(ADDR_OH_PERIOD, data);
    length = u_ahb.wait_cycles;
    $display("core-side read: %0d fabric cycles in the data phase", length);

    // Core reset at its minimum length in each fabric cycle of a crossing
    for (int offset = 0; offset <= length + 1; offset++) begin
      bus_write(ADDR_OH_PERIOD, 32'd333);
      fork
        bus_access(1'b0, ADDR_OH_PERIOD, 32'h0, 3'd2, data, error);
        begin
          while (!u_ahb.in_data_phase) begin
            @(posedge fabric_clk);
          end
          fabric_cycles(offset);
          core_reset(CORE_RESET_MIN_CYCLES);
        end
      join
      expect_that(error || data[14:0] == 15'd333 || data[14:0] == 15'(OH_PERIOD_RESET),
                  $sformatf("crossing with a core reset at fabric cycle %0d read 0x%08h", offset, data));
      while (core_rst_n !== 1'b1) begin
        @(posedge core_clk);
      end
      core_cycles(CORE_RESET_END_CYCLES);

      // First fabric cycle after the reset's end
      bus_access(1'b0, ADDR_OH_PERIOD, 32'h0, 3'd2, data, error);
      expect_that(error || data[14:0] == 15'(OH_PERIOD_RESET),
                  $sformatf("first access after a core reset read 0x%08h", data));
      wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core reset released");
      bus_expect(ADDR_OH_PERIOD, OH_PERIOD_RESET, 32'h7FFF, "OH_PERIOD after a core reset");
      bus_expect(ADDR_GRP_CTRL, 32'h1, 32'hFFFF_FFFF, "GRP_CTRL after a core reset");
    end

    // Core reset in mid-traffic: the group goes silent, then realigns once
    // the registers are written again
    configure_design(64, 100);
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "before a core reset in traffic");
    expect_traffic(500, "before a core reset in traffic");
    u_score.allow_restart = 1'b1;
    core_cycles(random_below(300));
    since = cycle;
    fork
      core_reset(CORE_RESET_MIN_CYCLES);
      begin
        core_cycles(6);
        expect_silence(CORE_RESET_MIN_CYCLES - 6, "during a core reset");
      end
    join
    core_cycles(CORE_RESET_END_CYCLES);
    wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core reset released in traffic");
    bus_expect(phy_address(1, REG_AM_PERIOD), AM_PERIOD_RESET, 32'hFFFF, "AM_PERIOD after a core reset");
    configure_design(64, 100);
    wait_group(since, 9000, "after a core reset in traffic");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "after a core reset in traffic");
  endtask

  // ==========================================================================
  // Run 7: fabric reset alone
  // ==========================================================================
  // Covers: R4 (fabric reset at its minimum length in each fabric cycle of a
  // crossing: no replayed or stale command, no stale response, no hang; an
  // access in the first cycle after it ends); a fabric reset leaves the core
  // configuration and traffic alone; accesses during a fabric reset are not
  // taken and ahb_hreadyout stays high.
  task automatic run_fabric_reset();
    logic [31:0] data;
    bit          error;
    int          length;
    int          bip_count;
    logic [15:0] target [3];
    logic [31:0] value  [3];
    bit          write  [3];

    watchdog_cycles = 16000;
    power_on();
    configure_design(64, 100);
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "before fabric resets");
    clear_counters();

    // One BIP error on PHY 1 lane 3, left unread until the end
    bus_read(phy_address(1, REG_BIP_ERRORS + 3), data);
    tx_corrupt[1][3] = 1'b1;

    bus_read(phy_address(0, REG_AM_PERIOD), data);
    length = u_ahb.wait_cycles;
    $display("core-side read: %0d fabric cycles in the data phase", length);

    // Crossing accesses: a read, and writes of the values already held
    target = '{ADDR_OH_PERIOD, phy_address(0, REG_AM_PERIOD), ADDR_GRP_CTRL};
    value  = '{32'd100, 32'd64, 32'h1};
    write  = '{1'b0, 1'b1, 1'b1};
    for (int offset = 0; offset <= length + 1; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bus_write(ADDR_SCRATCH, 32'hA5A5_0000 | offset);
        fork
          bus_access(write[kind], target[kind], value[kind], 3'd2, data, error);
          begin
            while (!u_ahb.in_data_phase) begin
              @(posedge fabric_clk);
            end
            fabric_cycles(offset);
            fabric_reset(FABRIC_RESET_MIN_CYCLES);
          end
        join
        while (fabric_rst_n !== 1'b1) begin
          @(posedge fabric_clk);
        end
        fabric_cycles(FABRIC_RESET_END_CYCLES);

        // First cycle after the end: a read must return its own register
        bus_expect(ADDR_GRP_STATUS, 32'h1FF, 32'h1FF, $sformatf("first access after a fabric reset at cycle %0d", offset));
        bus_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a fabric reset");
        bus_expect(ADDR_OH_PERIOD, 32'd100, 32'h7FFF, "OH_PERIOD after a fabric reset");
        bus_expect(phy_address(0, REG_AM_PERIOD), 32'd64, 32'hFFFF, "AM_PERIOD after a fabric reset");
        bus_expect(ADDR_GRP_CTRL, 32'h1, 32'h1, "GRP_CTRL after a fabric reset");
      end
    end

    // Accesses during a long fabric reset are not taken, ahb_hreadyout high
    fork
      fabric_reset(60);
      begin
        fabric_cycles(4);
        u_ahb.abort_on_reset = 1'b0;
        bus_access(1'b1, ADDR_SCRATCH, 32'h1234_5678, 3'd2, data, error);
        bus_access(1'b1, ADDR_OH_PERIOD, 32'd222, 3'd2, data, error);
        bus_access(1'b1, ADDR_BIST_CTRL, 32'h1, 3'd2, data, error);
        u_ahb.abort_on_reset = 1'b1;
        expect_that(ahb_hreadyout === 1'b1, "ahb_hreadyout low during a fabric reset");
        expect_that(fabric_rst_n == 1'b0, "the fabric reset ended before its accesses");
      end
    join
    fabric_cycles(FABRIC_RESET_END_CYCLES);
    bus_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH written during a fabric reset");
    bus_expect(ADDR_OH_PERIOD, 32'd100, 32'h7FFF, "OH_PERIOD written during a fabric reset");
    bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFF, "MBIST started by a write during a fabric reset");

    // Traffic never stopped, and nothing was replayed
    expect_traffic(400, "after fabric resets");
    bip_count = 0;
    read_counter(phy_address(1, REG_BIP_ERRORS + 3), bip_count);
    expect_that(bip_count == 1, $sformatf("PHY 1 lane 3 BIP_ERRORS %0d after fabric resets, expected 1", bip_count));
    expect_that(tx_corrupted[1] == 1, "the line error was not sent");
    expect_quiet_counters("after fabric resets");
    expect_that(u_score.restarts == 0, "group restarted during fabric resets");
  endtask

  // ==========================================================================
  // Run 8: both resets
  // ==========================================================================
  // Covers: R4 (both resets together from a random start, at and above their
  // minimum lengths, released in random order; an access in the first cycle
  // after they end); R2 (resets and a configuration write with every PHY
  // down, wake afterwards); reset values of the registers.
  task automatic run_both_resets();
    logic [31:0] data;
    bit          error;
    int          since;

    watchdog_cycles = 16000;
    power_on();
    expect_reset_values("after power-on");

    for (int round = 0; round < 3; round++) begin
      bus_write(ADDR_SCRATCH, 32'hFACE_0000 | round);
      bus_write(ADDR_OH_PERIOD, 32'd77 + round);
      fork
        begin
          core_cycles(random_below(40));
          core_reset(CORE_RESET_MIN_CYCLES + random_below(3) * random_below(12));
        end
        begin
          fabric_cycles(random_below(15));
          fabric_reset(FABRIC_RESET_MIN_CYCLES + random_below(3) * random_below(6));
        end
      join
      fabric_cycles(FABRIC_RESET_END_CYCLES);

      // First cycle after the end: the fabric side answers at once
      bus_access(1'b0, ADDR_ID, 32'h0, 3'd2, data, error);
      expect_that(!error && data == ID_VALUE, $sformatf("first access after both resets read 0x%08h", data));
      core_cycles(CORE_RESET_END_CYCLES);
      wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "both resets released");
      expect_reset_values($sformatf("after both resets, round %0d", round));
    end

    // Configuration with every PHY down, then wake and traffic
    configure_design(64, 100);
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "after both resets in idle");
    expect_traffic(600, "after both resets in idle");

    // Both resets in mid-traffic
    u_score.allow_restart = 1'b1;
    since = cycle;
    fork
      core_reset(CORE_RESET_MIN_CYCLES + random_below(10));
      fabric_reset(FABRIC_RESET_MIN_CYCLES + random_below(5));
      begin
        core_cycles(6);
        expect_silence(CORE_RESET_MIN_CYCLES - 6, "during both resets");
      end
    join
    fabric_cycles(FABRIC_RESET_END_CYCLES);
    core_cycles(CORE_RESET_END_CYCLES);
    wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "both resets released in traffic");
    expect_reset_values("after both resets in traffic");
    configure_design(64, 100);
    wait_group(since, 9000, "after both resets in traffic");
    u_score.allow_restart = 1'b0;
    expect_traffic(600, "after both resets in traffic");
  endtask

  task automatic expect_reset_values(string what);
    bus_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    bus_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, {what, ": SCRATCH"});
    bus_expect(ADDR_BUS_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": BUS_STATUS"});
    bus_expect(ADDR_GRP_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": GRP_CTRL"});
    bus_expect(ADDR_OH_PERIOD, OH_PERIOD_RESET, 32'hFFFF_FFFF, {what, ": OH_PERIOD"});
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": GRP_STATUS"});
    bus_expect(ADDR_GRP_ERRORS, 32'h0, 32'hFFFF_FFFF, {what, ": GRP_ERRORS"});
    bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": BIST_STATUS"});
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_PHY_CTRL), 32'h1, 32'hFFFF_FFFF, {what, ": PHY_CTRL"});
      bus_expect(phy_address(phy, REG_AM_PERIOD), AM_PERIOD_RESET, 32'hFFFF_FFFF, {what, ": AM_PERIOD"});
      bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h0, 32'hFFFF_FFFF, {what, ": PHY_STATUS"});
      bus_expect(phy_address(phy, REG_BLOCK_LOCK), 32'h0, 32'hFFFF_FFFF, {what, ": BLOCK_LOCK"});
      bus_expect(phy_address(phy, REG_ALIGN_LOSS), 32'h0, 32'hFFFF_FFFF, {what, ": ALIGN_LOSS"});
    end
  endtask

  // ==========================================================================
  // Run 9: bus accesses
  // ==========================================================================
  // Covers: every register's reset value, write mask and access type;
  // reserved addresses; the word-size rule and two-cycle ERROR responses;
  // idle transfers; a counter read while it counts (no event lost);
  // configuration writes during traffic, group disable and enable, and an
  // AM_PERIOD change that restarts marker lock.
  task automatic run_bus();
    logic [31:0] data;
    bit          error;
    logic [15:0] reserved [12];
    int          total;
    int          since;
    bit          counting;

    watchdog_cycles = 30000;
    power_on();

    // Reset values of every register of PHY 0, and the first and last lane of the others
    expect_reset_values("reset");
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_AM_LOCK), 32'h0, 32'hFFFF_FFFF, "AM_LOCK reset");
      bus_expect(phy_address(phy, REG_OVERFLOW), 32'h0, 32'hFFFF_FFFF, "OVERFLOW reset");
      for (int lane = 0; lane < LANES; lane += (phy == 0) ? 1 : LANES - 1) begin
        bus_expect(phy_address(phy, REG_LANE_MAP + lane), 32'h0, 32'hFFFF_FFFF, "LANE_MAP reset");
        bus_expect(phy_address(phy, REG_BIP_ERRORS + lane), 32'h0, 32'hFFFF_FFFF, "BIP_ERRORS reset");
      end
    end

    // Write masks and read-only registers
    bus_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    bus_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH ones");
    bus_write(ADDR_SCRATCH, 32'h5A3C_96E1);
    bus_expect(ADDR_SCRATCH, 32'h5A3C_96E1, 32'hFFFF_FFFF, "SCRATCH pattern");
    bus_write(ADDR_ID, 32'h0);
    bus_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    bus_write(ADDR_BUS_STATUS, 32'hFFFF_FFFF);
    bus_expect(ADDR_BUS_STATUS, 32'h0, 32'hFFFF_FFFF, "BUS_STATUS after a write");
    bus_write(ADDR_OH_PERIOD, 32'hFFFF_8040);
    bus_expect(ADDR_OH_PERIOD, 32'h0000_0040, 32'hFFFF_FFFF, "OH_PERIOD field");
    bus_write(ADDR_GRP_CTRL, 32'hFFFF_FFFE);
    bus_expect(ADDR_GRP_CTRL, 32'h0, 32'hFFFF_FFFF, "GRP_CTRL field");
    bus_write(ADDR_GRP_CTRL, 32'h1);
    bus_write(ADDR_GRP_STATUS, 32'hFFFF_FFFF);
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'hFFFF_FFFF, "GRP_STATUS after a write");
    bus_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a write");
    bus_expect(ADDR_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_AM_PERIOD), 32'hABCD_0000 | (32'h40 + phy));
      bus_expect(phy_address(phy, REG_AM_PERIOD), 32'h40 + phy, 32'hFFFF_FFFF, "AM_PERIOD field");
      bus_write(phy_address(phy, REG_PHY_CTRL), 32'hFFFF_FFFE);
      bus_expect(phy_address(phy, REG_PHY_CTRL), 32'h0, 32'hFFFF_FFFF, "PHY_CTRL field");
      bus_write(phy_address(phy, REG_PHY_CTRL), 32'h1);
      bus_write(phy_address(phy, REG_PHY_STATUS), 32'hFFFF_FFFF);
      bus_write(phy_address(phy, REG_BLOCK_LOCK), 32'hFFFF_FFFF);
      bus_write(phy_address(phy, REG_LANE_MAP + 5), 32'hFFFF_FFFF);
      bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h0, 32'hFFFF_FFFF, "PHY_STATUS after a write");
      bus_expect(phy_address(phy, REG_BLOCK_LOCK), 32'h0, 32'hFFFF_FFFF, "BLOCK_LOCK after a write");
      bus_expect(phy_address(phy, REG_LANE_MAP + 5), 32'h0, 32'hFFFF_FFFF, "LANE_MAP after a write");
    end

    // Reserved addresses read 0 and keep no write
    reserved = '{16'h000C, 16'h00FC, 16'h0118, 16'h0200, 16'h0FFC, 16'h1000 + 4 * 8'h07,
                 16'h1000 + 4 * 8'h1F, 16'h1400 + 4 * 8'h34, 16'h1800 + 4 * 8'h54, 16'h1C00 + 4 * 8'hFF,
                 16'h2000, 16'hFFFC};
    for (int index = 0; index < 12; index++) begin
      bus_write(reserved[index], 32'hFFFF_FFFF);
      bus_expect(reserved[index], 32'h0, 32'hFFFF_FFFF, "reserved address");
    end

    // Word-size rule: other sizes and unaligned addresses get ERROR
    bus_write(ADDR_SCRATCH, 32'h1111_2222);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        bus_access(1'b1, ADDR_SCRATCH, 32'hDEAD_BEEF, 3'(size), data, error);
        expect_that(error && u_ahb.two_cycle_error, $sformatf("write of size %0d without a two-cycle ERROR", size));
        bus_access(1'b0, ADDR_SCRATCH, 32'h0, 3'(size), data, error);
        expect_that(error && u_ahb.two_cycle_error, $sformatf("read of size %0d without a two-cycle ERROR", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_access(1'b1, ADDR_SCRATCH + 16'(offset), 32'hDEAD_BEEF, 3'd2, data, error);
      expect_that(error, $sformatf("unaligned write at offset %0d without ERROR", offset));
      bus_access(1'b1, ADDR_OH_PERIOD + 16'(offset), 32'h0000_0055, 3'd2, data, error);
      expect_that(error, $sformatf("unaligned core-side write at offset %0d without ERROR", offset));
      bus_access(1'b0, ADDR_ID + 16'(offset), 32'h0, 3'd2, data, error);
      expect_that(error, $sformatf("unaligned read at offset %0d without ERROR", offset));
    end
    bus_access(1'b1, ADDR_OH_PERIOD, 32'h55, 3'd1, data, error);
    expect_that(error, "halfword core-side write without ERROR");
    bus_expect(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH after refused writes");
    bus_expect(ADDR_OH_PERIOD, 32'h40, 32'hFFFF_FFFF, "OH_PERIOD after refused writes");

    // Idle transfers with the slave selected change nothing
    u_ahb.idle_transfer(ADDR_SCRATCH, 1'b1);
    bus_expect(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH after an idle transfer");

    // Counter read while it counts: every line error reaches the sum
    configure_design(64, 100);
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "bus run traffic");
    clear_counters();
    total = 0;
    read_counter(phy_address(0, REG_BIP_ERRORS + 5), total);
    total    = 0;
    counting = 1'b1;
    fork
      begin
        // One line error in each of five marker periods
        for (int period = 0; period < 5; period++) begin
          tx_corrupt[0][5] = 1'b1;
          core_cycles(3 * 64 * LINE_PERIOD / 40);
        end
        core_cycles(900);
        counting = 1'b0;
      end
      begin
        while (counting) begin
          read_counter(phy_address(0, REG_BIP_ERRORS + 5), total);
        end
      end
    join
    read_counter(phy_address(0, REG_BIP_ERRORS + 5), total);
    expect_that(total == tx_corrupted[0], $sformatf("BIP errors read while counting sum to %0d, %0d sent", total, tx_corrupted[0]));

    // Configuration writes of the values in use: no disturbance
    bus_write(ADDR_OH_PERIOD, 32'd100);
    bus_write(ADDR_GRP_CTRL, 32'h1);
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_PHY_CTRL), 32'h1);
    end
    expect_traffic(500, "configuration rewritten during traffic");
    expect_quiet_counters("configuration rewritten during traffic");

    // Group disable stops the output; enable realigns it
    u_score.allow_restart = 1'b1;
    bus_write(ADDR_GRP_CTRL, 32'h0);
    core_cycles(100);
    expect_silence(600, "group disabled");
    since = cycle;
    bus_write(ADDR_GRP_CTRL, 32'h1);
    wait_group(since, 3000, "group enabled again");
    expect_traffic(500, "group enabled again");

    // A new AM_PERIOD on PHY 2 drops its marker lock; the old one relocks it
    since = cycle;
    bus_write(phy_address(2, REG_AM_PERIOD), 32'd128);
    wait_register(phy_address(2, REG_PHY_STATUS), 32'h1, 32'h0, 4000, "PHY 2 with another AM_PERIOD");
    bus_write(phy_address(2, REG_AM_PERIOD), 32'd64);
    wait_group(since, 7000, "AM_PERIOD restored");
    u_score.allow_restart = 1'b0;
    expect_traffic(400, "AM_PERIOD restored");
  endtask

  // ==========================================================================
  // Run 10: power states
  // ==========================================================================
  // Covers: idle with every PHY down; R2 (configuration write in idle, a PHY
  // waking from idle); partial load (one PHY up, the group stays silent);
  // invalid sync headers delivered as invalid (review case); R3 (a PHY taken
  // down with blocks in flight: no duplicate, group restart); a member that
  // loses alignment and returns; a lane whose pma_valid stops for 40 block
  // times leaves alignment and never yields a mixed row (review case).
  task automatic run_power();
    int since;
    int errors;
    int losses;
    int no_delay [PHYS];

    watchdog_cycles = 24000;
    power_on();

    // Idle: every PHY down, the configuration written meanwhile
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy]  = 1'b1;
      no_delay[phy] = 0;
    end
    start_traffic(64, 100, PATTERN_LINE, 1'b0, no_delay);
    configure_design(64, 100);
    expect_silence(400, "idle");
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'h1FF, "idle: GRP_STATUS");
    bus_expect(phy_address(0, REG_BLOCK_LOCK), 32'h0, 32'hFFFFF, "idle: BLOCK_LOCK");

    // Partial load: PHY 0 wakes alone
    tx_down[0] = 1'b0;
    u_score.expect_silent = 1'b1;
    wait_register(ADDR_GRP_STATUS, 32'h1FF, 32'h011, 7000, "PHY 0 alone aligned and locked");
    bus_expect(phy_address(0, REG_PHY_STATUS), 32'h1, 32'h3, "partial load: PHY 0 status");
    bus_expect(phy_address(1, REG_PHY_STATUS), 32'h0, 32'h3, "partial load: PHY 1 status");
    core_cycles(300);
    u_score.expect_silent = 1'b0;

    // The others wake, the group aligns; two invalid headers pass through
    for (int phy = 1; phy < PHYS; phy++) begin
      tx_down[phy] = 1'b0;
    end
    wait_group(0, 7000, "wake from idle");
    tx_corrupt[1][4]  = 1'b1;
    tx_corrupt[3][17] = 1'b1;
    expect_traffic(600, "with invalid headers");
    expect_that(tx_corrupted[1] == 1 && tx_corrupted[3] == 1, "invalid headers not sent");
    expect_that(delivered[1][tx_corrupted_last[1] % STORE] && delivered[3][tx_corrupted_last[3] % STORE],
                "a block with an invalid header was not delivered as invalid");
    clear_counters();

    // PHY 2 down with blocks in flight, back after a signal loss
    u_score.allow_restart = 1'b1;
    core_cycles(random_below(20));
    tx_down[2] = 1'b1;
    core_cycles(2 * LOSS_OF_SIGNAL_CYCLES + 44);
    bus_expect(phy_address(2, REG_PHY_STATUS), 32'h0, 32'h1, "PHY 2 down: aligned");
    since   = cycle;
    tx_down[2] = 1'b0;
    wait_group(since, 7000, "PHY 2 back");
    expect_traffic(400, "PHY 2 back");
    errors = 0;
    losses = 0;
    read_counter(ADDR_GRP_ERRORS, errors);
    read_counter(phy_address(2, REG_ALIGN_LOSS), losses);
    expect_that(errors > 0, "no group restart counted for PHY 2 going down");
    expect_that(losses > 0, "no loss of alignment counted for PHY 2");

    // A lane of PHY 1 stops for 40 block times
    since = cycle;
    tx_lane_down[1][9] = 1'b1;
    core_cycles(40 * LINE_PERIOD / 20);
    tx_lane_down[1][9] = 1'b0;
    wait_group(since, 7000, "lane 9 of PHY 1 back");
    u_score.allow_restart = 1'b0;
    expect_traffic(400, "lane 9 of PHY 1 back");
    losses = 0;
    read_counter(phy_address(1, REG_ALIGN_LOSS), losses);
    expect_that(losses > 0, "no loss of alignment for a lane stopped 40 block times");
  endtask

  // ==========================================================================
  // Run 11: MBIST
  // ==========================================================================
  // Covers: March C- on all 24 memories started over AHB-Lite in idle (R2:
  // MBIST started with every PHY down) and during traffic, which drops the
  // traffic until the PHYs and the group realign.
  task automatic run_mbist();
    int since;
    int start;

    watchdog_cycles = 20000;
    power_on();

    start = cycle;
    bus_write(ADDR_BIST_CTRL, 32'h1);
    bus_expect(ADDR_BIST_STATUS, 32'h1, 32'h3, "MBIST busy after its start");
    wait_register(ADDR_BIST_STATUS, 32'hFF, 32'h02, MBIST_MAX_CYCLES, "MBIST in idle");
    $display("FIGURE mbist_cycles %0d", cycle - start);

    configure_design(64, 100);
    start_plain_traffic(64, 100, PATTERN_LINE);
    wait_group(0, 6000, "before MBIST in traffic");
    expect_traffic(400, "before MBIST in traffic");

    u_score.allow_restart = 1'b1;
    since = cycle;
    bus_write(ADDR_BIST_CTRL, 32'h1);
    core_cycles(40);
    expect_silence(300, "MBIST in traffic");
    wait_register(ADDR_BIST_STATUS, 32'hFF, 32'h02, MBIST_MAX_CYCLES, "MBIST in traffic");
    wait_group(since, 9000, "after MBIST in traffic");
    u_score.allow_restart = 1'b0;
    expect_traffic(600, "after MBIST in traffic");
  endtask

  // ==========================================================================
  // Run 12: reference model vectors
  // ==========================================================================
  // Plays the reference model's smoke case at pma_* and compares every group
  // word with the model's, in order, then the registers the model states.
  //
  // Covers: agreement with the reference model at zero skew (markers and
  // overhead at the model's phases), register values after lock.
  localparam string VECTORS        = "tests/cases/model_vectors/smoke/";
  localparam int    VECTOR_CYCLES  = 12000;
  localparam int    VECTOR_WORDS   = 8000;

  logic [719:0] vector_stimulus [VECTOR_CYCLES];
  logic [543:0] vector_words    [VECTOR_WORDS];
  logic [31:0]  vector_settings [128];
  int           vector_seen;
  int           vector_wrong;
  int           vector_first;
  int           vector_count;

  // The design may align on a later overhead frame than the untimed model,
  // so its first word is looked up and every word from there must follow
  always @(posedge core_clk) begin
    if (playback && grp_valid === 1'b1) begin
      if (vector_first < 0) begin
        for (int index = 0; index < vector_count && vector_first < 0; index++) begin
          if ({grp_type, grp_data} === vector_words[index]) begin
            vector_first = index;
          end
        end
        if (vector_first < 0) begin
          vector_first = VECTOR_WORDS;
        end
        vector_seen = vector_first;
      end
      if (vector_seen >= vector_count || {grp_type, grp_data} !== vector_words[vector_seen]) begin
        vector_wrong++;
        if (vector_wrong <= 4) begin
          $display("BENCH FAIL: cycle %0d: group word %0d differs from the reference model", cycle, vector_seen);
          $display("  got      %h", {grp_type, grp_data});
          if (vector_seen < vector_count) begin
            $display("  expected %h", vector_words[vector_seen]);
          end
        end
      end
      vector_seen++;
    end
  end

  task automatic run_model();
    int cycles;
    int words;
    int drain;
    int total;

    watchdog_cycles = 14000;
    vector_seen     = 0;
    vector_wrong    = 0;
    vector_first    = -1;
    vector_count    = 0;
    for (int index = 0; index < 128; index++) begin
      vector_settings[index] = 32'hFFFF_FFFF;
    end
    $readmemh({VECTORS, "settings.hex"}, vector_settings);
    $readmemh({VECTORS, "stimulus.hex"}, vector_stimulus);
    $readmemh({VECTORS, "expected_grp.hex"}, vector_words);
    cycles = vector_settings[0];
    words  = vector_settings[3];
    drain  = vector_settings[8];
    if (cycles <= 0 || cycles > VECTOR_CYCLES || words <= 0 || words > VECTOR_WORDS) begin
      fail($sformatf("model vectors unreadable: %0d cycles, %0d words", cycles, words));
      return;
    end
    watchdog_cycles = cycles + 4000;
    vector_count    = words;

    model_pma_valid = '0;
    model_pma_data  = '0;
    playback        = 1'b1;
    power_on();
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_AM_PERIOD), vector_settings[1]);
    end
    bus_write(ADDR_OH_PERIOD, vector_settings[2]);

    fork
      begin
        for (int line = 0; line < cycles; line++) begin
          @(posedge core_clk);
          {model_pma_valid, model_pma_data} <= vector_stimulus[line];
        end
        @(posedge core_clk);
        model_pma_valid <= '0;
        core_cycles(drain);
      end
      begin
        // Lane maps once aligned, status and counters before the stimulus ends
        core_cycles(cycles / 2);
        for (int phy = 0; phy < PHYS; phy++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            bus_expect(phy_address(phy, REG_LANE_MAP + lane), vector_settings[26 + 20 * phy + lane], 32'h11F,
                       $sformatf("model: LANE_MAP of PHY %0d lane %0d", phy, lane));
          end
        end
        while (cycle < cycles - 700) begin
          @(posedge core_clk);
        end
        bus_expect(ADDR_GRP_STATUS, vector_settings[9], 32'h1FF, "model: GRP_STATUS");
        for (int phy = 0; phy < PHYS; phy++) begin
          bus_expect(phy_address(phy, REG_PHY_STATUS), vector_settings[10 + phy], 32'h3, "model: PHY_STATUS");
          total = 0;
          read_counter(phy_address(phy, REG_ALIGN_LOSS), total);
          expect_that(total == vector_settings[14 + phy], $sformatf("model: ALIGN_LOSS of PHY %0d is %0d", phy, total));
          total = 0;
          read_counter(phy_address(phy, REG_OVERFLOW), total);
          expect_that(total == vector_settings[18 + phy], $sformatf("model: OVERFLOW of PHY %0d is %0d", phy, total));
        end
      end
    join
    total = 0;
    read_counter(ADDR_GRP_ERRORS, total);
    $display("model vectors: design words match model words %0d to %0d of %0d, %0d differ",
             vector_first, vector_seen - 1, words, vector_wrong);
    $display("FIGURE model_first_word %0d", vector_first);
    $display("FIGURE model_group_restarts %0d", total);
    expect_that(vector_first >= 0 && vector_first < words, "model: the design's first group word is not among the model's");
    expect_that(vector_seen == words, $sformatf("model: the design's words end at %0d, the model's at %0d", vector_seen, words));
    expect_that(vector_wrong == 0, "model: group words differ from the reference model");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    core_rst_n      = 1'b0;
    fabric_rst_n    = 1'b0;
    playback        = 1'b0;
    model_pma_data  = '0;
    model_pma_valid = '0;
    failures        = 0;
    vector_seen     = 0;
    vector_wrong    = 0;
    vector_first    = -1;
    vector_count    = 0;
    am_period       = 64;
    am_phase        = 8;
    oh_period       = 100;
    oh_offset       = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #0.001;
    bench_random = 64'h2545_F491_4F6C_DD1D ^ 64'(seed) * 64'h9E37_79B9;
    case (test_name)
      "workload":     run_workload();
      "rates":        run_rates();
      "lane_skew":    run_lane_skew();
      "phy_skew":     run_phy_skew();
      "lane_map":     run_lane_map();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "bus":          run_bus();
      "power":        run_power();
      "mbist":        run_mbist();
      "model":        run_model();
      default:        fail({"unknown test ", test_name});
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule

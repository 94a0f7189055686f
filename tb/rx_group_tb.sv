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
  logic [147:0] scan_in;
  logic [147:0] scan_out;

  logic [639:0] transmit_data;
  logic [79:0]  transmit_valid;
  bit           playback;
  bit           reset_acted;
  int           overhead_offset [PHYS];

  real          period_ns;
  real          fabric_period_ns;
  int           cycle;
  int           seed;
  logic [63:0]  bench_random;
  int           failures;
  int           watchdog_cycles;
  string        test_name;
  bit           bus_busy;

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
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .grp_data   (grp_data),
    .grp_type   (grp_type),
    .grp_valid  (grp_valid && !playback && reset_acted)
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

  // Group outputs as they were just before each core_clk edge. Every
  // core-side wait of the testbench goes through this block, for the reason
  // given at the AHB master's.
  clocking core_cb @(posedge core_clk);
    default input #1step;
    input grp_data, grp_type, grp_valid;
  endclocking

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Group outputs are judged only once the power-on reset has reached the
  // gated regions, since every register starts at an unknown value
  initial begin
    reset_acted = 1'b0;
    wait (core_rst_n === 1'b0);
    core_cycles(CORE_RESET_GATED_EDGE);
    reset_acted = 1'b1;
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
    repeat (count) @(core_cb);
  endtask

  task automatic fabric_cycles(int count);
    u_ahb.cycles(count);
  endtask

  // Watchdog and early stop on an error flood
  initial begin
    watchdog_cycles = 40000;
    forever begin
      @(core_cb);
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

  // Branches that run side by side take the master one transfer at a time
  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    while (bus_busy) begin
      fabric_cycles(1);
    end
    bus_busy = 1'b1;
    u_ahb.transfer(write, address, wdata, size, rdata, error);
    bus_busy = 1'b0;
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

  // Wait states of the last transfer: the stated count, or up to extra more
  task automatic expect_wait_states(int expected, int extra, string what);
    int states;
    states = u_ahb.wait_cycles - 1;
    expect_that(states >= expected && states <= expected + extra,
                $sformatf("%s: %0d wait states, expected %0d to %0d", what, states, expected, expected + extra));
  endtask

  // A read that must be served normally, with its wait states
  task automatic expect_served(input logic [15:0] address, input logic [31:0] expected, input int wait_states,
                               input string what);
    logic [31:0] data;
    bit          error;
    bus_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("%s: 0x%04h answers ERROR", what, address));
    end else if (data !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h in %0d data cycles, expected 0x%08h", what, address, data,
                     u_ahb.wait_cycles, expected));
    end else begin
      expect_wait_states(wait_states, wait_states > 0 ? LATE_WAIT_STATES : 0, what);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserted and released at a random point inside a cycle, as the ports are
  // asynchronous; each task returns just after its pin rises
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
    fabric_cycles(FABRIC_RESET_READY_EDGE);
    for (int edge_number = FABRIC_RESET_READY_EDGE + 1; edge_number <= fabric_length; edge_number++) begin
      fabric_cycles(1);
      expect_that(u_ahb.sample.ahb_hreadyout === 1'b1,
                  $sformatf("ahb_hreadyout low at fabric edge %0d of a fabric reset", edge_number));
    end
    #(real'(1 + random_below(2400)) / 1000.0);
    fabric_rst_n = 1'b1;
  endtask

  // The group output stops once the gated regions have reset
  task automatic expect_reset_silence(int length, string what);
    wait (core_rst_n === 1'b0);
    core_cycles(CORE_RESET_GATED_EDGE);
    expect_silence(length, what);
  endtask

  // Called just after fabric_rst_n rises: the next access has its address
  // phase at the first edge that the bus takes (a transfer drives its address
  // after one edge and is sampled at the next)
  task automatic to_fabric_reset_end();
    fabric_cycles(FABRIC_RESET_FIRST_EDGE - 2);
  endtask

  // Called just after core_rst_n rises: the next access has its address
  // phase in the first fabric cycle after the core side has settled
  task automatic to_core_reset_end();
    core_cycles(CORE_RESET_SETTLE_CYCLES);
    fabric_cycles(CORE_RESET_SETTLE_FABRIC - 1);
  endtask

  // Both resets from time zero, the fabric side released first. Setup only:
  // the first access after each reset's end is tested in the reset runs.
  task automatic power_on();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_reset(FABRIC_RESET_MIN_CYCLES + random_below(4));
    wait_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, 200, "fabric side out of reset");
    core_cycles(random_below(8));
    #(real'(1 + random_below(900)) / 1000.0);
    core_rst_n = 1'b1;
    wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core side out of reset");
    expect_served(ADDR_OH_PERIOD, OH_PERIOD_RESET, GROUP_WAIT_STATES, "OH_PERIOD after power-on");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Input cycles at pma_valid always high at the start of a stream. A lane
  // locks on 64 headers at the earliest, takes the next marker as its
  // candidate and locks on the one a period later, and that row can align
  // the PHY. The fast start ends before the row reaches even the leading lane,
  // because input above line rate after an alignment fills the lane stores
  // until they overflow.
  function automatic int fast_lock_cycles();
    int candidate;
    candidate = am_phase;
    while (candidate < BLOCK_LOCK_HEADERS) begin
      candidate += am_period;
    end
    return ((candidate + am_period) * BLOCK_BITS - LANE_LEAD_MAX_BITS) / 8;
  endfunction

  // Core cycles of one marker period of a lane at line rate
  function automatic int marker_period_cycles();
    return (am_period * BLOCK_BITS * LINE_PERIOD) / (8 * LINE_VALID);
  endfunction

  // Core cycles of one overhead period of a PHY's delivered stream
  function automatic int overhead_period_cycles();
    return (oh_period * BLOCK_BITS * LINE_PERIOD) / (LANES * LINE_VALID * 8);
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
    for (int phy = 0; phy < PHYS; phy++) begin
      oh_offset[phy]        = overhead_offset[phy] >= 0 ? overhead_offset[phy] : 2 * overhead_period / 3;
      tx_pattern[phy]       = pattern;
      tx_fast_cycles[phy]   = fast ? fast_lock_cycles() : 0;
      tx_seed[phy]          = next_random(bench_random);
      tx_pause[phy]         = delay[phy];
      tx_start_request[phy] = 1'b1;
    end
    u_score.restart_stream();
    core_cycles(2);
  endtask

  // Takes every PHY down until the group has stopped, before a new stream
  task automatic stop_traffic();
    u_score.allow_restart = 1'b1;
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy] = 1'b1;
    end
    core_cycles(LOSS_OF_SIGNAL_CYCLES + 200);
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy] = 1'b0;
    end
  endtask

  task automatic start_plain_traffic(int pattern);
    int no_delay [PHYS];
    for (int phy = 0; phy < PHYS; phy++) begin
      no_delay[phy] = 0;
    end
    start_traffic(TEST_AM_PERIOD, TEST_OH_PERIOD, pattern, 1'b1, no_delay);
  endtask

  // Waits for a group (re)alignment after a cycle
  task automatic wait_group(int since, int timeout, string what);
    int deadline;
    deadline = cycle + timeout;
    while (!(u_score.synced && u_score.sync_cycle > since) && cycle < deadline) begin
      @(core_cb);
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

  // Polls a PHY's aligned bit until it reads the expected value
  task automatic wait_phy_aligned(int phy, bit aligned, int timeout, string what);
    wait_register(phy_address(phy, REG_PHY_STATUS), 32'h1, 32'(aligned), timeout, what);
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

  // grp_valid stays low from the cycle that starts now, for length cycles.
  // The scoreboard checks it by cycle number, so no edge is in doubt.
  task automatic expect_silence(int length, string what);
    u_score.silent_what  = what;
    u_score.silent_from  = cycle;
    u_score.silent_until = cycle + length;
    core_cycles(length);
  endtask

  // Measures every PHY's rate over whole periods of the line-rate pattern.
  // The drain must outlast the run's largest latency, so that every block
  // offered in the window has been delivered: under 30 cycles at zero skew,
  // and up to 286 more at the spread lane skew, where a row waits for its
  // late lane.
  task automatic measure_window(input int periods, input int drain, output real lowest, output real total,
                                output realtime from_ns, output realtime to_ns);
    int  first;
    int  last;
    real rate;
    first = cycle + 1;
    last  = first + periods * LINE_PERIOD;
    u_score.open_window(first, last);
    from_ns = $realtime;
    while (cycle < last) begin
      @(core_cb);
    end
    to_ns = $realtime;

    core_cycles(drain);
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

  // Marker rows of a PHY seen at pma_* so far, and a wait for one of them
  function automatic int markers_seen(int phy);
    int row;
    row = 0;
    while (row < ROW_STORE && marker_cycle[phy][row] >= 0) begin
      row++;
    end
    return row;
  endfunction

  task automatic wait_marker(int phy, int row);
    while (marker_cycle[phy][row] < 0) begin
      @(core_cb);
    end
  endtask

  // A locked lane loses block lock on invalid headers. Twice the window's
  // limit less one makes sure that one window of 1,024 headers holds 65.
  task automatic lose_block_lock(int phy, int lane, string what);
    tx_corrupt[phy][tx_lane_map[phy][lane]] = 2 * BLOCK_LOCK_LOSS_HEADERS - 1;
    wait_phy_aligned(phy, 1'b0, 2 * BLOCK_LOCK_LOSS_HEADERS * LINE_PERIOD * BLOCK_BITS / (8 * LINE_VALID) + 200,
                     {what, ": PHY left alignment"});
    while (tx_corrupt[phy][tx_lane_map[phy][lane]] > 0) begin
      @(core_cb);
    end
  endtask

  // ==========================================================================
  // Run 1: workload
  // ==========================================================================
  // All four PHYs at line rate, evenly spread valid, scrambled random payload,
  // zero skew. Prints the four figures of the specification and the
  // full-load power window, which is also the measurement window. Each
  // latency figure is the largest end-to-end latency less the other level's
  // depth, as the package defines them. Then overhead blocks and markers
  // with faults that must cost no alignment.
  //
  // Covers: throughput and latency limits; R3 (spread valid, a duplicate
  // fails the scoreboard); R5 (zero-skew top latency, markers and overhead
  // blocks leaving the PMA together); R6 (latency at the partition's own
  // LANES_PER_MATCHER); R1 (read-order port grants: every pair leaves at its
  // stage latency or one cycle after the pair before it, with no port queue);
  // overhead lock misses and marker lock at the expected places.
  task automatic run_workload();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      phy_latency;
    int      top_latency;

    watchdog_cycles = 32000;
    power_on();
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    start_plain_traffic(PATTERN_LINE);
    wait_group(0, 8000, "workload");
    core_cycles(200);
    clear_counters();

    u_score.time_pairs(1'b1);
    fork
      measure_window(POWER_WINDOW_CYCLES / LINE_PERIOD + 1, 100, phy_rate, group_rate, from_ns, to_ns);
      begin
        expect_all_aligned("workload");
      end
    join
    u_score.time_pairs(1'b0);
    expect_that(u_score.pairs_timed > 1000, $sformatf("workload: only %0d pairs timed", u_score.pairs_timed));
    expect_quiet_counters("workload");

    phy_latency = u_score.latency_max - TOP_DEPTH_CYCLES;
    top_latency = u_score.latency_max - PHY_DEPTH_CYCLES;
    $display("FIGURE phy_gbps %.3f", phy_rate);
    $display("FIGURE group_gbps %.3f", group_rate);
    $display("FIGURE phy_latency_cycles %0d", phy_latency);
    $display("FIGURE top_latency_cycles %0d", top_latency);
    $display("FIGURE end_to_end_latency_cycles %0d", u_score.latency_max);
    $display("FIGURE end_to_end_latency_min_cycles %0d", u_score.latency_min);
    $display("FIGURE load_start_ns %.3f", from_ns);
    $display("FIGURE load_end_ns %.3f", to_ns);

    expect_that(u_score.latency_words > 1000, $sformatf("only %0d words measured", u_score.latency_words));
    expect_that(u_score.block_latency_max <= PHY_LATENCY_LIMIT + TOP_LATENCY_LIMIT,
                $sformatf("a block reaches grp_* %0d cycles after its last bit, over %0d through both levels",
                          u_score.block_latency_max, PHY_LATENCY_LIMIT + TOP_LATENCY_LIMIT));
    expect_that(phy_rate >= PHY_GBPS_LIMIT, $sformatf("phy_gbps %.3f below %.3f", phy_rate, PHY_GBPS_LIMIT));
    expect_that(group_rate >= GROUP_GBPS_LIMIT, $sformatf("group_gbps %.3f below %.3f", group_rate, GROUP_GBPS_LIMIT));
    expect_that(phy_latency <= PHY_LATENCY_LIMIT,
                $sformatf("phy_latency_cycles %0d over %0d", phy_latency, PHY_LATENCY_LIMIT));
    expect_that(top_latency <= TOP_LATENCY_LIMIT,
                $sformatf("top_latency_cycles %0d over %0d", top_latency, TOP_LATENCY_LIMIT));
    expect_that(u_score.latency_min <= FIRST_PAIR_DEPTH_CYCLES + TOP_DEPTH_CYCLES,
                $sformatf("earliest word %0d cycles after its last bit, a row's first pair takes %0d",
                          u_score.latency_min, FIRST_PAIR_DEPTH_CYCLES + TOP_DEPTH_CYCLES));
    expect_that(u_score.restarts == 0, "group restarted during the workload");

    overhead_faults();
    marker_faults();
    marker_complement_faults();
  endtask

  // A group restart counted, or a block not delivered, names its phase
  task automatic expect_no_restart(string what, int restarts_before);
    int errors;
    errors = 0;
    read_counter(ADDR_GRP_ERRORS, errors);
    expect_that(errors == 0, $sformatf("%s: GRP_ERRORS counted %0d group restarts", what, errors));
    expect_that(u_score.restarts == restarts_before, $sformatf("%s: group restarted", what));
    expect_that(u_score.synced && cycle - u_score.last_word_cycle < 100,
                $sformatf("%s: group output stopped at cycle %0d", what, u_score.last_word_cycle));
  endtask

  // ==========================================================================
  // Overhead blocks with faults
  // ==========================================================================
  // One block at a PHY's expected overhead place arrives as another block:
  // first a control block with a wrong O code on PHY 1 and an invalid
  // header on PHY 2, then a data header with the payload intact on PHY 0,
  // then a data header with a damaged payload on PHY 3, one overhead period
  // apart. Each is one miss of its PHY's overhead lock, so the group keeps
  // its alignment and delivers the block as what it is.
  task automatic overhead_faults();
    string names [PHYS];
    int    fault [PHYS];
    int    target [PHYS];
    int    order [PHYS];
    int    first [PHYS];
    int    newest;
    int    deadline;
    int    phy;
    int    restarts_before;

    names  = '{"a data header on PHY 0", "a wrong O code on PHY 1", "an invalid header on PHY 2",
               "a data header and damaged payload on PHY 3"};
    fault  = '{OVERHEAD_DATA_HEADER, OVERHEAD_WRONG_CODE, OVERHEAD_INVALID, OVERHEAD_DATA_DAMAGED};
    order  = '{1, 2, 0, 3};
    newest = 0;
    for (int index = 0; index < PHYS; index++) begin
      if (generated[index] > newest) begin
        newest = generated[index];
      end
    end
    for (int index = 0; index < PHYS; index++) begin
      first[index] = oh_offset[index] + ((newest + 4 * LANES - oh_offset[index]) / oh_period + 1) * oh_period;
    end
    target = '{first[0] + oh_period, first[1], first[2], first[3] + 2 * oh_period};
    for (int index = 0; index < PHYS; index++) begin
      tx_overhead_fault_index[index] = target[index];
      tx_overhead_fault[index]       = fault[index];
    end
    clear_counters();
    restarts_before = u_score.restarts;

    // Each case is judged once the group has passed its block
    for (int step = 0; step < PHYS; step++) begin
      phy      = order[step];
      deadline = cycle + 3 * overhead_period_cycles();
      while (u_score.next_index[phy] <= target[phy] + 2 && cycle < deadline) begin
        @(core_cb);
      end
      core_cycles(40);
      expect_that(delivered[phy][target[phy] % STORE],
                  $sformatf("overhead block with %s: block %0d not delivered", names[phy], target[phy]));
      expect_no_restart({"overhead block with ", names[phy]}, restarts_before);
      expect_all_aligned({"overhead block with ", names[phy]});
    end
    for (int index = 0; index < PHYS; index++) begin
      tx_overhead_fault_index[index] = -1;
    end
  endtask

  // ==========================================================================
  // Markers with faults
  // ==========================================================================
  // On PHY 1 lane 5, four markers in a row with their code intact and sync
  // headers 00, 11, 10 and 00. On one lane of every marker engine of every
  // PHY, three markers with a damaged code byte, one with header 10 and one
  // more damaged: four mismatches, never four in a row, as the good marker
  // clears the count. No lane loses marker lock.

  // Physical lane of marker engine m that a fault phase damages, a different
  // position in each engine and PHY
  function automatic int engine_lane(int phy, int engine, int shift);
    return LANES_PER_MATCHER * engine + (engine + phy + shift) % LANES_PER_MATCHER;
  endfunction

  function automatic bit damage_pending();
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_marker_damage[phy][lane] != 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic marker_faults();
    int          losses;
    int          restarts_before;
    int          row;
    logic [31:0] damaged [PHYS];

    clear_counters();
    restarts_before        = u_score.restarts;
    tx_marker_damage[1][5] = {MARKER_HEADER_00, MARKER_HEADER_10, MARKER_HEADER_11, MARKER_HEADER_00};
    for (int phy = 0; phy < PHYS; phy++) begin
      damaged[phy] = 0;
      for (int engine = 0; engine < LANES / LANES_PER_MATCHER; engine++) begin
        damaged[phy] |= 32'h1 << engine_lane(phy, engine, 0);
        tx_marker_damage[phy][tx_lane_map[phy][engine_lane(phy, engine, 0)]] =
          {MARKER_BAD_CODE, MARKER_HEADER_10, MARKER_BAD_CODE, MARKER_BAD_CODE, MARKER_BAD_CODE};
      end
    end
    while (damage_pending() && cycle < watchdog_cycles) begin
      @(core_cb);
    end

    // The last damaged marker is on the line; one good marker follows it
    for (int phy = 0; phy < PHYS; phy++) begin
      row = markers_seen(phy);
      wait_marker(phy, row + 1);
    end
    core_cycles(100);
    losses = 0;
    read_counter(phy_address(1, REG_ALIGN_LOSS), losses);
    expect_that(losses == 0, $sformatf("markers with bad sync headers on PHY 1 lane 5: ALIGN_LOSS %0d", losses));
    for (int phy = 0; phy < PHYS; phy++) begin
      losses = 0;
      read_counter(phy_address(phy, REG_ALIGN_LOSS), losses);
      expect_that(losses == 0,
                  $sformatf("three mismatched markers, a good one and one more on PHY %0d lanes 0x%05h: ALIGN_LOSS %0d",
                            phy, damaged[phy], losses));
      bus_expect(phy_address(phy, REG_AM_LOCK), 32'hFFFFF, 32'hFFFFF,
                 $sformatf("markers with bad sync headers or code bytes on PHY %0d: AM_LOCK", phy));
    end
    expect_no_restart("markers with bad sync headers or code bytes", restarts_before);
    expect_all_aligned("markers with bad sync headers or code bytes");
  endtask

  // ==========================================================================
  // Markers with a damaged complement
  // ==========================================================================
  // On one lane of every marker engine of every PHY, four markers in a row
  // with M0 to M2 intact and one byte of the complement damaged (M4, M5, M6,
  // M4). Each is a mismatch, so those lanes lose marker lock at the fourth,
  // and each PHY leaves alignment once.
  task automatic marker_complement_faults();
    int          losses;
    int          row [PHYS];
    logic [31:0] damaged [PHYS];

    u_score.allow_restart = 1'b1;
    for (int phy = 0; phy < PHYS; phy++) begin
      losses = 0;
      read_counter(phy_address(phy, REG_ALIGN_LOSS), losses);
      damaged[phy] = 0;
      for (int engine = 0; engine < LANES / LANES_PER_MATCHER; engine++) begin
        damaged[phy] |= 32'h1 << engine_lane(phy, engine, 2);
        tx_marker_damage[phy][tx_lane_map[phy][engine_lane(phy, engine, 2)]] =
          {MARKER_BAD_M4, MARKER_BAD_M6, MARKER_BAD_M5, MARKER_BAD_M4};
      end
    end

    // Three mismatches keep the lock
    while (tx_marker_damage[0][tx_lane_map[0][engine_lane(0, 0, 2)]] > 32'hF && cycle < watchdog_cycles) begin
      @(core_cb);
    end
    core_cycles(100);
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_AM_LOCK), 32'hFFFFF, 32'hFFFFF,
                 $sformatf("three markers with a damaged complement on PHY %0d: AM_LOCK", phy));
    end

    // The fourth loses it before the next marker
    while (damage_pending() && cycle < watchdog_cycles) begin
      @(core_cb);
    end
    for (int phy = 0; phy < PHYS; phy++) begin
      row[phy] = markers_seen(phy);
    end
    for (int phy = 0; phy < PHYS; phy++) begin
      wait_register(phy_address(phy, REG_AM_LOCK), damaged[phy], 32'h0, marker_period_cycles() / 2,
                    $sformatf("four markers with a damaged complement on PHY %0d lanes 0x%05h: AM_LOCK", phy, damaged[phy]));
      expect_that(markers_seen(phy) == row[phy] + 1,
                  $sformatf("PHY %0d lost marker lock outside marker row %0d", phy, row[phy]));
    end
    for (int phy = 0; phy < PHYS; phy++) begin
      losses = 0;
      read_counter(phy_address(phy, REG_ALIGN_LOSS), losses);
      expect_that(losses == 1,
                  $sformatf("four markers with a damaged complement on PHY %0d: ALIGN_LOSS %0d, expected 1", phy, losses));
    end
  endtask

  // ==========================================================================
  // Run 2: input rates
  // ==========================================================================
  // Block lock and alignment from reset with bursty valid at line rate on
  // every lane in one phase. Bursty valid at line rate (165 high then 107
  // low, per-lane and per-PHY phases), a short burst at pma_valid always high
  // that the lane stores absorb, then always high for long enough to
  // overflow them.
  //
  // Covers: R3 (bursty valid, duplicates); maximum input rate; lane store
  // overflow leaves alignment, is counted and realigns (review case); blocks
  // delivered at the full 8-block output rate; staging registers at bursty
  // line rate with lane skew inside the tolerance (no overflow, no loss of
  // alignment).
  task automatic run_rates();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      overflow;
    int      losses;
    int      since;

    watchdog_cycles = 26000;
    power_on();
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    bursty_from_reset();
    stop_traffic();
    u_score.allow_restart = 1'b0;

    // Lanes 16 to 18 run 17 cycles (about two blocks) ahead of lane 19,
    // which shares their marker engine. Their bursts end first, so lane 19
    // is served with no other request in its matcher while its block before
    // may still wait for write port 3.
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tx_lane_phase[phy][lane] = 11 * phy + random_below(12);
      end
      for (int lane = 16; lane < 19; lane++) begin
        tx_lane_phase[phy][lane] = tx_lane_phase[phy][19] + 17;
      end
    end
    start_plain_traffic(PATTERN_BURST);
    wait_group(0, 8000, "bursty valid");
    core_cycles(500);
    clear_counters();

    // A shorter drain moves the overload below to a phase in which the group
    // realigns only after it, which lengthens the run
    measure_window(4, 700, phy_rate, group_rate, from_ns, to_ns);
    $display("FIGURE burst_phy_gbps %.3f", phy_rate);
    $display("FIGURE burst_group_gbps %.3f", group_rate);
    expect_that(phy_rate >= PHY_GBPS_LIMIT, $sformatf("bursty valid: phy_gbps %.3f below %.3f", phy_rate, PHY_GBPS_LIMIT));
    expect_that(u_score.restarts == 0, "bursty valid: group restarted");
    expect_quiet_counters("bursty valid");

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
    wait_group(since, 7000, "after the full input rate");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "after the full input rate");
  endtask

  // Every lane of every PHY in one burst phase from the first cycle, no fast
  // start. Block lock within 160 blocks, then alignment within four marker
  // periods.
  task automatic bursty_from_reset();
    int no_delay [PHYS];
    int since;
    int deadline;
    for (int phy = 0; phy < PHYS; phy++) begin
      no_delay[phy] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        tx_lane_phase[phy][lane] = 0;
      end
    end
    start_traffic(TEST_AM_PERIOD, TEST_OH_PERIOD, PATTERN_BURST, 1'b0, no_delay);
    since    = cycle;
    deadline = since + 160 * BLOCK_BITS * LINE_PERIOD / (8 * LINE_VALID);
    for (int phy = 0; phy < PHYS; phy++) begin
      wait_register(phy_address(phy, REG_BLOCK_LOCK), 32'hFFFFF, 32'hFFFFF, deadline > cycle ? deadline - cycle : 1,
                    $sformatf("bursty valid from reset: BLOCK_LOCK of PHY %0d", phy));
    end
    $display("bursty valid from reset: block lock read on every lane %0d cycles after the start", cycle - since);
    deadline = cycle + 4 * marker_period_cycles();
    for (int phy = 0; phy < PHYS; phy++) begin
      wait_phy_aligned(phy, 1'b1, deadline > cycle ? deadline - cycle : 1,
                       $sformatf("bursty valid from reset: PHY %0d aligned", phy));
    end
    $display("bursty valid from reset: every PHY aligned %0d cycles after the start", cycle - since);
  endtask

  // ==========================================================================
  // Run 3: lane skew
  // ==========================================================================
  // Three streams with reordered lanes. First, evenly spread valid with the
  // latest lane of every PHY at the spread tolerance, and one lane of PHY 2
  // locking at least a marker period after the others. Second, the same with
  // PHY 2 one block and one byte beyond it, and PHY 0 with a single early
  // lane as far beyond it, while PHY 1 runs bursty valid at the bursty
  // tolerance. Third, bursty valid at the held tolerance, with the PHYs
  // apart by up to 111 cycles; then every lane of PHY 0 but one twelve
  // blocks further back, so that the one lane overflows.
  //
  // Covers: lane reorder and skew within a PHY at the three stated
  // tolerances and beyond them (the PHY never aligns or overflows, and never
  // delivers a wrong block); T5 (alignment on markers of one period at the
  // smallest AM_PERIOD with a late-locking lane); T6 (no overflow and the
  // latency limit, counted from the late lane, at the tolerance); a lane
  // store full to its last entry in a cycle that takes and reads a block;
  // bit slips of the block lock.
  task automatic run_lane_skew();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      spread_bits;
    int      held_bits;
    int      latency;
    int      overflow;
    int      losses;
    int      stale;
    int      first;
    int      second;
    int      deadline;
    int      delay [PHYS];
    bit      beyond_aligned [2];
    logic [31:0] status;

    watchdog_cycles = 32000;
    power_on();
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);

    // PHY 0: skew rising across the lanes, reversed map. PHY 1: random skew
    // and map. PHY 2: lane 6 at the tolerance. PHY 3: lane 19. Every PHY's
    // latest lane is at the tolerance, so the PHYs stay aligned to each other.
    spread_bits = LANE_SKEW_SPREAD_BLOCKS * BLOCK_BITS;
    first       = random_below(LANES);
    second      = (first + 1 + random_below(LANES - 1)) % LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_map[0][lane]  = LANES - 1 - lane;
      tx_lane_skew[0][lane] = (spread_bits * lane) / (LANES - 1);
      tx_lane_map[1][lane]  = (7 * lane + 3) % LANES;
      tx_lane_skew[1][lane] = BLOCK_BITS * random_below(LANE_SKEW_SPREAD_BLOCKS) + random_below(4);
      tx_lane_skew[2][lane] = 0;
      tx_lane_skew[3][lane] = 0;
    end
    tx_lane_skew[1][first]  = spread_bits;
    tx_lane_skew[1][second] = 33;
    tx_lane_skew[2][6]      = spread_bits;
    tx_lane_skew[3][19]     = spread_bits;

    // T5: the late lane is also held off for one and a half marker periods
    // of its blocks at the fast start
    tx_lane_down[2][6] = 1'b1;
    start_plain_traffic(PATTERN_LINE);
    core_cycles((3 * am_period * BLOCK_BITS) / 16);
    tx_lane_down[2][6] = 1'b0;
    wait_group(0, 12000, "lane skew at the spread tolerance");
    clear_counters();

    // The window opens once the early lanes' blocks offered before the
    // group's first word have left the window
    core_cycles(600);
    fork
      measure_window(4, 400, phy_rate, group_rate, from_ns, to_ns);
      begin
        expect_all_aligned("lane skew at the spread tolerance");
        for (int lane = 0; lane < LANES; lane += 5) begin
          bus_expect(phy_address(0, REG_BIP_ERRORS + lane), 0, 32'hFFFF, "lane skew: BIP errors");
          bus_expect(phy_address(0, REG_LANE_MAP + lane), 32'h100 | (LANES - 1 - lane), 32'h11F, "lane skew: lane map");
        end
      end
    join
    expect_quiet_counters("lane skew at the spread tolerance");
    latency = u_score.latency_max - TOP_DEPTH_CYCLES;
    $display("FIGURE skew_phy_latency_cycles %0d", latency);
    expect_that(u_score.latency_words > 500, $sformatf("lane skew: only %0d words measured", u_score.latency_words));
    expect_that(latency <= PHY_LATENCY_LIMIT,
                $sformatf("lane skew at the spread tolerance: partition latency %0d over %0d", latency, PHY_LATENCY_LIMIT));
    expect_that(phy_rate >= PHY_GBPS_LIMIT,
                $sformatf("lane skew at the spread tolerance: phy_gbps %.3f below %.3f", phy_rate, PHY_GBPS_LIMIT));
    expect_that(u_score.restarts == 0, "lane skew at the spread tolerance: group restarted");

    // Beyond: a late lane on PHY 2, and on PHY 0 one early lane (physical
    // lane 4, logical lane 15) with every other lane late. Each never aligns
    // or it overflows. PHY 3 stays down, as nothing is measured on it.
    //
    // PHY 1 runs bursty valid meanwhile, with logical lane 0 (physical lane
    // 11) behind every other lane by the bursty tolerance. The group stays
    // down, so blk_ready stays high. At the end of each burst the lane stores
    // reach their last free entry, and on logical lane 18 that happens in a
    // cycle in which the lane both takes a block and is read, which must
    // leave its count unchanged. PHY 1 starts in turn 2 of the marker
    // engines, the phase in which the two coincide.
    stop_traffic();
    tx_lane_skew[2][6] = spread_bits + LANE_SKEW_BEYOND_BITS;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_skew[0][lane] = lane == 4 ? 0 : spread_bits + LANE_SKEW_BEYOND_BITS;
      tx_lane_skew[1][lane] = tx_lane_map[1][lane] == 0 ? LANE_SKEW_BURST_BLOCKS * BLOCK_BITS : 0;
    end
    delay    = '{default: 0};
    delay[1] = (2 - (cycle - u_score.turn_zero_cycle) % LANES_PER_MATCHER + LANES_PER_MATCHER) % LANES_PER_MATCHER;
    start_traffic(TEST_AM_PERIOD, TEST_OH_PERIOD, PATTERN_LINE, 1'b1, delay);
    tx_pattern[1] = PATTERN_BURST;
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy] = phy == 3;
    end
    stale = 0;
    read_counter(phy_address(1, REG_OVERFLOW), stale);
    read_counter(phy_address(1, REG_ALIGN_LOSS), stale);

    // A PHY inside the tolerance aligns within a marker period of the fast
    // start's end, so the polls go on for one period more
    beyond_aligned = '{1'b0, 1'b0};
    deadline       = cycle + fast_lock_cycles() + 2 * marker_period_cycles();
    while (cycle < deadline) begin
      core_cycles(100);
      for (int side = 0; side < 2; side++) begin
        bus_read(phy_address(2 * side, REG_PHY_STATUS), status);
        beyond_aligned[side] |= status[0];
      end
    end
    for (int side = 0; side < 2; side++) begin
      overflow = 0;
      read_counter(phy_address(2 * side, REG_OVERFLOW), overflow);
      $display("lane skew beyond the spread tolerance: PHY %0d aligned %0d, %0d overflows", 2 * side,
               beyond_aligned[side], overflow);
      expect_that(!beyond_aligned[side] || overflow > 0,
                  $sformatf("PHY %0d aligned and did not overflow beyond the spread lane skew tolerance", 2 * side));
    end

    // PHY 1's lanes hunt for their block boundaries again after the first
    // stream, so it may align late. Two bursts after its alignment it must
    // have counted nothing.
    wait_phy_aligned(1, 1'b1, 4 * marker_period_cycles(), "lane skew at the bursty tolerance: PHY 1 aligned");
    core_cycles(2 * LINE_PERIOD);
    overflow = 0;
    losses   = 0;
    read_counter(phy_address(1, REG_OVERFLOW), overflow);
    read_counter(phy_address(1, REG_ALIGN_LOSS), losses);
    $display("lane skew at the bursty tolerance: PHY 1 counted %0d overflows and %0d losses of alignment", overflow,
             losses);
    expect_that(overflow == 0 && losses == 0,
                $sformatf("lane skew at the bursty tolerance: PHY 1 counted %0d overflows and %0d losses of alignment",
                          overflow, losses));
    bus_expect(phy_address(1, REG_PHY_STATUS), 32'h1, 32'h3, "lane skew at the bursty tolerance: PHY_STATUS of PHY 1");

    // Bursty valid at the held tolerance, the PHYs' bursts at different
    // phases. A PHY early by as much as the group stores hold, with bursty
    // valid, is held for longer than the tolerance assumes, so the combination
    // is left out.
    held_bits = LANE_SKEW_HELD_BLOCKS * BLOCK_BITS;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_skew[0][lane] = (held_bits * lane) / (LANES - 1);
      tx_lane_skew[1][lane] = BLOCK_BITS * random_below(LANE_SKEW_HELD_BLOCKS) + random_below(4);
    end
    tx_lane_skew[1][first]  = held_bits;
    tx_lane_skew[1][second] = 33;
    tx_lane_skew[2][6]      = held_bits;
    tx_lane_skew[3][19]     = held_bits;
    for (int phy = 0; phy < PHYS; phy++) begin
      delay[phy] = 37 * phy;
    end
    stop_traffic();
    start_traffic(TEST_AM_PERIOD, TEST_OH_PERIOD, PATTERN_BURST, 1'b1, delay);
    wait_group(0, 9000, "lane skew at the held tolerance");
    u_score.allow_restart = 1'b0;
    clear_counters();
    expect_traffic(2500, "lane skew at the held tolerance");
    expect_all_aligned("lane skew at the held tolerance");
    expect_quiet_counters("lane skew at the held tolerance");

    // Every lane of PHY 0 but lane 4 (logical lane 15) twelve blocks further
    // back, so that lane 15 alone is beyond the bursty tolerance and
    // overflows. The counter is polled, and the run ends once it has counted.
    // The hold starts 30 cycles into a burst and ends inside it, because next
    // to a 107-cycle gap it would be a loss of signal.
    u_score.allow_restart = 1'b1;
    while (transmit_valid[4] !== 1'b0) begin
      @(core_cb);
    end
    while (transmit_valid[4] !== 1'b1) begin
      @(core_cb);
    end
    core_cycles(30);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_hold[0][lane] = lane == 4 ? 0 : 12 * BLOCK_BITS / 8;
    end
    overflow              = 0;
    deadline              = cycle + 2500;
    while (overflow == 0 && cycle < deadline) begin
      core_cycles(100);
      read_counter(phy_address(0, REG_OVERFLOW), overflow);
    end
    expect_that(overflow > 0, "PHY 0 counted no overflow with logical lane 15 alone beyond the held lane skew tolerance");
    u_score.allow_restart = 1'b0;
  endtask

  // ==========================================================================
  // Run 4: inter-PHY skew
  // ==========================================================================
  // PHY 3 is late by the stated tolerance, PHY 2 by the tolerance less half a
  // row time and PHY 1 by what the group stores alone hold, so the late PHYs'
  // marker gaps fall at different phases of the early PHYs' rows. Then PHY 3
  // falls one matcher turn cycle (four cycles) further back and the group is
  // made to realign: it must stay silent. The others then fall back by as
  // much, and the group aligns again.
  //
  // Covers: R5 (skew at the stated tolerance and just beyond, marker gaps of
  // the late PHYs at unrelated phases, blk_ready holding early PHYs); a group
  // that never aligns beyond the tolerance.
  task automatic run_phy_skew();
    int delay [PHYS];
    int since;

    watchdog_cycles = 18000;
    power_on();
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    delay[0] = 0;
    delay[1] = GROUP_STORE_SKEW_CYCLES;
    delay[2] = PHY_SKEW_TOLERANCE_CYCLES - 7;
    delay[3] = PHY_SKEW_TOLERANCE_CYCLES;
    $display("inter-PHY skew: PHY 3 late by %0d cycles (%.1f ns)", delay[3], delay[3] * period_ns);
    start_traffic(TEST_AM_PERIOD, TEST_OH_PERIOD, PATTERN_LINE, 1'b1, delay);
    wait_group(0, 9000, "inter-PHY skew at the tolerance");
    clear_counters();
    expect_traffic(2500, "inter-PHY skew at the tolerance");
    expect_all_aligned("inter-PHY skew at the tolerance");
    expect_quiet_counters("inter-PHY skew at the tolerance");

    // Beyond by one matcher turn cycle, then a realignment from empty
    // stores. A delay at pma_* that is not a whole number of turn cycles
    // moves a member's blocks to other turns, and its skew at blk_* can then
    // be up to three cycles less, so one cycle beyond at pma_* can still be
    // within the tolerance at blk_*. The group stays off until the lane
    // stores that blk_ready filled at the tolerance have drained.
    u_score.allow_restart = 1'b1;
    tx_pause[3] = LANES_PER_MATCHER;
    core_cycles(20);
    bus_write(ADDR_GRP_CTRL, 32'h0);
    core_cycles(400);
    bus_write(ADDR_GRP_CTRL, 32'h1);
    expect_silence(3 * overhead_period_cycles(), "inter-PHY skew one turn cycle beyond the tolerance");
    bus_expect(ADDR_GRP_STATUS, 32'h0FF, 32'h1FF, "inter-PHY skew beyond the tolerance: GRP_STATUS");

    // Back at the tolerance
    since = cycle;
    for (int phy = 0; phy < PHYS - 1; phy++) begin
      tx_pause[phy] = LANES_PER_MATCHER;
    end
    wait_group(since, 4000, "inter-PHY skew back at the tolerance");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "inter-PHY skew back at the tolerance");
  endtask

  // ==========================================================================
  // Run 5: lane maps, lock losses, relock, duplicate lane numbers
  // ==========================================================================
  // Four lane maps at zero skew, among them the R1 worst case, with their
  // latency. Then every PHY loses lock at once: a lane loses block lock with
  // blocks in flight (PHY 0), two lanes exchange numbers one after the other
  // (PHY 2), and on PHY 1 and PHY 3 a lane loses block lock before lanes
  // claim one number (two neighbours on PHY 1, three lanes on PHY 3). The
  // group returns once every PHY has realigned.
  //
  // Covers: R1 (worst lane map latency at the partition's own
  // LANES_PER_MATCHER); R6; T1 (flush with the lane's last blocks in flight);
  // T2 (logical lane 1 lost next to pair 0); T3 (relock under another lane's
  // number, that lane four rows late, OVERFLOW stays 0, and no loss of
  // alignment from the flushed stores afterwards, one of which holds the
  // marker that lost the number); T7 (duplicate numbers
  // raise the map error and hold the PHY out of alignment until all but one
  // lane relock); group restart when members return. Last, maps and lane
  // timing in which each PHY's binding lane meets a block of its own write
  // port, so that a grant out of read order delays a pair (TIMING_MAP).
  // Then lane 19's last block before each marker against a block of its
  // write port that already counts the next period (PERIOD_MAP).
  task automatic run_lane_map();
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      worst [LANES];
    int      used [LANES];
    int      next_free;
    int      since;
    int      latency;
    int      errors;
    int      losses;
    int      exchange_losses;
    int      overflow;
    int      late;

    watchdog_cycles = 48000;
    power_on();
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);

    // R1: logical lane 0 on the last lane of matcher 0, and the other lanes
    // of its write port (4, 8, 12, 16) on first lanes, which in turn 0 leave
    // their matchers three cycles before it
    for (int lane = 0; lane < LANES; lane++) begin
      worst[lane] = -1;
      used[lane]  = 0;
    end
    worst[LANES_PER_MATCHER - 1] = 0;
    used[0]                      = 1;
    for (int port_lane = 1; port_lane < LANES / 4; port_lane++) begin
      worst[(port_lane - 1) * LANES_PER_MATCHER] = 4 * port_lane;
      used[4 * port_lane]                        = 1;
    end
    next_free = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (worst[lane] < 0) begin
        while (used[next_free] != 0) begin
          next_free++;
        end
        worst[lane]     = next_free;
        used[next_free] = 1;
      end
    end

    // PHY 0 takes a scattered map, with low logical lanes on high physical
    // lanes. PHY 2 takes a stride of nine. PHY 3 is the identity except for
    // logical lanes 1, 8 and 0 on physical lanes 0, 1 and 8, so that two
    // blocks of write port 0 meet in lane group 0 while a lower lane of that
    // port, in another group, holds the port.
    for (int lane = 0; lane < LANES; lane++) begin
      tx_lane_map[0][lane] = SCATTERED_MAP[lane];
      tx_lane_map[1][lane] = worst[lane];
      tx_lane_map[2][lane] = (9 * lane + 1) % LANES;
      tx_lane_map[3][lane] = lane;
    end
    tx_lane_map[3][0] = 1;
    tx_lane_map[3][1] = 8;
    tx_lane_map[3][8] = 0;
    start_plain_traffic(PATTERN_LINE);
    wait_group(0, 8000, "permuted lane maps");
    core_cycles(600);
    u_score.time_pairs(1'b1);
    fork
      measure_window(4, 700, phy_rate, group_rate, from_ns, to_ns);
      begin
        expect_all_aligned("permuted lane maps");
        for (int lane = 0; lane < LANES; lane++) begin
          bus_expect(phy_address(1, REG_LANE_MAP + lane), 32'h100 | worst[lane], 32'h11F, "R1 lane map");
          bus_expect(phy_address(0, REG_LANE_MAP + lane), 32'h100 | SCATTERED_MAP[lane], 32'h11F, "scattered lane map");
          bus_expect(phy_address(3, REG_LANE_MAP + lane), 32'h100 | tx_lane_map[3][lane], 32'h11F, "PHY 3 lane map");
        end
      end
    join
    u_score.time_pairs(1'b0);
    expect_that(u_score.pairs_timed > 1000, $sformatf("permuted lane maps: only %0d pairs timed", u_score.pairs_timed));
    latency = u_score.latency_max - TOP_DEPTH_CYCLES;
    $display("FIGURE map_phy_latency_cycles %0d", latency);
    $display("FIGURE map_end_to_end_latency_cycles %0d", u_score.latency_max);
    expect_that(latency <= PHY_LATENCY_LIMIT,
                $sformatf("partition latency %0d over %0d with permuted maps", latency, PHY_LATENCY_LIMIT));
    expect_that(phy_rate >= PHY_GBPS_LIMIT, $sformatf("permuted maps: phy_gbps %.3f below %.3f", phy_rate, PHY_GBPS_LIMIT));

    // Lock losses on every PHY at once
    u_score.allow_restart = 1'b1;
    clear_counters();
    since = cycle;
    fork
      begin
        lose_block_lock(0, LANES_PER_MATCHER - 1, "T1 on PHY 0 lane 3");
        wait_phy_aligned(0, 1'b1, 9000, "T1: PHY 0 realigned");
      end
      begin
        lose_block_lock(1, 1, "T1 on PHY 1 lane 1");
        duplicate_numbers(1, 14, 15, -1);
      end
      relock_exchange(2, exchange_losses);
      begin
        lose_block_lock(3, 0, "T2 on PHY 3 lane 0");
        duplicate_numbers(3, 2, 7, 12);
      end
    join
    wait_group(since, 6000, "after the lock losses");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "after the lock losses");
    errors = 0;
    read_counter(ADDR_GRP_ERRORS, errors);
    expect_that(errors > 0, "no group restart counted when members left alignment");
    for (int phy = 0; phy < PHYS; phy++) begin
      losses   = 0;
      overflow = 0;
      read_counter(phy_address(phy, REG_ALIGN_LOSS), losses);
      read_counter(phy_address(phy, REG_OVERFLOW), overflow);
      if (phy == 2) begin
        losses += exchange_losses;
      end
      expect_that(losses > 0, $sformatf("PHY %0d counted no loss of alignment", phy));

      // A map error may overrun a staging register, which counts as an overflow
      if (phy != 1 && phy != 3) begin
        expect_that(overflow == 0, $sformatf("PHY %0d counted %0d overflows after a lock loss", phy, overflow));
      end
    end

    // Maps in which read order decides when a pair leaves. A lane made late
    // by whole cycles takes a later phase of the valid pattern, and its skew
    // takes back the bytes that the shifted pattern sends first.
    stop_traffic();
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        late                     = TIMING_LATE[phy][lane];
        tx_lane_map[phy][lane]   = TIMING_MAP[phy][lane];
        tx_lane_phase[phy][lane] = late > 0 ? LINE_PERIOD - late : 0;
        tx_lane_skew[phy][lane]  = 8 * (LINE_VALID - ((LINE_PERIOD - late) * LINE_VALID) / LINE_PERIOD) -
                                   TIMING_LEAD[phy][lane];
      end
    end
    since = cycle;
    start_plain_traffic(PATTERN_LINE);
    wait_group(since, 9000, "read-order maps");
    u_score.allow_restart = 1'b0;
    core_cycles(300);

    // Three marker periods, so that a marker falls between the early and the
    // late lane in every phase of the round count
    u_score.time_pairs(1'b1);
    expect_traffic(3 * marker_period_cycles() + 100, "read-order maps");
    u_score.time_pairs(1'b0);
    expect_that(u_score.pairs_timed > marker_period_cycles(),
                $sformatf("read-order maps: only %0d pairs timed", u_score.pairs_timed));
    expect_all_aligned("read-order maps");

    // Round order across a marker on physical lane 19, the same on every
    // PHY, so that a pair held back on any one of them delays its word
    stop_traffic();
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tx_lane_map[phy][lane]   = PERIOD_MAP[lane];
        tx_lane_phase[phy][lane] = 0;
        tx_lane_skew[phy][lane]  = lane == PERIOD_EARLY_LANE ? -2 * BLOCK_BITS : 0;
      end
    end
    since = cycle;
    start_plain_traffic(PATTERN_LINE);
    wait_group(since, 9000, "round order across markers");
    u_score.allow_restart = 1'b0;
    clear_counters();
    core_cycles(300);

    // Three marker periods hold a marker at the end of round period 0 or 1
    u_score.time_pairs(1'b1);
    expect_traffic(3 * marker_period_cycles() + 100, "round order across markers");
    u_score.time_pairs(1'b0);
    expect_that(u_score.pairs_timed > marker_period_cycles(),
                $sformatf("round order across markers: only %0d pairs timed", u_score.pairs_timed));
    expect_quiet_counters("round order across markers");
  endtask

  // T3 on one PHY. Lane B takes lane A's number at a marker while A still
  // holds it, and A, four rows late, gives it up four rows later and takes
  // B's old number. Four mismatched markers lose a number, and the search
  // needs two more markers, so B relocks at marker m + 6 and A at m + 8.
  // Lane C is down from before marker m until A changes lanes, and B runs
  // half a block late.
  task automatic relock_exchange(input int phy, output int losses);
    int          lane_a;
    int          lane_b;
    int          lane_c;
    int          number_a;
    int          number_b;
    int          row;
    int          late_cycles;
    int          overflow;
    bit          aligned;
    logic [31:0] status;

    lane_a      = 11;
    lane_b      = 1;
    lane_c      = 15;
    number_a    = tx_lane_map[phy][lane_a];
    number_b    = tx_lane_map[phy][lane_b];
    late_cycles = 4 * (LINE_PERIOD * BLOCK_BITS / (8 * LINE_VALID)) + 20;

    // Lane C drops out, so the PHY leaves alignment and delivers none of the
    // exchanged blocks. A meanwhile falls four rows behind on its own block
    // boundary.
    tx_lane_down[phy][lane_c] = 1'b1;
    core_cycles(LOSS_OF_SIGNAL_CYCLES + 40);
    tx_lane_hold[phy][lane_a] = 4 * BLOCK_BITS / 8;

    // B falls half a block behind, off the other lanes' block grid, so that
    // its markers meet no other lane at their write port. Its fourth
    // mismatched marker then reaches the lane store before the flush, and
    // only the store's flush removes it.
    tx_lane_hold[phy][lane_b] = BLOCK_BITS / 16;
    core_cycles(100);

    // B carries A's lane from just after marker m
    row = markers_seen(phy);
    wait_marker(phy, row);
    tx_lane_map[phy][lane_b] = number_a;

    // A carries B's old lane from just after its own marker m + 2
    wait_marker(phy, row + 2);
    core_cycles(late_cycles);
    tx_lane_map[phy][lane_a] = number_b;

    // C returns only now and locks after B has lost its number, so B's
    // lane store is flushed while the PHY waits on its marker. No loss of
    // alignment may follow from marker m + 5 on, as the PHY stays out of
    // alignment until A relocks.
    tx_lane_down[phy][lane_c] = 1'b0;
    wait_marker(phy, row + 5);
    core_cycles(100);
    losses = 0;
    read_counter(phy_address(phy, REG_ALIGN_LOSS), losses);

    // Aligned again within two marker periods of A's relock
    aligned = 1'b0;
    while (!aligned && !(marker_cycle[phy][row + 10] >= 0 && cycle > marker_cycle[phy][row + 10] + late_cycles)) begin
      bus_read(phy_address(phy, REG_PHY_STATUS), status);
      aligned = status[0];
    end
    expect_that(aligned, $sformatf("T3: PHY %0d not aligned two marker periods after the last relock", phy));
    bus_expect(phy_address(phy, REG_LANE_MAP + lane_b), 32'h100 | number_a, 32'h11F, "T3: lane B");
    bus_expect(phy_address(phy, REG_LANE_MAP + lane_a), 32'h100 | number_b, 32'h11F, "T3: lane A");
    overflow = 0;
    read_counter(phy_address(phy, REG_OVERFLOW), overflow);
    expect_that(overflow == 0, $sformatf("T3: PHY %0d counted %0d overflows", phy, overflow));

    // The flushed lane stores of A and B held markers, and none of them may
    // surface once the PHY has realigned
    core_cycles(2 * marker_period_cycles());
    bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h1, 32'h3, "T3: PHY_STATUS two marker periods after realigning");
    bus_expect(phy_address(phy, REG_ALIGN_LOSS), 32'h0, 32'hFFFF, "T3: ALIGN_LOSS from marker m + 5 on");
  endtask

  // T7 on one PHY: lanes take the owner's number and then their own numbers
  // back. With second at -1 only the owner and the first lane claim it.
  task automatic duplicate_numbers(int phy, int owner, int first, int second);
    int          shared;
    int          claimants [$];
    int          original [$];
    logic [31:0] locked;

    shared    = tx_lane_map[phy][owner];
    claimants = '{owner, first};
    if (second >= 0) begin
      claimants.push_back(second);
    end
    locked = 0;
    foreach (claimants[index]) begin
      locked |= 32'h1 << claimants[index];
      original.push_back(tx_lane_map[phy][claimants[index]]);
    end

    fork
      lane_outage(phy, first, shared, 300);
      if (second >= 0) begin
        lane_outage(phy, second, shared, 300);
      end
    join
    wait_register(phy_address(phy, REG_AM_LOCK), locked, locked, 9000, "T7: lanes on the shared number locked");
    bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h2, 32'h3, "T7: map error with lanes on one number");
    foreach (claimants[index]) begin
      bus_expect(phy_address(phy, REG_LANE_MAP + claimants[index]), 32'h100 | shared, 32'h11F,
                 "T7: lane on the shared number");
    end
    core_cycles(300);
    bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h2, 32'h3, "T7: PHY_STATUS while lanes share a number");
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'h100 | (1 << phy), "T7: GRP_STATUS while lanes share a number");

    fork
      lane_outage(phy, first, original[1], 300);
      if (second >= 0) begin
        lane_outage(phy, second, original[2], 300);
      end
    join
    wait_register(phy_address(phy, REG_PHY_STATUS), 32'h3, 32'h1, 9000, "T7: realigned once the numbers are distinct");
  endtask

  // ==========================================================================
  // Run 6: core reset alone
  // ==========================================================================
  // Covers: R4 (core reset after an MBIST start must not replay it; an access
  // during the core reset gets ERROR at once and is not held; accesses in
  // the settle window after the reset get ERROR or the reset value; core
  // reset at its minimum length in each fabric cycle of a crossing; the
  // first access after the end is served normally); core reset in
  // mid-traffic, silent from the gated regions' reset edge; R2 (reset with
  // every PHY down, and just after they went down with their lane gates
  // closed).
  task automatic run_core_reset();
    logic [31:0] data;
    bit          error;
    int          length;
    int          window;
    int          since;

    watchdog_cycles = 30000;
    power_on();

    // MBIST start as the last command, then a core reset: no replay
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_register(ADDR_BIST_STATUS, 32'h3, 32'h2, MBIST_MAX_CYCLES, "MBIST before a core reset");
    core_reset(CORE_RESET_MIN_CYCLES);
    to_core_reset_end();
    expect_served(ADDR_BIST_STATUS, 32'h0, GROUP_WAIT_STATES, "first access after a core reset");
    for (int poll = 0; poll < 20; poll++) begin
      bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFF, "BIST_STATUS after a core reset (MBIST replayed)");
    end

    // An access during a long core reset gets ERROR without waiting for its end
    fork
      core_reset(200);
      begin
        fabric_cycles(20);
        expect_served(ADDR_BUS_STATUS, 32'h1, FABRIC_WAIT_STATES, "BUS_STATUS during a core reset");
        expect_served(ADDR_ID, ID_VALUE, FABRIC_WAIT_STATES, "ID during a core reset");
        bus_access(1'b0, ADDR_OH_PERIOD, 32'h0, 3'd2, data, error);
        expect_that(error && u_ahb.two_cycle_error, "a core-side read during a core reset got no two-cycle ERROR");
        expect_wait_states(ERROR_WAIT_STATES, 0, "ERROR during a core reset");
        bus_access(1'b1, ADDR_OH_PERIOD, OH_PERIOD_MAX, 3'd2, data, error);
        expect_that(error && u_ahb.two_cycle_error, "a core-side write during a core reset got no two-cycle ERROR");
        expect_that(core_rst_n == 1'b0, "the core reset ended before its accesses were answered");
      end
    join
    to_core_reset_end();
    expect_served(ADDR_OH_PERIOD, OH_PERIOD_RESET, GROUP_WAIT_STATES, "first access after a long core reset");

    // Accesses inside the settle window: ERROR or the reset value, never the
    // value from before the reset
    window = int'(real'(CORE_RESET_SETTLE_CYCLES) * period_ns / fabric_period_ns) + CORE_RESET_SETTLE_FABRIC;
    for (int start = 0; start <= window; start++) begin
      bus_write(ADDR_OH_PERIOD, OH_PERIOD_MAX);
      core_reset(CORE_RESET_MIN_CYCLES);
      fabric_cycles(start);
      bus_access(1'b0, ADDR_OH_PERIOD, 32'h0, 3'd2, data, error);
      expect_that(error || data == OH_PERIOD_RESET,
                  $sformatf("access %0d fabric cycles after a core reset read 0x%08h", start, data));
      wait_register(ADDR_BUS_STATUS, 32'h1, 32'h0, 200, "core reset settled");
      expect_served(ADDR_OH_PERIOD, OH_PERIOD_RESET, GROUP_WAIT_STATES, "after the settle window");
    end

    // Length of a core-side read in fabric cycles
    bus_write(ADDR_OH_PERIOD, OH_PERIOD_MAX);
    bus_read(ADDR_OH_PERIOD, data);
    length = u_ahb.wait_cycles;
    $display("core-side read: %0d fabric cycles in the data phase", length);

    // Core reset at its minimum length in each fabric cycle of a crossing,
    // then the first access after its end
    for (int offset = 0; offset <= length + 1; offset++) begin
      bus_write(ADDR_OH_PERIOD, OH_PERIOD_MAX);
      fork
        bus_access(1'b0, ADDR_OH_PERIOD, 32'h0, 3'd2, data, error);
        begin
          wait (u_ahb.in_data_phase);
          fabric_cycles(offset);
          core_reset(CORE_RESET_MIN_CYCLES);
          to_core_reset_end();
          expect_served(ADDR_OH_PERIOD, OH_PERIOD_RESET, GROUP_WAIT_STATES,
                        $sformatf("first access after a core reset at crossing cycle %0d", offset));
        end
      join
      expect_that(error || data == OH_PERIOD_MAX || data == OH_PERIOD_RESET,
                  $sformatf("crossing with a core reset at fabric cycle %0d read 0x%08h", offset, data));
      bus_expect(ADDR_GRP_CTRL, 32'h1, 32'hFFFF_FFFF, "GRP_CTRL after a core reset");
    end

    // Core reset in mid-traffic: the group goes silent, then realigns once
    // the registers are written again
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    start_plain_traffic(PATTERN_LINE);
    wait_group(0, 8000, "before a core reset in traffic");
    expect_traffic(500, "before a core reset in traffic");
    u_score.allow_restart = 1'b1;
    core_cycles(random_below(300));
    since = cycle;
    fork
      begin
        core_reset(CORE_RESET_MIN_CYCLES);
        to_core_reset_end();
        expect_served(phy_address(1, REG_AM_PERIOD), AM_PERIOD_RESET, PARTITION_WAIT_STATES,
                      "first access after a core reset in traffic");
      end
      expect_reset_silence(300, "during and after a core reset");
    join
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    wait_group(since, 9000, "after a core reset in traffic");
    u_score.allow_restart = 1'b0;
    expect_traffic(800, "after a core reset in traffic");

    // Core reset just after every PHY went down, while the lanes still hold
    // block lock with their gates closed: the lock state is cleared too
    u_score.allow_restart = 1'b1;
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy] = 1'b1;
    end
    core_cycles(4 + random_below(20));
    core_reset(CORE_RESET_MIN_CYCLES);
    to_core_reset_end();
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_BLOCK_LOCK), 32'h0, 32'hFFFFF, "BLOCK_LOCK after a core reset with every PHY down");
      bus_expect(phy_address(phy, REG_AM_LOCK), 32'h0, 32'hFFFFF, "AM_LOCK after a core reset with every PHY down");
    end
  endtask

  // ==========================================================================
  // Run 7: fabric reset alone
  // ==========================================================================
  // Covers: R4 (fabric reset at its minimum length in each fabric cycle of a
  // crossing: no replayed or stale command, no stale response, no hang; the
  // first access after the end is served normally, and one a cycle earlier is
  // not taken); a fabric reset leaves the core configuration and traffic
  // alone; accesses during a fabric reset are not taken and ahb_hreadyout
  // stays high. The stream has its overhead blocks at an odd position
  // (logical lane 15 of a row, OH_PERIOD even), with the end-to-end latency
  // at zero skew there. The run ends with overhead blocks of different
  // parities in the members and an odd OH_PERIOD.
  task automatic run_fabric_reset();
    logic [31:0] data;
    bit          error;
    int          length;
    int          bip_count;
    logic [15:0] target [3];
    logic [31:0] value  [3];
    bit          write  [3];
    logic [15:0] am_address;

    watchdog_cycles = 26000;
    power_on();
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    overhead_offset = '{default: 34 * LANES + 15};
    start_plain_traffic(PATTERN_LINE);
    overhead_offset = '{default: -1};
    wait_group(0, 8000, "before fabric resets");
    clear_counters();

    // One BIP error on PHY 1 lane 3, left unread until the end
    bus_read(phy_address(1, REG_BIP_ERRORS + 3), data);
    tx_corrupt[1][3] = 1;

    bus_read(phy_address(0, REG_AM_PERIOD), data);
    length = u_ahb.wait_cycles;
    $display("core-side read: %0d fabric cycles in the data phase", length);

    // Crossing accesses: a read, and writes of the values already held
    am_address = phy_address(0, REG_AM_PERIOD);
    target = '{ADDR_OH_PERIOD, am_address, ADDR_GRP_CTRL};
    value  = '{TEST_OH_PERIOD, TEST_AM_PERIOD, 32'h1};
    write  = '{1'b0, 1'b1, 1'b1};
    for (int offset = 0; offset <= length + 1; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bus_write(ADDR_SCRATCH, 32'hA5A5_0000 | offset);
        fork
          bus_access(write[kind], target[kind], value[kind], 3'd2, data, error);
          begin
            wait (u_ahb.in_data_phase);
            fabric_cycles(offset);
            fabric_reset(FABRIC_RESET_MIN_CYCLES);
            to_fabric_reset_end();
          end
        join

        // First cycle after the end: a read must return its own register
        expect_served(ADDR_GRP_STATUS, 32'h1FF, GROUP_WAIT_STATES,
                      $sformatf("first access after a fabric reset at crossing cycle %0d", offset));
        bus_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a fabric reset");
        bus_expect(ADDR_OH_PERIOD, TEST_OH_PERIOD, 32'hFFFF_FFFF, "OH_PERIOD after a fabric reset");
        bus_expect(phy_address(0, REG_AM_PERIOD), TEST_AM_PERIOD, 32'hFFFF_FFFF, "AM_PERIOD after a fabric reset");
        bus_expect(ADDR_GRP_CTRL, 32'h1, 32'hFFFF_FFFF, "GRP_CTRL after a fabric reset");
      end
    end

    // An address phase one edge before the end is not taken
    target = '{ADDR_SCRATCH, ADDR_ID, ADDR_OH_PERIOD};
    value  = '{32'h1234_5678, 32'h0, OH_PERIOD_MAX};
    write  = '{1'b1, 1'b0, 1'b1};
    for (int kind = 0; kind < 3; kind++) begin
      fabric_reset(FABRIC_RESET_MIN_CYCLES);
      fabric_cycles(FABRIC_RESET_FIRST_EDGE - 3);
      bus_access(write[kind], target[kind], value[kind], 3'd2, data, error);
      expect_that(!error && u_ahb.wait_cycles == 1 && (write[kind] || data == 32'h0),
                  $sformatf("access to 0x%04h before the end of a fabric reset: %0d data cycles, ERROR %0d, read 0x%08h",
                            target[kind], u_ahb.wait_cycles, error, data));
      bus_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH written before the end of a fabric reset");
      bus_expect(ADDR_OH_PERIOD, TEST_OH_PERIOD, 32'hFFFF_FFFF, "OH_PERIOD written before the end of a fabric reset");
    end

    // Accesses during a long fabric reset are not taken, ahb_hreadyout high
    fork
      begin
        fabric_reset(60);
        to_fabric_reset_end();
      end
      begin
        fabric_cycles(4);
        u_ahb.abort_on_reset = 1'b0;
        bus_access(1'b1, ADDR_SCRATCH, 32'h1234_5678, 3'd2, data, error);
        bus_access(1'b1, ADDR_OH_PERIOD, OH_PERIOD_MAX, 3'd2, data, error);
        bus_access(1'b1, ADDR_BIST_CTRL, 32'h1, 3'd2, data, error);
        u_ahb.abort_on_reset = 1'b1;
        expect_that(u_ahb.sample.ahb_hreadyout === 1'b1, "ahb_hreadyout low during a fabric reset");
        expect_that(fabric_rst_n == 1'b0, "the fabric reset ended before its accesses");
      end
    join
    expect_served(ADDR_SCRATCH, 32'h0, FABRIC_WAIT_STATES, "SCRATCH written during a fabric reset");
    bus_expect(ADDR_OH_PERIOD, TEST_OH_PERIOD, 32'hFFFF_FFFF, "OH_PERIOD written during a fabric reset");
    bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFF, "MBIST started by a write during a fabric reset");

    // Traffic never stopped, and nothing was replayed
    expect_traffic(400, "after fabric resets");
    bip_count = 0;
    read_counter(phy_address(1, REG_BIP_ERRORS + 3), bip_count);
    expect_that(bip_count == 1, $sformatf("PHY 1 lane 3 BIP_ERRORS %0d after fabric resets, expected 1", bip_count));
    expect_that(tx_corrupted[1] == 1, "the line error was not sent");
    expect_quiet_counters("after fabric resets");
    expect_that(u_score.restarts == 0, "group restarted during fabric resets");
    overhead_latency(4, 1'b1, "odd_overhead", "overhead blocks at an odd stream position");
    mixed_overhead_parities();
  endtask

  // Latency with the overhead blocks where the stream has them, over a
  // window that holds a marker row. Every block is held to the end-to-end
  // limit only where the members' words hold pairs of one stream position.
  task automatic overhead_latency(int periods, bit per_block, string figure, string what);
    real     phy_rate;
    real     group_rate;
    realtime from_ns;
    realtime to_ns;
    int      phy_latency;
    int      top_latency;
    measure_window(periods, 100, phy_rate, group_rate, from_ns, to_ns);
    phy_latency = u_score.latency_max - TOP_DEPTH_CYCLES;
    top_latency = u_score.latency_max - PHY_DEPTH_CYCLES;
    $display("FIGURE %s_phy_latency_cycles %0d", figure, phy_latency);
    $display("FIGURE %s_top_latency_cycles %0d", figure, top_latency);
    $display("FIGURE %s_end_to_end_latency_cycles %0d", figure, u_score.latency_max);
    $display("FIGURE %s_block_latency_cycles %0d", figure, u_score.block_latency_max);
    expect_that(u_score.latency_words > 500, $sformatf("%s: only %0d words measured", what, u_score.latency_words));
    expect_that(!per_block || u_score.block_latency_max <= PHY_LATENCY_LIMIT + TOP_LATENCY_LIMIT,
                $sformatf("%s: block %0d of PHY %0d reaches grp_* at cycle %0d, %0d cycles after its last bit, over %0d through both levels",
                          what, u_score.block_latency_index, u_score.block_latency_phy, u_score.block_latency_cycle,
                          u_score.block_latency_max, PHY_LATENCY_LIMIT + TOP_LATENCY_LIMIT));
    expect_that(phy_latency <= PHY_LATENCY_LIMIT,
                $sformatf("%s: phy_latency_cycles %0d over %0d", what, phy_latency, PHY_LATENCY_LIMIT));
    expect_that(top_latency <= TOP_LATENCY_LIMIT,
                $sformatf("%s: top_latency_cycles %0d over %0d", what, top_latency, TOP_LATENCY_LIMIT));
    expect_that(phy_rate >= PHY_GBPS_LIMIT, $sformatf("%s: phy_gbps %.3f below %.3f", what, phy_rate, PHY_GBPS_LIMIT));
  endtask

  // Overhead blocks of PHYs 0 and 2 at an odd position, of PHYs 1 and 3 at
  // the even one before it, so the members stay at zero skew, and OH_PERIOD
  // odd, so the parities swap from one period to the next. The first word after the alignment
  // holds every member's overhead block. In each later period PHY p's block
  // is block 2p or 2p + 1 by its own parity, and its word lies as many words
  // after the first as its pair lies pairs after the aligned one, so the
  // members share one word in every other period and two neighbouring words
  // in the rest.
  task automatic mixed_overhead_parities();
    string what;
    int    position;
    int    expected;
    int    seen;
    int    periods;
    int    split;
    int    first_period [PHYS];
    int    no_delay [PHYS];
    bit    same_pair;

    what     = "overhead blocks of mixed parities";
    no_delay = '{default: 0};
    stop_traffic();
    configure_design(TEST_AM_PERIOD, ODD_OH_PERIOD);
    overhead_offset = '{34 * LANES + 15, 34 * LANES + 14, 34 * LANES + 15, 34 * LANES + 14};
    start_traffic(TEST_AM_PERIOD, ODD_OH_PERIOD, PATTERN_LINE, 1'b1, no_delay);
    overhead_offset = '{default: -1};
    wait_group(0, 9000, what);
    u_score.allow_restart = 1'b0;

    // The window opens once the blocks held during the alignment have left.
    // An alignment in a period in which the overhead blocks lie in different
    // pairs puts the members one pair apart for good, which is a skew at
    // blk_* (up to a row and a marker row where a row or a marker row falls
    // between the pairs), so only the figures of section 9 are held there.
    same_pair = 1'b1;
    for (int phy = 1; phy < PHYS; phy++) begin
      same_pair &= u_score.overhead_first[phy] / 2 == u_score.overhead_first[0] / 2;
    end
    core_cycles(300);
    overhead_latency(10, same_pair, "mixed_overhead", what);
    $display("%s: aligned on blocks %0d %0d %0d %0d, %s", what, u_score.overhead_first[0], u_score.overhead_first[1],
             u_score.overhead_first[2], u_score.overhead_first[3], same_pair ? "one pair" : "members a pair apart");
    expect_that(u_score.restarts == 0, $sformatf("%s: group restarted", what));

    // Overhead blocks of the alignment
    for (int phy = 0; phy < PHYS; phy++) begin
      first_period[phy] = (u_score.overhead_first[phy] - oh_offset[phy]) / oh_period;
      expect_that(u_score.overhead_first[phy] >= 0 &&
                  u_score.overhead_word[phy][first_period[phy] % OVERHEAD_RING] == u_score.sync_word &&
                  u_score.overhead_place[phy][first_period[phy] % OVERHEAD_RING] ==
                  2 * phy + u_score.overhead_first[phy] % 2,
                  $sformatf("%s: PHY %0d's overhead block %0d not in its place in the first word", what, phy,
                            u_score.overhead_first[phy]));
    end

    // Later periods, word by word
    periods = 0;
    split   = 0;
    for (int period = 1; period < OVERHEAD_RING; period++) begin
      seen = 0;
      for (int phy = 0; phy < PHYS; phy++) begin
        if (u_score.overhead_word[phy][(first_period[phy] + period) % OVERHEAD_RING] >= 0) begin
          seen++;
        end
      end
      if (seen < PHYS) begin
        break;
      end
      periods++;
      for (int phy = 0; phy < PHYS; phy++) begin
        position = u_score.overhead_first[phy] + period * oh_period;
        expected = u_score.sync_word + position / 2 - u_score.overhead_first[phy] / 2;
        expect_that(u_score.overhead_word[phy][(first_period[phy] + period) % OVERHEAD_RING] == expected,
                    $sformatf("%s: PHY %0d's overhead block %0d in word %0d, expected %0d", what, phy, position,
                              u_score.overhead_word[phy][(first_period[phy] + period) % OVERHEAD_RING],
                              expected));
        expect_that(u_score.overhead_place[phy][(first_period[phy] + period) % OVERHEAD_RING] ==
                    2 * phy + position % 2,
                    $sformatf("%s: PHY %0d's overhead block %0d as block %0d of its word, expected %0d", what, phy,
                              position, u_score.overhead_place[phy][(first_period[phy] + period) % OVERHEAD_RING],
                              2 * phy + position % 2));
      end
      if (u_score.overhead_word[0][(first_period[0] + period) % OVERHEAD_RING] !=
          u_score.overhead_word[1][(first_period[1] + period) % OVERHEAD_RING]) begin
        split++;
      end
    end
    $display("%s: %0d periods after the alignment, members in two words in %0d", what, periods, split);
    expect_that(periods >= 3, $sformatf("%s: only %0d overhead periods delivered", what, periods));
    expect_that(split > 0 && split < periods, $sformatf("%s: members split in %0d of %0d periods", what, split, periods));
  endtask

  // ==========================================================================
  // Run 8: both resets
  // ==========================================================================
  // Covers: R4 (both resets together from a random start, at and above their
  // minimum lengths, released in random order; the first access after the
  // later end is served normally); R2 (resets and a configuration write with
  // every PHY down, wake afterwards); reset values of the registers.
  task automatic run_both_resets();
    int since;

    watchdog_cycles = 18000;
    power_on();
    expect_reset_values("after power-on");

    for (int round = 0; round < 3; round++) begin
      bus_write(ADDR_SCRATCH, 32'hFACE_0000 | round);
      bus_write(ADDR_OH_PERIOD, OH_PERIOD_MIN + 1 + round);
      fork
        begin
          core_cycles(random_below(40));
          core_reset(CORE_RESET_MIN_CYCLES + random_below(3) * random_below(12));
          to_core_reset_end();
        end
        begin
          fabric_cycles(random_below(15));
          fabric_reset(FABRIC_RESET_MIN_CYCLES + random_below(3) * random_below(6));
          to_fabric_reset_end();
        end
      join
      expect_served(ADDR_OH_PERIOD, OH_PERIOD_RESET, GROUP_WAIT_STATES,
                    $sformatf("first access after both resets, round %0d", round));
      expect_reset_values($sformatf("after both resets, round %0d", round));
    end

    // Configuration with every PHY down, then wake and traffic
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    start_plain_traffic(PATTERN_LINE);
    wait_group(0, 8000, "after both resets in idle");
    expect_traffic(600, "after both resets in idle");

    // Both resets in mid-traffic
    u_score.allow_restart = 1'b1;
    since = cycle;
    fork
      begin
        core_reset(CORE_RESET_MIN_CYCLES + random_below(10));
        to_core_reset_end();
      end
      begin
        fabric_reset(FABRIC_RESET_MIN_CYCLES + random_below(5));
        to_fabric_reset_end();
      end
      expect_reset_silence(20, "during both resets");
    join
    expect_served(ADDR_OH_PERIOD, OH_PERIOD_RESET, GROUP_WAIT_STATES, "first access after both resets in traffic");
    expect_reset_values("after both resets in traffic");
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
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

  // Headers in one window of the block lock's invalid-header count
  localparam int BLOCK_LOCK_WINDOW_HEADERS = 1024;

  // ==========================================================================
  // Run 9: bus accesses
  // ==========================================================================
  // Covers: every register's reset value, write mask and access type; wait
  // states of each kind of access; writes outside a field's legal range,
  // reserved bits included, are ignored whole; reserved addresses; the
  // word-size rule and two-cycle ERROR responses; idle transfers; a counter
  // read while it counts (no event lost); configuration writes during
  // traffic, group disable and enable, and an AM_PERIOD change that restarts
  // marker lock; 64 invalid headers on every lane keep block lock, and every
  // BIP counter holds exactly the missed markers and clears on read.
  task automatic run_bus();
    logic [31:0] data;
    bit          error;
    logic [15:0] fabric_side [7];
    logic [15:0] reserved [12];
    logic [15:0] field_address [18];
    logic [31:0] field_value [18];
    logic [31:0] field_read [18];
    logic [15:0] am_address;
    logic [15:0] ctrl_address;
    int          total;
    int          since;
    bit          counting;
    int          bip_sent [PHYS][LANES];
    int          missed;
    int          error_rows [PHYS][LANES][$];
    int          earlier;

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

    // Wait states: fabric side and unmapped addresses, core group registers,
    // partition registers, ERROR
    fabric_side = '{ADDR_ID, ADDR_SCRATCH, ADDR_BUS_STATUS, 16'h000C, 16'h0118, 16'h0200, 16'h2000};
    for (int index = 0; index < 7; index++) begin
      bus_read(fabric_side[index], data);
      expect_wait_states(FABRIC_WAIT_STATES, 0, $sformatf("read of 0x%04h", fabric_side[index]));
    end
    bus_write(ADDR_SCRATCH, 32'h0);
    expect_wait_states(FABRIC_WAIT_STATES, 0, "write of SCRATCH");
    for (logic [15:0] address = ADDR_GRP_CTRL; address <= ADDR_BIST_STATUS; address += 4) begin
      bus_read(address, data);
      expect_wait_states(GROUP_WAIT_STATES, LATE_WAIT_STATES, $sformatf("read of 0x%04h", address));
    end
    bus_write(ADDR_GRP_CTRL, 32'h1);
    expect_wait_states(GROUP_WAIT_STATES, LATE_WAIT_STATES, "write of GRP_CTRL");
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_read(phy_address(phy, REG_LANE_MAP + 3 * phy), data);
      expect_wait_states(PARTITION_WAIT_STATES, LATE_WAIT_STATES, $sformatf("read of a PHY %0d register", phy));
      bus_write(phy_address(phy, REG_PHY_CTRL), 32'h1);
      expect_wait_states(PARTITION_WAIT_STATES, LATE_WAIT_STATES, $sformatf("write of a PHY %0d register", phy));
    end
    bus_access(1'b0, ADDR_SCRATCH, 32'h0, 3'd1, data, error);
    expect_that(error && u_ahb.two_cycle_error, "halfword read without a two-cycle ERROR");
    expect_wait_states(ERROR_WAIT_STATES, 0, "ERROR on a halfword read");

    // Write masks and read-only registers
    bus_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    bus_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH ones");
    bus_write(ADDR_SCRATCH, 32'h5A3C_96E1);
    bus_expect(ADDR_SCRATCH, 32'h5A3C_96E1, 32'hFFFF_FFFF, "SCRATCH pattern");
    bus_write(ADDR_ID, 32'h0);
    bus_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    bus_write(ADDR_BUS_STATUS, 32'hFFFF_FFFF);
    bus_expect(ADDR_BUS_STATUS, 32'h0, 32'hFFFF_FFFF, "BUS_STATUS after a write");
    bus_write(ADDR_GRP_STATUS, 32'hFFFF_FFFF);
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'hFFFF_FFFF, "GRP_STATUS after a write");
    bus_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a write");
    bus_expect(ADDR_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_PHY_STATUS), 32'hFFFF_FFFF);
      bus_write(phy_address(phy, REG_BLOCK_LOCK), 32'hFFFF_FFFF);
      bus_write(phy_address(phy, REG_LANE_MAP + 5), 32'hFFFF_FFFF);
      bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h0, 32'hFFFF_FFFF, "PHY_STATUS after a write");
      bus_expect(phy_address(phy, REG_BLOCK_LOCK), 32'h0, 32'hFFFF_FFFF, "BLOCK_LOCK after a write");
      bus_expect(phy_address(phy, REG_LANE_MAP + 5), 32'h0, 32'hFFFF_FFFF, "LANE_MAP after a write");
    end

    // Legal ranges: each write in turn, and the value read after it.
    // Addresses go through variables, as the simulator drops function
    // results inside an assignment pattern.
    am_address    = phy_address(0, REG_AM_PERIOD);
    ctrl_address  = phy_address(0, REG_PHY_CTRL);
    field_address = '{ADDR_OH_PERIOD, ADDR_OH_PERIOD, ADDR_OH_PERIOD, ADDR_OH_PERIOD, ADDR_OH_PERIOD, ADDR_OH_PERIOD,
                      ADDR_GRP_CTRL, ADDR_GRP_CTRL, ADDR_GRP_CTRL, ADDR_GRP_CTRL,
                      am_address, am_address, am_address, am_address, am_address, am_address,
                      ctrl_address, ctrl_address};
    field_value   = '{32'hFFFF_8040, OH_PERIOD_MIN - 1, OH_PERIOD_MIN, OH_PERIOD_MAX, OH_PERIOD_MAX + 1, 32'd64,
                      32'hFFFF_FFFE, 32'h2, 32'h0, 32'h1,
                      32'hABCD_0040, AM_PERIOD_MIN - 1, AM_PERIOD_MIN, AM_PERIOD_MAX + 1, AM_PERIOD_MAX, 32'h0001_0040,
                      32'hFFFF_FFFE, 32'h0};
    field_read    = '{OH_PERIOD_RESET, OH_PERIOD_RESET, OH_PERIOD_MIN, OH_PERIOD_MAX, OH_PERIOD_MAX, OH_PERIOD_MAX,
                      32'h1, 32'h1, 32'h0, 32'h1,
                      AM_PERIOD_RESET, AM_PERIOD_RESET, AM_PERIOD_MIN, AM_PERIOD_MIN, AM_PERIOD_MAX, AM_PERIOD_MAX,
                      32'h1, 32'h0};
    for (int index = 0; index < 18; index++) begin
      bus_write(field_address[index], field_value[index]);
      bus_expect(field_address[index], field_read[index], 32'hFFFF_FFFF,
                 $sformatf("write of 0x%08h", field_value[index]));
    end
    for (int phy = 1; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_AM_PERIOD), 32'hABCD_0000 | (AM_PERIOD_MIN + phy));
      bus_expect(phy_address(phy, REG_AM_PERIOD), AM_PERIOD_RESET, 32'hFFFF_FFFF, "AM_PERIOD with reserved bits");
      bus_write(phy_address(phy, REG_AM_PERIOD), AM_PERIOD_MIN + phy);
      bus_expect(phy_address(phy, REG_AM_PERIOD), AM_PERIOD_MIN + phy, 32'hFFFF_FFFF, "AM_PERIOD field");
      bus_write(phy_address(phy, REG_PHY_CTRL), 32'hFFFF_FFFE);
      bus_expect(phy_address(phy, REG_PHY_CTRL), 32'h1, 32'hFFFF_FFFF, "PHY_CTRL with reserved bits");
    end

    // BIST_CTRL with reserved bits set starts nothing
    bus_write(ADDR_BIST_CTRL, 32'hFFFF_FFFF);
    core_cycles(20);
    bus_expect(ADDR_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a BIST_CTRL write with reserved bits");

    // Legal values back, whatever the ignored writes did
    wait_register(ADDR_BIST_STATUS, 32'h1, 32'h0, MBIST_MAX_CYCLES, "MBIST idle");
    bus_write(ADDR_GRP_CTRL, 32'h1);
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_write(phy_address(phy, REG_PHY_CTRL), 32'h1);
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
      bus_access(1'b1, ADDR_OH_PERIOD + 16'(offset), OH_PERIOD_MIN + 5, 3'd2, data, error);
      expect_that(error, $sformatf("unaligned core-side write at offset %0d without ERROR", offset));
      bus_access(1'b0, ADDR_ID + 16'(offset), 32'h0, 3'd2, data, error);
      expect_that(error, $sformatf("unaligned read at offset %0d without ERROR", offset));
    end
    bus_access(1'b1, ADDR_OH_PERIOD, OH_PERIOD_MIN + 5, 3'd1, data, error);
    expect_that(error, "halfword core-side write without ERROR");
    bus_expect(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH after refused writes");
    bus_expect(ADDR_OH_PERIOD, OH_PERIOD_MAX, 32'hFFFF_FFFF, "OH_PERIOD after refused writes");

    // Idle transfers with the slave selected change nothing
    u_ahb.idle_transfer(ADDR_SCRATCH, 1'b1);
    bus_expect(ADDR_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH after an idle transfer");

    // Counter read while it counts: every line error reaches the sum
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    start_plain_traffic(PATTERN_LINE);
    wait_group(0, 8000, "bus run traffic");
    clear_counters();
    total = 0;
    read_counter(phy_address(0, REG_BIP_ERRORS + 5), total);
    total    = 0;
    counting = 1'b1;
    fork
      begin
        // One line error in each of three marker periods. Errors more than
        // a marker period apart never share one.
        for (int period = 0; period < 3; period++) begin
          tx_corrupt[0][5] = 1;
          core_cycles(marker_period_cycles() + 100);
          error_rows[0][5].push_back(tx_corrupted_last[0] / LANES);
        end
        core_cycles(200);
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
    bus_write(ADDR_OH_PERIOD, TEST_OH_PERIOD);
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
    wait_group(since, 4000, "group enabled again");
    expect_traffic(500, "group enabled again");

    // A new AM_PERIOD on PHY 2 drops its marker lock; the old one relocks it
    since = cycle;
    bus_write(phy_address(2, REG_AM_PERIOD), 2 * TEST_AM_PERIOD);
    wait_phy_aligned(2, 1'b0, 4000, "PHY 2 with another AM_PERIOD");
    bus_write(phy_address(2, REG_AM_PERIOD), TEST_AM_PERIOD);
    wait_group(since, 9000, "AM_PERIOD restored");
    u_score.allow_restart = 1'b0;
    expect_traffic(400, "AM_PERIOD restored");

    // 64 invalid headers on every lane stay below the loss of block lock.
    // Line errors that a lane carried less than one window before count
    // towards the 64, because a window can hold them and the new ones too.
    clear_counters();
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        earlier = 0;
        foreach (error_rows[phy][lane][index]) begin
          if (generated[phy] / LANES - error_rows[phy][lane][index] <= BLOCK_LOCK_WINDOW_HEADERS) begin
            earlier++;
          end
        end
        bip_sent[phy][lane]   = tx_bip_mismatch[phy][lane];
        tx_corrupt[phy][lane] = BLOCK_LOCK_LOSS_HEADERS - 1 - earlier;
      end
    end
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (tx_corrupt[phy][lane] > 0) begin
          core_cycles(1);
        end
      end
    end
    expect_traffic(marker_period_cycles() + 100, "64 invalid headers on every lane");
    for (int phy = 0; phy < PHYS; phy++) begin
      bus_expect(phy_address(phy, REG_BLOCK_LOCK), 32'hFFFFF, 32'hFFFFF, "BLOCK_LOCK after 64 invalid headers");
    end
    expect_all_aligned("64 invalid headers on every lane");
    expect_quiet_counters("64 invalid headers on every lane");

    // Every BIP counter holds the markers whose BIP3 missed, and a second
    // read returns 0. The PHYs go down first, as the reads need no traffic.
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy] = 1'b1;
    end
    total = 0;
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        missed = tx_bip_mismatch[phy][tx_lane_map[phy][lane]] - bip_sent[phy][tx_lane_map[phy][lane]];
        total += missed;
        bus_expect(phy_address(phy, REG_BIP_ERRORS + lane), missed, 32'hFFFF,
                   $sformatf("BIP_ERRORS of PHY %0d lane %0d after 64 invalid headers", phy, lane));
        bus_expect(phy_address(phy, REG_BIP_ERRORS + lane), 32'h0, 32'hFFFF,
                   $sformatf("BIP_ERRORS of PHY %0d lane %0d read twice", phy, lane));
      end
    end
    $display("64 invalid headers on every lane: %0d BIP errors over %0d lanes", total, PHYS * LANES);
  endtask

  // ==========================================================================
  // Run 10: power states
  // ==========================================================================
  // Covers: idle with every PHY down; R2 (configuration write in idle, a PHY
  // waking from idle); partial load (one PHY up, the group stays silent);
  // invalid sync headers delivered as invalid (review case); R3 (a PHY taken
  // down with blocks in flight: no duplicate, group restart); a member that
  // loses alignment and returns; a lane whose pma_valid stops for 40 block
  // times leaves alignment and never yields a mixed row (review case). Prints
  // the idle and partial-load power windows.
  task automatic run_power();
    int      since;
    int      errors;
    int      losses;
    int      no_delay [PHYS];
    realtime start_ns;

    // Four wakes at line rate from an arbitrary bit position, each through
    // block lock with its slips, marker lock and two overhead periods, take
    // 4,500 to 6,000 cycles apiece, and the two power windows 6,400 more
    watchdog_cycles = 36000;
    power_on();

    // Idle: every PHY down, the configuration written meanwhile
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_down[phy]  = 1'b1;
      no_delay[phy] = 0;
    end
    start_traffic(TEST_AM_PERIOD, TEST_OH_PERIOD, PATTERN_LINE, 1'b0, no_delay);
    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    expect_silence(POWER_SETTLE_CYCLES, "idle");

    // Idle window, with no bus access
    start_ns = $realtime;
    expect_silence(POWER_WINDOW_CYCLES, "idle");
    $display("FIGURE idle_start_ns %.3f", start_ns);
    $display("FIGURE idle_end_ns %.3f", $realtime);
    bus_expect(ADDR_GRP_STATUS, 32'h0, 32'h1FF, "idle: GRP_STATUS");
    bus_expect(phy_address(0, REG_BLOCK_LOCK), 32'h0, 32'hFFFFF, "idle: BLOCK_LOCK");

    // Partial load: PHY 0 wakes alone
    tx_down[0] = 1'b0;
    u_score.expect_silent = 1'b1;
    since = cycle;
    wait_register(ADDR_GRP_STATUS, 32'h1FF, 32'h011, 7000, "PHY 0 alone aligned and locked");
    $display("PHY 0 alone: aligned and locked %0d cycles after its wake", cycle - since);
    core_cycles(POWER_SETTLE_CYCLES);

    // Partial-load window, with no bus access
    start_ns = $realtime;
    core_cycles(POWER_WINDOW_CYCLES);
    $display("FIGURE partial_start_ns %.3f", start_ns);
    $display("FIGURE partial_end_ns %.3f", $realtime);
    bus_expect(ADDR_GRP_STATUS, 32'h011, 32'h1FF, "partial load: GRP_STATUS");
    bus_expect(phy_address(0, REG_PHY_STATUS), 32'h1, 32'h3, "partial load: PHY 0 status");
    bus_expect(phy_address(1, REG_PHY_STATUS), 32'h0, 32'h3, "partial load: PHY 1 status");
    u_score.expect_silent = 1'b0;

    // The others wake, the group aligns; two invalid headers pass through
    for (int phy = 1; phy < PHYS; phy++) begin
      tx_down[phy] = 1'b0;
    end
    since = cycle;
    wait_group(0, 7000, "wake from idle");
    $display("wake from idle: group aligned %0d cycles after the wake", cycle - since);
    tx_corrupt[1][4]  = 1;
    tx_corrupt[3][17] = 1;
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
    wait_phy_aligned(2, 1'b0, 100, "PHY 2 down");
    since   = cycle;
    tx_down[2] = 1'b0;
    wait_group(since, 7000, "PHY 2 back");
    $display("PHY 2 back: group aligned %0d cycles after its return", cycle - since);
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
    $display("lane 9 of PHY 1 back: group aligned %0d cycles after its stop", cycle - since);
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
  // traffic until the PHYs and the group realign; no PHY realigns while its
  // own controller runs. The traffic puts the five lanes of each write port
  // on one group of five physical lanes, and the run ends with bursty valid
  // and a pause of every lane on that map.
  task automatic run_mbist();
    int since;
    int start;

    watchdog_cycles = 27000;
    power_on();

    start = cycle;
    bus_write(ADDR_BIST_CTRL, 32'h1);
    bus_expect(ADDR_BIST_STATUS, 32'h1, 32'h3, "MBIST busy after its start");
    wait_register(ADDR_BIST_STATUS, 32'hFF, 32'h02, MBIST_MAX_CYCLES, "MBIST in idle");
    $display("FIGURE mbist_cycles %0d", cycle - start);

    configure_design(TEST_AM_PERIOD, TEST_OH_PERIOD);
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tx_lane_map[phy][lane] = 4 * (lane % 5) + lane / 5;
      end
    end
    start_plain_traffic(PATTERN_LINE);
    wait_group(0, 8000, "before MBIST in traffic");
    expect_traffic(400, "before MBIST in traffic");

    u_score.allow_restart = 1'b1;
    since = cycle;
    bus_write(ADDR_BIST_CTRL, 32'h1);
    start = cycle;
    core_cycles(40);
    expect_silence(300, "MBIST in traffic");

    // No PHY realigns while its own controller runs
    while (cycle < start + MBIST_CONTROLLER_CYCLES - 200) begin
      for (int phy = 0; phy < PHYS; phy++) begin
        bus_expect(phy_address(phy, REG_PHY_STATUS), 32'h0, 32'h1, $sformatf("PHY %0d during MBIST", phy));
      end
    end
    wait_register(ADDR_BIST_STATUS, 32'hFF, 32'h02, MBIST_MAX_CYCLES, "MBIST in traffic");
    wait_group(since, 9000, "after MBIST in traffic");
    u_score.allow_restart = 1'b0;
    expect_traffic(600, "after MBIST in traffic");
    port_lane_groups();
  endtask

  // Write ports on single lane groups: six periods of bursty valid on every
  // lane in one phase, then every lane held low for 128 cycles and sent at
  // pma_valid always high until it has caught up with the line rate
  task automatic port_lane_groups();
    string what;
    int    catch_up;
    int    restarts_before;

    what = "write ports on single lane groups, bursty valid";
    clear_counters();
    restarts_before = u_score.restarts;
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy] = PATTERN_BURST;
    end
    core_cycles(6 * LINE_PERIOD);
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pattern[phy] = PATTERN_LINE;
    end
    expect_quiet_counters(what);
    expect_no_restart(what, restarts_before);

    // The pause starts after a low cycle of the line pattern, so the lanes
    // are low for exactly 128 cycles
    what = "write ports on single lane groups, every lane paused 128 cycles";
    if (!u_score.synced || cycle - u_score.last_word_cycle > 100) begin
      u_score.allow_restart = 1'b1;
      wait_group(u_score.sync_cycle, 6000, {what, ", aligned before the pause"});
      u_score.allow_restart = 1'b0;
    end
    clear_counters();
    restarts_before = u_score.restarts;
    catch_up = (LOSS_OF_SIGNAL_CYCLES * LINE_VALID + LINE_PERIOD - LINE_VALID - 1) / (LINE_PERIOD - LINE_VALID);
    do begin
      @(posedge core_clk);
      #0.1;
    end while (transmit_valid !== '0);
    for (int phy = 0; phy < PHYS; phy++) begin
      tx_pause[phy]    = LOSS_OF_SIGNAL_CYCLES - 1;
      tx_catch_up[phy] = catch_up;
    end
    core_cycles(LOSS_OF_SIGNAL_CYCLES + catch_up + 600);
    expect_quiet_counters(what);
    expect_no_restart(what, restarts_before);
    expect_all_aligned(what);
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
  always @(core_cb) begin
    if (playback && reset_acted && core_cb.grp_valid === 1'b1) begin
      if (vector_first < 0) begin
        for (int index = 0; index < vector_count && vector_first < 0; index++) begin
          if ({core_cb.grp_type, core_cb.grp_data} === vector_words[index]) begin
            vector_first = index;
          end
        end
        if (vector_first < 0) begin
          vector_first = VECTOR_WORDS;
        end
        vector_seen = vector_first;
      end
      if (vector_seen >= vector_count || {core_cb.grp_type, core_cb.grp_data} !== vector_words[vector_seen]) begin
        vector_wrong++;
        if (vector_wrong <= 4) begin
          $display("BENCH FAIL: cycle %0d: group word %0d differs from the reference model", cycle, vector_seen);
          $display("  got      %h", {core_cb.grp_type, core_cb.grp_data});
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
          @(core_cb);
          {model_pma_valid, model_pma_data} <= vector_stimulus[line];
        end
        @(core_cb);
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
          @(core_cb);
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
    bus_busy        = 1'b0;
    vector_seen     = 0;
    vector_wrong    = 0;
    vector_first    = -1;
    vector_count    = 0;
    am_period       = TEST_AM_PERIOD;
    am_phase        = 8;
    oh_period       = TEST_OH_PERIOD;
    oh_offset       = '{default: 0};
    overhead_offset = '{default: -1};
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

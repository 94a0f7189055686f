// ----------------------------------------------------------------------------
// grp_core_tb.sv  Unit testbench of the group datapath
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module grp_core_tb;

  // ==========================================================================
  // Sizes and figures
  // ==========================================================================

  localparam int MEMBERS          = 4;
  localparam int BLK_INFLIGHT     = 6;
  localparam int PIPE_DEPTH       = BLK_INFLIGHT + 1;
  localparam int OH_PERIOD        = 1001;
  localparam int OH_OFFSET        = 37;
  localparam int ROW_PAIRS        = 10;
  localparam int FIRST_ROW_CYCLE  = 40;
  localparam int LANE_SLACK_PAIRS = 200;
  localparam int PRESENT_STORE    = 1 << 17;
  localparam int TOP_LATENCY      = 5;
  localparam int TOP_LATENCY_MAX  = 8;
  localparam int START_WINDOW     = 224;

  // Inter-PHY skew tolerance in cycles between the cycles in which the first
  // and the last member present an overhead block, at line rate with rows
  // every 13.6 cycles. Every store starts at a whole pair, so the figure is
  // the same for either parity of the early and the late overhead block.
  localparam int SKEW_TOLERANCE = 157;

  // A slip must restart the group within one overhead period at line rate,
  // plus the pipeline from the read side to the restart
  localparam int SLIP_LIMIT = (OH_PERIOD * 68 + 99) / 100 + PIPE_DEPTH + 6;
  localparam int OCCURRENCES = 64;

  // ==========================================================================
  // Clock, reset and the group clock gate
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  logic         grp_enable;
  logic [14:0]  oh_period;
  logic [511:0] blk_data;
  logic [15:0]  blk_type;
  logic [3:0]   blk_valid;
  logic [3:0]   phy_aligned;
  logic [3:0]   blk_ready;
  logic [527:0] grp_data;
  logic [15:0]  grp_type;
  logic         grp_valid;
  logic [3:0]   oh_lock;
  logic         group_aligned;
  logic         restart;
  logic         busy;
  logic         bist_en;
  logic [511:0] bist_rdata;

  logic gate_enable = 1'b1;
  logic gate_on     = 1'b1;
  logic gate_closed = 1'b0;
  logic gate_latch;
  logic gclk;

  // gate_closed stands for an enable that closes with a word still held
  always_ff @(posedge clk) begin
    gate_enable <= (rst || busy || (|phy_aligned) || (|blk_valid)) && !gate_closed;
    gate_on     <= gate_enable;
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  rx_grp_core dut (
    .clk           (gclk),
    .rst           (rst),
    .test_en       (1'b0),
    .gate_on       (gate_on),
    .grp_enable    (grp_enable),
    .oh_period     (oh_period),
    .blk_data      (blk_data),
    .blk_type      (blk_type),
    .blk_valid     (blk_valid),
    .phy_aligned   (phy_aligned),
    .blk_ready     (blk_ready),
    .grp_data      (grp_data),
    .grp_type      (grp_type),
    .grp_valid     (grp_valid),
    .oh_lock       (oh_lock),
    .group_aligned (group_aligned),
    .restart       (restart),
    .busy          (busy),
    .bist_en       (bist_en),
    .bist_wen      (1'b0),
    .bist_waddr    (7'd0),
    .bist_wdata    (64'd0),
    .bist_ren      (1'b0),
    .bist_raddr    (7'd0),
    .bist_rdata    (bist_rdata)
  );

  // ==========================================================================
  // Test controls
  // ==========================================================================

  string test;
  int    run_cycles;
  int    skew          [MEMBERS];
  int    base          [MEMBERS];
  int    am_phase      [MEMBERS];
  bit    ignore_ready  [MEMBERS];
  int    up_from       [MEMBERS];
  int    down_from     [MEMBERS];
  int    down_until    [MEMBERS];
  int    slip_at       [MEMBERS];
  int    slip_blocks   [MEMBERS];
  int    pause_from    [MEMBERS];
  int    pause_until   [MEMBERS];
  int    damage_first  [MEMBERS][2];
  int    damage_count  [MEMBERS][2];
  int    damage_kind   [MEMBERS][2];
  int    am_rows;

  // Expected outcome
  int    expect_restarts_min;
  int    expect_restarts_max;
  bit    expect_words;
  bit    expect_ready_high;
  bit    expect_ready_low;
  bit    expect_idle;
  bit    expect_latency;
  int    backlog_limit;

  // ==========================================================================
  // Block content
  // ==========================================================================

  function automatic bit is_overhead(int k);
    return k >= OH_OFFSET && ((k - OH_OFFSET) % OH_PERIOD) == 0;
  endfunction

  // damage kinds: 1 wrong type byte, 2 invalid header, 3 data header
  function automatic int damage_of(int p, int k);
    int occurrence;
    if (!is_overhead(k)) begin
      return 0;
    end
    occurrence = (k - OH_OFFSET) / OH_PERIOD;
    for (int w = 0; w < 2; w++) begin
      if (occurrence >= damage_first[p][w] && occurrence < damage_first[p][w] + damage_count[p][w]) begin
        return damage_kind[p][w];
      end
    end
    return 0;
  endfunction

  // Blocks next to an overhead block are data, so a slipped member shows data
  // where its partners show overhead.
  function automatic logic [1:0] source_type(int p, int k);
    int distance;
    distance = (k - OH_OFFSET) % OH_PERIOD;
    if (is_overhead(k) && damage_of(p, k) == 2) begin
      return 2'b11;
    end
    if (is_overhead(k) && damage_of(p, k) == 3) begin
      return 2'b00;
    end
    if (is_overhead(k)) begin
      return 2'b01;
    end
    if (k >= OH_OFFSET && (distance <= 3 || distance >= OH_PERIOD - 3)) begin
      return 2'b00;
    end
    if (k % 101 == 50) begin
      return 2'b11;
    end
    if (k % 7 == 3) begin
      return 2'b01;
    end
    return 2'b00;
  endfunction

  function automatic logic [63:0] payload_of(int p, int k);
    logic [7:0]  first;
    logic [3:0]  nibble;
    logic [25:0] check;
    check  = 26'(k * 40503) ^ 26'(p << 20) ^ 26'(k >> 3);
    nibble = 4'(k) ^ 4'(p);
    if (is_overhead(k)) begin
      first  = (damage_of(p, k) == 1) ? 8'h4C : 8'h4B;
      nibble = 4'h5;
    end else if (source_type(p, k) == 2'b01) begin
      first = 8'h1E;
    end else begin
      first = 8'(k * 37 + p);
    end
    return {2'(p), check, nibble, 24'(k), first};
  endfunction

  function automatic logic [1:0] expected_type(int p, int k);
    logic [1:0] kind;
    kind = source_type(p, k);
    if (is_overhead(k) && kind == 2'b01) begin
      return 2'b10;
    end
    return kind;
  endfunction

  function automatic logic [1:0] header_of(logic [1:0] kind);
    case (kind)
      2'b00:   return 2'b10;
      2'b11:   return 2'b00;
      default: return 2'b01;
    endcase
  endfunction

  // ==========================================================================
  // Partition models
  // ==========================================================================

  // Rows of 20 blocks reach a member's lane stores every 13.6 cycles (line
  // rate), one slot in am_rows is a marker row and carries none. The read
  // side sends a pair a cycle while blk_ready is high, and a pair leaves
  // PIPE_DEPTH cycles after the cycle whose blk_ready allowed it, so exactly
  // BLK_INFLIGHT pairs can follow a low cycle.
  int  cycle;
  int  slot          [MEMBERS];
  int  released      [MEMBERS];
  int  next_read     [MEMBERS];
  bit  up            [MEMBERS];
  int  resync_until  [MEMBERS];
  bit  slipped       [MEMBERS];
  int  shift_from    [MEMBERS];
  bit  pipe_valid    [MEMBERS][PIPE_DEPTH];
  int  pipe_pair     [MEMBERS][PIPE_DEPTH];
  int  present_cycle [MEMBERS][PRESENT_STORE];
  int  lane_overflows[MEMBERS];
  int  backlog_max   [MEMBERS];
  int  ready_low     [MEMBERS];
  int  overhead_cycle[MEMBERS][OCCURRENCES];

  // Stream index of block i of pair q. A slip drops slip_blocks blocks in
  // front of pair shift_from, so the pairs after it straddle the old ones.
  function automatic int block_index(int p, int q, int i);
    int shift;
    shift = (slipped[p] && q >= shift_from[p]) ? slip_blocks[p] : 0;
    return 2 * q + i + base[p] + shift;
  endfunction

  function automatic int stream_position(int p, int k);
    int position;
    position = k - base[p];
    if (slipped[p] && position >= 2 * shift_from[p] + slip_blocks[p]) begin
      position -= slip_blocks[p];
    end
    return position;
  endfunction

  task automatic step_member(int p);
    bit want_up;
    bit read_now;
    int pair;
    int k;

    // row release
    while (cycle >= FIRST_ROW_CYCLE + skew[p] + (slot[p] * 68) / 5) begin
      if (!(am_rows > 0 && ((slot[p] + am_phase[p]) % am_rows) == 0)) begin
        released[p] += ROW_PAIRS;
      end
      slot[p]++;
    end

    // alignment
    want_up = (cycle >= up_from[p]) && !(cycle >= down_from[p] && cycle < down_until[p])
              && (cycle >= resync_until[p]);
    if (want_up && released[p] - next_read[p] > LANE_SLACK_PAIRS) begin
      lane_overflows[p]++;
      resync_until[p] = cycle + 300;
      want_up = 1'b0;
    end
    if (!want_up) begin
      next_read[p] = released[p];
      for (int i = 0; i < PIPE_DEPTH; i++) begin
        pipe_valid[p][i] = 1'b0;
      end
    end
    up[p] = want_up;

    if (up[p] && group_aligned && released[p] - next_read[p] > backlog_max[p]) begin
      backlog_max[p] = released[p] - next_read[p];
    end

    // read side
    read_now = up[p] && (blk_ready[p] || ignore_ready[p]) && (next_read[p] < released[p])
               && !(cycle >= pause_from[p] && cycle < pause_until[p]);
    for (int i = PIPE_DEPTH - 1; i > 0; i--) begin
      pipe_valid[p][i] = pipe_valid[p][i-1];
      pipe_pair[p][i]  = pipe_pair[p][i-1];
    end
    pipe_valid[p][0] = read_now;
    pipe_pair[p][0]  = next_read[p];
    if (read_now) begin
      next_read[p]++;
      if (slip_at[p] >= 0 && cycle >= slip_at[p] && !slipped[p]) begin
        slipped[p]    = 1'b1;
        shift_from[p] = next_read[p];
      end
    end

    // outputs
    pair = pipe_pair[p][PIPE_DEPTH-1];
    phy_aligned[p] <= up[p];
    blk_valid[p]   <= pipe_valid[p][PIPE_DEPTH-1];
    for (int i = 0; i < 2; i++) begin
      k = block_index(p, pair, i);
      blk_data[128*p + 64*i +: 64] <= payload_of(p, k);
      blk_type[4*p + 2*i +: 2]     <= source_type(p, k);
      if (pipe_valid[p][PIPE_DEPTH-1] && is_overhead(k) && (k - OH_OFFSET) / OH_PERIOD < OCCURRENCES) begin
        overhead_cycle[p][(k - OH_OFFSET) / OH_PERIOD] = cycle;
      end
    end
    if (pipe_valid[p][PIPE_DEPTH-1]) begin
      present_cycle[p][pair % PRESENT_STORE] = cycle;
    end
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int errors;
  int words;
  int words_late;
  int restarts;
  bit session;
  int last_first [MEMBERS];
  int align_parity [MEMBERS];
  int session_overhead;
  int damaged_words;
  int latency_min;
  int latency_max;
  int misaligned_words;
  int slip_cycle;
  int slip_detect_cycles;
  int idle_cycles;
  int idle_accesses;
  int memory_writes;
  int memory_reads;
  int overflow_events;
  bit aligned_before;
  bit ever_aligned;
  int oh_lock_losses;
  logic [3:0] oh_lock_before;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_word();
    int first [MEMBERS];
    bit holds [MEMBERS];
    int latest;
    int k;
    int pair;
    int position;
    logic [65:0] block;
    logic [63:0] payload;
    logic [1:0]  kind;
    bit  aligned_members;

    words++;
    if (cycle > run_cycles * 3 / 4) begin
      words_late++;
    end

    // Between a slip and the restart that it causes the words are misaligned.
    if (slip_cycle >= 0 && slip_detect_cycles < 0) begin
      misaligned_words++;
      return;
    end

    latest = -1;
    for (int j = 0; j < 8; j++) begin
      int p;
      int i;
      p       = j / 2;
      i       = j % 2;
      block   = grp_data[66*j +: 66];
      payload = block[65:2];
      kind    = grp_type[2*j +: 2];
      k       = int'(payload[31:8]);
      if (int'(payload[63:62]) != p) begin
        fail($sformatf("block %0d carries member %0d", j, payload[63:62]));
      end
      if (payload != payload_of(p, k)) begin
        fail($sformatf("block %0d payload %h, expected %h for index %0d", j, payload, payload_of(p, k), k));
      end
      if (kind != expected_type(p, k)) begin
        fail($sformatf("block %0d index %0d type %b, expected %b", j, k, kind, expected_type(p, k)));
      end
      if (block[1:0] != header_of(kind)) begin
        fail($sformatf("block %0d header %b for type %b", j, block[1:0], kind));
      end
      if (damage_of(p, k) != 0) begin
        damaged_words++;
      end

      // pairs as delivered, overhead block at 2p or 2p+1 by its parity
      position = stream_position(p, k);
      pair     = position / 2;
      if (position % 2 != i) begin
        fail($sformatf("block %0d index %0d is at stream position %0d, pair split", j, k, position));
      end
      if (is_overhead(k) && j != 2 * p + position % 2) begin
        fail($sformatf("overhead block %0d of member %0d in block %0d", k, p, j));
      end
      if (i == 0) begin
        first[p] = k;
      end else if (k != first[p] + 1) begin
        fail($sformatf("member %0d blocks %0d and %0d in one word", p, first[p], k));
      end
      if (present_cycle[p][pair % PRESENT_STORE] > latest) begin
        latest = present_cycle[p][pair % PRESENT_STORE];
      end
    end

    // Every member's word lies the same number of pairs after the pair that
    // held its overhead block at the alignment, so the members' first blocks
    // differ by at most one. OH_PERIOD is odd, so the overhead blocks of two
    // members that aligned on different parities leave in one word only in
    // every other period. Members of one parity always leave them together.
    aligned_members = 1'b1;
    for (int p = 0; p < MEMBERS; p++) begin
      holds[p] = is_overhead(first[p]) || is_overhead(first[p] + 1);
      if (first[p] > first[0] + 1 || first[p] < first[0] - 1) begin
        aligned_members = 1'b0;
      end
    end
    if (!aligned_members) begin
      fail($sformatf("members at %0d %0d %0d %0d in one word", first[0], first[1], first[2], first[3]));
    end
    for (int p = 0; p < MEMBERS; p++) begin
      if (session && first[p] != last_first[p] + 2) begin
        fail($sformatf("member %0d word at %0d follows %0d", p, first[p], last_first[p]));
      end else if (!session && !holds[p]) begin
        fail($sformatf("member %0d started at %0d, not the pair of an overhead block", p, first[p]));
      end
      if (!session) begin
        align_parity[p] = stream_position(p, is_overhead(first[p]) ? first[p] : first[p] + 1) % 2;
      end
      last_first[p] = first[p];
    end
    for (int p = 1; p < MEMBERS; p++) begin
      for (int q = 0; q < p; q++) begin
        if (align_parity[p] == align_parity[q] && holds[p] != holds[q]) begin
          fail($sformatf("overhead blocks of members %0d and %0d apart, at %0d and %0d", q, p, first[q], first[p]));
        end
      end
    end
    if (!session && holds[0]) begin
      session_overhead = is_overhead(first[0]) ? first[0] : first[0] + 1;
    end
    session = 1'b1;

    // latency from the last member's part of the word
    if (cycle - 1 - latest < latency_min) begin
      latency_min = cycle - 1 - latest;
    end
    if (cycle - 1 - latest > latency_max) begin
      latency_max = cycle - 1 - latest;
    end
  endtask

  // ==========================================================================
  // Test setup
  // ==========================================================================

  task automatic configure();
    run_cycles          = 24000;
    am_rows             = 0;
    expect_restarts_min = 0;
    expect_restarts_max = 0;
    expect_words        = 1'b1;
    expect_ready_high   = 1'b0;
    expect_ready_low    = 1'b0;
    expect_idle         = 1'b0;
    expect_latency      = 1'b1;
    backlog_limit       = 2 * ROW_PAIRS;
    for (int p = 0; p < MEMBERS; p++) begin
      skew[p]         = 0;
      base[p]         = 0;
      am_phase[p]     = 0;
      ignore_ready[p] = 1'b0;
      up_from[p]      = 30 + 7 * p;
      down_from[p]    = -1;
      down_until[p]   = -1;
      slip_at[p]      = -1;
      slip_blocks[p]  = 2;
      pause_from[p]   = -1;
      pause_until[p]  = -1;
      for (int w = 0; w < 2; w++) begin
        damage_first[p][w] = -1;
        damage_count[p][w] = 0;
        damage_kind[p][w]  = 0;
      end
    end

    case (test)
      "zero_skew": begin
        expect_ready_high = 1'b1;
      end

      // members spread over the tolerance, worst pair halves
      "tolerance": begin
        skew[1]           = SKEW_TOLERANCE / 3;
        skew[2]           = 2 * SKEW_TOLERANCE / 3;
        skew[3]           = SKEW_TOLERANCE;
        base[0]           = 1;
        base[1]           = 1;
        base[2]           = 1;
        run_cycles        = 30000;
        expect_ready_high = 1'b1;
      end

      // one cycle more: the early members are held, nothing is lost
      "tolerance_edge": begin
        skew[3]          = SKEW_TOLERANCE + 1;
        base[0]          = 1;
        base[1]          = 1;
        base[2]          = 1;
        expect_ready_low = 1'b1;
        backlog_limit    = 3 * ROW_PAIRS;
      end

      // inside the start window the early partitions hold the excess
      "window": begin
        skew[3]          = START_WINDOW - 8;
        expect_ready_low = 1'b1;
        backlog_limit    = (START_WINDOW - 8 - SKEW_TOLERANCE) * 50 / 68 + 2 * ROW_PAIRS;
      end

      // beyond the start window: the group never delivers
      "beyond": begin
        skew[3]             = START_WINDOW + 44;
        expect_words        = 1'b0;
        expect_restarts_min = 3;
        expect_restarts_max = 100;
        backlog_limit       = LANE_SLACK_PAIRS;
      end

      // The late member drops its marker row one row ahead of its partners,
      // so for most of each marker period it lags by one more row and the
      // early members are held by one row in their lane stores.
      "marker_gap": begin
        skew[3]          = SKEW_TOLERANCE;
        base[0]          = 1;
        base[1]          = 1;
        base[2]          = 1;
        am_rows          = 37;
        am_phase[0]      = 1;
        am_phase[1]      = 1;
        am_phase[2]      = 1;
        expect_ready_low = 1'b1;
        backlog_limit    = 2 * ROW_PAIRS + 1;
        run_cycles       = 30000;
      end

      // The late member stalls while the others have rows waiting, so every
      // pair allowed before blk_ready falls arrives and the stores fill to the
      // last entry.
      "reserve": begin
        skew[3]          = SKEW_TOLERANCE;
        base[0]          = 1;
        base[1]          = 1;
        base[2]          = 1;
        pause_from[3]    = 9000;
        pause_until[3]   = 9200;
        pause_from[0]    = 8900;
        pause_until[0]   = 8990;
        expect_ready_low = 1'b1;
        backlog_limit    = 16 * ROW_PAIRS;
      end

      // Every member stops sending and the gate is closed with the last words
      // in the pipeline, which must leave once each when it opens again.
      "gate_hold": begin
        for (int p = 0; p < MEMBERS; p++) begin
          pause_from[p]  = 12000;
          pause_until[p] = 12040;
        end
        expect_latency = 1'b0;
        backlog_limit  = 4 * ROW_PAIRS;
      end

      // two misses and a damaged header keep lock, three misses lose it
      "oh_loss": begin
        damage_first[1][0]  = 8;
        damage_count[1][0]  = 2;
        damage_kind[1][0]   = 1;
        damage_first[1][1]  = 12;
        damage_count[1][1]  = 1;
        damage_kind[1][1]   = 2;
        damage_first[2][0]  = 16;
        damage_count[2][0]  = 3;
        damage_kind[2][0]   = 1;
        expect_restarts_min = 2;
        expect_restarts_max = 2;
        run_cycles          = 30000;
      end

      // a member drops out and returns
      "dropout": begin
        down_from[2]        = 9000;
        down_until[2]       = 9400;
        expect_restarts_min = 1;
        expect_restarts_max = 1;
      end

      // every member down: the group gate closes, then the group wakes
      "idle": begin
        for (int p = 0; p < MEMBERS; p++) begin
          down_from[p]  = 8000 + 11 * p;
          down_until[p] = 11000 + 5 * p;
        end
        expect_idle         = 1'b1;
        expect_restarts_min = 1;
        expect_restarts_max = 1;
      end

      // a member that ignores blk_ready overflows its store
      "overflow": begin
        skew[3]             = 300;
        ignore_ready[0]     = 1'b1;
        expect_words        = 1'b0;
        expect_restarts_min = 3;
        expect_restarts_max = 100;
        backlog_limit       = LANE_SLACK_PAIRS;
      end

      // a member loses one pair and stays aligned
      "slip": begin
        slip_at[2]          = 9000;
        expect_restarts_min = 1;
        expect_restarts_max = 1;
      end

      // a member loses one block, so its later pairs straddle the old ones
      "slip_block": begin
        slip_at[2]          = 9000;
        slip_blocks[2]      = 1;
        expect_restarts_min = 1;
        expect_restarts_max = 1;
      end

      // A damaged block at PHY 0's locked overhead position is one miss and
      // is delivered. Occurrence 8 is at an odd stream position, 9 at an even.
      "oh_data": begin
        damage_first[0][0] = 8;
        damage_count[0][0] = 1;
        damage_kind[0][0]  = 3;
      end

      "oh_invalid": begin
        damage_first[0][0] = 9;
        damage_count[0][0] = 1;
        damage_kind[0][0]  = 2;
      end

      "oh_payload": begin
        damage_first[0][0] = 8;
        damage_count[0][0] = 1;
        damage_kind[0][0]  = 1;
      end

      // three data headers in a row lose the lock of PHY 0 alone
      "oh_data3": begin
        damage_first[0][0]  = 8;
        damage_count[0][0]  = 3;
        damage_kind[0][0]   = 3;
        expect_restarts_min = 1;
        expect_restarts_max = 1;
        run_cycles          = 30000;
      end

      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "zero_skew";
    end
    configure();
    if ($value$plusargs("skew=%d", skew[3])) begin
      $display("skew of member 3 set to %0d", skew[3]);
    end
    if ($value$plusargs("phase=%d", am_phase[0])) begin
      am_phase[1] = am_phase[0];
      am_phase[2] = am_phase[0];
    end
    if ($value$plusargs("early_base=%d", base[0])) begin
      base[1] = base[0];
      base[2] = base[0];
    end
    if ($value$plusargs("late_base=%d", base[3])) begin
      $display("base of member 3 set to %0d", base[3]);
    end

    errors              = 0;
    words               = 0;
    words_late          = 0;
    restarts            = 0;
    session             = 1'b0;
    session_overhead    = -1;
    damaged_words       = 0;
    latency_min         = 1 << 30;
    latency_max         = -1;
    misaligned_words    = 0;
    slip_cycle          = -1;
    slip_detect_cycles  = -1;
    idle_cycles         = 0;
    idle_accesses       = 0;
    memory_writes       = 0;
    memory_reads        = 0;
    overflow_events     = 0;
    store_max           = 0;
    aligned_before      = 1'b0;
    ever_aligned        = 1'b0;
    oh_lock_losses      = 0;
    oh_lock_before      = '0;
    cycle               = 0;
    for (int p = 0; p < MEMBERS; p++) begin
      last_first[p]     = 0;
      shift_from[p]     = 0;
      misses_max[p]     = 0;
      for (int n = 0; n < OCCURRENCES; n++) begin
        overhead_cycle[p][n] = -1;
      end
      slot[p]           = 0;
      released[p]       = 0;
      next_read[p]      = 0;
      up[p]             = 1'b0;
      resync_until[p]   = 0;
      slipped[p]        = 1'b0;
      lane_overflows[p] = 0;
      backlog_max[p]    = 0;
      ready_low[p]      = 0;
      for (int i = 0; i < PIPE_DEPTH; i++) begin
        pipe_valid[p][i] = 1'b0;
        pipe_pair[p][i]  = 0;
      end
    end

    grp_enable  = 1'b1;
    oh_period   = 15'(OH_PERIOD);
    bist_en     = 1'b0;
    blk_data    = '0;
    blk_type    = '0;
    blk_valid   = '0;
    phy_aligned = '0;

    repeat (12) @(posedge clk);
    rst <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // outputs of the previous cycle
      if (grp_valid) begin
        check_word();
      end
      if (restart) begin
        restarts++;
        session = 1'b0;
        if (slip_cycle >= 0 && slip_detect_cycles < 0) begin
          slip_detect_cycles = cycle - slip_cycle;
        end
      end
      if (aligned_before && !group_aligned) begin
        session = 1'b0;
      end
      aligned_before = group_aligned;
      if (group_aligned) begin
        ever_aligned = 1'b1;
      end
      for (int p = 0; p < MEMBERS; p++) begin
        if (oh_lock_before[p] && !oh_lock[p]) begin
          oh_lock_losses++;
        end
        if (group_aligned && !blk_ready[p]) begin
          ready_low[p]++;
        end
      end
      oh_lock_before = oh_lock;
      if (!gate_enable && cycle > 100) begin
        idle_cycles++;
      end

      // dropped or slipped member
      for (int p = 0; p < MEMBERS; p++) begin
        if (slip_at[p] >= 0 && slipped[p] && slip_cycle < 0) begin
          slip_cycle = cycle;
        end
      end

      // partition models
      for (int p = 0; p < MEMBERS; p++) begin
        step_member(p);
      end

      // the group enable and MBIST stop the group without a restart count
      if (test == "gate_hold") begin
        gate_closed <= (cycle >= 12008 && cycle < 12020);
      end
      if (test == "oh_loss") begin
        oh_period <= (cycle >= 20000 && cycle < 20100) ? 15'(OH_PERIOD + 2) : 15'(OH_PERIOD);
      end
      if (test == "dropout") begin
        grp_enable <= !(cycle >= 15000 && cycle < 15100);
        bist_en    <= (cycle >= 19000 && cycle < 19060);
      end

      if (cycle >= run_cycles) begin
        finish_test();
      end
    end
  end

  // memory accesses, none while the group is idle
  int misses_max [MEMBERS];

  for (genvar p = 0; p < MEMBERS; p++) begin : g_access
    logic write_access;
    logic read_access;

    assign write_access = dut.g_member[p].u_deskew.u_memory_even.wen || dut.g_member[p].u_deskew.u_memory_odd.wen;
    assign read_access  = dut.g_member[p].u_deskew.u_memory_even.ren || dut.g_member[p].u_deskew.u_memory_odd.ren;

    always @(posedge gclk) begin
      if (!rst) begin
        if (int'(dut.g_member[p].u_oh_lock.misses) > misses_max[p]) begin
          misses_max[p] = int'(dut.g_member[p].u_oh_lock.misses);
        end
        if (write_access) begin
          memory_writes++;
        end
        if (read_access) begin
          memory_reads++;
        end
        if ((write_access || read_access) && dut.clear) begin
          idle_accesses++;
        end
      end
    end
  end

  // deepest store, to show that the reserve run reaches the last entry
  int store_max;

  always @(posedge gclk) begin
    if (!rst && int'(dut.g_member[0].u_deskew.count) > store_max) begin
      store_max = int'(dut.g_member[0].u_deskew.count);
    end
  end

  always @(posedge gclk) begin
    if (!rst && (|dut.overflow)) begin
      overflow_events++;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic finish_test();
    int expected_late;
    int overhead_skew;
    int occurrence;

    if (restarts < expect_restarts_min || restarts > expect_restarts_max) begin
      fail($sformatf("%0d restarts, expected %0d to %0d", restarts, expect_restarts_min, expect_restarts_max));
    end
    expected_late = (run_cycles / 4) * 50 / 68;
    if (am_rows > 0) begin
      expected_late = expected_late * (am_rows - 1) / am_rows;
    end
    if (expect_words && words_late < expected_late * 97 / 100) begin
      fail($sformatf("%0d words in the last quarter, expected about %0d", words_late, expected_late));
    end
    if (expect_words && !group_aligned) begin
      fail("group not aligned at the end");
    end
    if (!expect_words && (words != 0 || ever_aligned)) begin
      fail($sformatf("%0d words delivered beyond the skew tolerance", words));
    end
    if (expect_words && expect_latency && latency_max > TOP_LATENCY_MAX) begin
      fail($sformatf("top latency %0d cycles", latency_max));
    end
    if (expect_words && expect_latency && (latency_min != TOP_LATENCY || latency_max != TOP_LATENCY)) begin
      fail($sformatf("top latency %0d to %0d cycles, expected %0d", latency_min, latency_max, TOP_LATENCY));
    end
    for (int p = 0; p < MEMBERS; p++) begin
      if (expect_ready_high && ready_low[p] != 0) begin
        fail($sformatf("member %0d held for %0d cycles inside the skew tolerance", p, ready_low[p]));
      end
      if (backlog_max[p] > backlog_limit) begin
        fail($sformatf("member %0d lane stores held %0d pairs", p, backlog_max[p]));
      end
      if (lane_overflows[p] != 0) begin
        fail($sformatf("member %0d lane stores overflowed", p));
      end
    end
    if (expect_ready_low && ready_low[0] == 0) begin
      fail("early member never held beyond the skew tolerance");
    end
    if (idle_accesses != 0) begin
      fail($sformatf("%0d memory accesses while the group is idle", idle_accesses));
    end
    if (expect_idle && idle_cycles < 2000) begin
      fail($sformatf("group gate closed for %0d cycles only", idle_cycles));
    end
    if (test == "gate_hold" && (idle_cycles == 0 || idle_cycles > 12)) begin
      fail($sformatf("group gate closed for %0d cycles, expected 12", idle_cycles));
    end
    if (!expect_idle && test != "gate_hold" && idle_cycles != 0) begin
      fail($sformatf("group gate closed for %0d cycles", idle_cycles));
    end
    if (test == "oh_loss" && oh_lock_losses != 5) begin
      fail($sformatf("%0d overhead lock losses, expected 5", oh_lock_losses));
    end
    // a slip relocks every member
    if ((test == "slip" || test == "slip_block") && oh_lock_losses != 4) begin
      fail($sformatf("%0d overhead lock losses, expected 4", oh_lock_losses));
    end
    if ((test == "slip" || test == "slip_block") && (slip_detect_cycles < 0 || slip_detect_cycles > SLIP_LIMIT)) begin
      fail($sformatf("slip found after %0d cycles, limit %0d", slip_detect_cycles, SLIP_LIMIT));
    end

    // damaged overhead blocks
    if (test == "oh_data" || test == "oh_invalid" || test == "oh_payload") begin
      if (oh_lock_losses != 0) begin
        fail($sformatf("%0d overhead lock losses, expected 0", oh_lock_losses));
      end
      if (misses_max[0] != 1 || misses_max[1] != 0 || misses_max[2] != 0 || misses_max[3] != 0) begin
        fail($sformatf("most misses in a row %0d %0d %0d %0d, expected 1 0 0 0",
                       misses_max[0], misses_max[1], misses_max[2], misses_max[3]));
      end
      if (damaged_words != 1) begin
        fail($sformatf("%0d damaged overhead blocks delivered, expected 1", damaged_words));
      end
    end
    if (test == "oh_data3") begin
      if (oh_lock_losses != 1) begin
        fail($sformatf("%0d overhead lock losses, expected 1", oh_lock_losses));
      end
      if (damaged_words < 2 || damaged_words > 3) begin
        fail($sformatf("%0d damaged overhead blocks delivered, expected 2 or 3", damaged_words));
      end
    end
    if (test == "reserve" && store_max != 256) begin
      fail($sformatf("early store filled to %0d entries, expected 256", store_max));
    end
    if (test == "overflow" && overflow_events == 0) begin
      fail("no store overflow");
    end
    if (test != "overflow" && overflow_events != 0) begin
      fail($sformatf("%0d store overflows", overflow_events));
    end

    $display("test %s: %0d words, %0d restarts, latency %0d..%0d, ready low %0d %0d %0d %0d, backlog %0d %0d %0d %0d",
             test, words, restarts, latency_min, latency_max, ready_low[0], ready_low[1], ready_low[2],
             ready_low[3], backlog_max[0], backlog_max[1], backlog_max[2], backlog_max[3]);
    $display("memory writes %0d reads %0d, gate closed %0d cycles, misaligned words %0d, slip found after %0d, store max %0d",
             memory_writes, memory_reads, idle_cycles, misaligned_words, slip_detect_cycles, store_max);
    $display("most overhead misses in a row %0d %0d %0d %0d, overhead lock losses %0d, damaged overhead blocks delivered %0d",
             misses_max[0], misses_max[1], misses_max[2], misses_max[3], oh_lock_losses, damaged_words);

    // skew of the overhead blocks that the first group word held
    if (session_overhead >= 0 && (session_overhead - OH_OFFSET) / OH_PERIOD < OCCURRENCES) begin
      occurrence    = (session_overhead - OH_OFFSET) / OH_PERIOD;
      overhead_skew = 0;
      for (int p = 0; p < MEMBERS; p++) begin
        for (int q = 0; q < MEMBERS; q++) begin
          if (overhead_cycle[p][occurrence] - overhead_cycle[q][occurrence] > overhead_skew) begin
            overhead_skew = overhead_cycle[p][occurrence] - overhead_cycle[q][occurrence];
          end
        end
      end
      $display("FIGURE overhead_skew_cycles %0d (block %0d at cycles %0d %0d %0d %0d)", overhead_skew, session_overhead,
               overhead_cycle[0][occurrence], overhead_cycle[1][occurrence], overhead_cycle[2][occurrence],
               overhead_cycle[3][occurrence]);
    end
    if (expect_words && expect_latency) begin
      $display("FIGURE top_latency_cycles %0d", latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(941 * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

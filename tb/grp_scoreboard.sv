// ----------------------------------------------------------------------------
// grp_scoreboard.sv  Group output checker, throughput and latency
// ----------------------------------------------------------------------------

module grp_scoreboard
  import rx_group_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input int           cycle,
  input logic [527:0] grp_data,
  input logic [15:0]  grp_type,
  input logic         grp_valid
);

  // --------------------------------------------------------------------------
  // Controls and results
  // --------------------------------------------------------------------------

  bit  allow_restart;
  bit  expect_silent;
  int  silent_from;
  int  silent_until;
  string silent_what;
  bit  synced;
  bit  ever_synced;
  int  next_index  [PHYS];
  int  last_index  [PHYS];
  int  words;
  int  restarts;
  int  errors;
  int  last_word_cycle;
  int  sync_cycle;

  // Latency over the words whose blocks were all offered inside the window.
  // A word is counted from the cycle by which every block of every member
  // up to and including its own had been offered. At zero skew that is its
  // newest block; under lane or inter-PHY skew it is the late lane's block.
  int  stream_ready [PHYS];
  int  window_start;
  int  window_end;
  int  latency_words;
  int  latency_max;
  int  latency_min;

  // Pair timing. A pair leaves the partition once its later block has waited
  // for its matcher turn and passed the fixed stages, and the pair before it
  // has been read, since a port queue is hidden under the read wait. This
  // holds while no lane runs a block or more behind another.
  bit  pair_timing;
  int  pairs_timed;
  int  pairs_late;
  int  matcher_position [PHYS][LANES];
  int  turn_zero_cycle;

  // Per block, from its last bit at pma_* to its word at grp_*, and the
  // block that set the largest
  int  block_latency_max;
  int  block_latency_phy;
  int  block_latency_index;
  int  block_latency_cycle;

  // Word number and grp_* block of each PHY's overhead block, by overhead
  // period, and the number of the word that started the alignment
  int  overhead_word  [PHYS][OVERHEAD_RING];
  int  overhead_place [PHYS][OVERHEAD_RING];
  int  overhead_first [PHYS];
  int  sync_word;

  localparam int ERRORS_SHOWN = 12;

  // The word and the cycle number as they were just before each edge, so
  // that a word is counted in the cycle in which it is at grp_*
  clocking sample @(posedge core_clk);
    default input #1step;
    input grp_data, grp_type, grp_valid, cycle;
  endclocking

  int  word_cycle;

  // Held in a variable so that the search loop is not unrolled
  int  search_span;

  initial begin
    search_span     = 96;
    allow_restart   = 1'b0;
    expect_silent   = 1'b0;
    silent_from     = -1;
    silent_until    = -1;
    silent_what     = "";
    synced          = 1'b0;
    ever_synced     = 1'b0;
    words           = 0;
    word_cycle      = 0;
    restarts        = 0;
    errors          = 0;
    last_word_cycle = -1;
    sync_cycle      = -1;
    window_start    = -1;
    window_end      = -1;
    latency_words   = 0;
    latency_max     = -1;
    latency_min     = 1 << 30;
    pair_timing     = 1'b0;
    pairs_timed     = 0;
    pairs_late      = 0;
    turn_zero_cycle = 0;
    for (int phy = 0; phy < PHYS; phy++) begin
      stream_ready[phy] = -1;
    end
    restart_stream();
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("BENCH FAIL: cycle %0d: %s", word_cycle, text);
    end
  endfunction

  // Forget earlier words, for a new stream from the transmit model
  function automatic void restart_stream();
    synced      = 1'b0;
    ever_synced = 1'b0;
    sync_word   = -1;
    for (int phy = 0; phy < PHYS; phy++) begin
      next_index[phy]     = 0;
      last_index[phy]     = -1;
      overhead_first[phy] = -1;
      for (int period = 0; period < OVERHEAD_RING; period++) begin
        overhead_word[phy][period]  = -1;
        overhead_place[phy][period] = -1;
      end
    end
  endfunction

  function automatic void open_window(int first_cycle, int last_cycle);
    window_start      = first_cycle;
    window_end        = last_cycle;
    latency_words     = 0;
    latency_max       = -1;
    latency_min       = 1 << 30;
    block_latency_max = -1;
  endfunction

  // Pair timing follows the lane maps in force when it is switched on
  // Late words are named three at a time, so that a run with a slow top
  // still reaches its figures
  function automatic void time_pairs(bit enable);
    pair_timing = enable;
    if (enable) begin
      pairs_timed = 0;
      pairs_late  = 0;
    end else if (pairs_late > 3) begin
      complain($sformatf("%0d words in all at grp_* later than their pairs allow", pairs_late));
      pairs_late = 0;
    end
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        matcher_position[phy][tx_lane_map[phy][lane]] = lane % LANES_PER_MATCHER;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pair timing
  // --------------------------------------------------------------------------

  // Cycle by which a pair is at blk_* when nothing ahead of it waits: input
  // register and gearbox 2, marker engine 1 plus the wait for the lane's
  // turn, crossbar 2, memory 3, descrambler and output register 2
  localparam int FRONT_END_CYCLES  = 2;
  localparam int PAIR_STAGE_CYCLES = FRONT_END_CYCLES + 1 + 2 + 3 + 2;
  localparam int PAIRS_BEFORE      = 20;

  // Turn count of the marker engines, 0 in the cycle that ends at the first
  // normal edge after the core reset
  always @(posedge core_rst_n) begin
    turn_zero_cycle = cycle + CORE_RESET_FIRST_EDGE - 1;
  end

  // Cycles that a block whose last bit is at pma_* in a cycle waits in its
  // marker engine for the turn of its matcher position
  function automatic int turn_wait(int phy, int logical, int last_bit);
    int turn;
    turn = (last_bit + FRONT_END_CYCLES - turn_zero_cycle) % LANES_PER_MATCHER;
    if (turn < 0) begin
      turn += LANES_PER_MATCHER;
    end
    return (matcher_position[phy][logical] - turn + LANES_PER_MATCHER) % LANES_PER_MATCHER;
  endfunction

  function automatic int pair_ready(int phy, int index);
    int ready;
    int slot;
    int block_ready;
    ready = -1;
    for (int half = 0; half < 2; half++) begin
      slot = (index + half) % STORE;
      if (stored_index[phy][slot] != index + half || last_bit_cycle[phy][slot] < 0) begin
        return -1;
      end
      block_ready = last_bit_cycle[phy][slot] + PAIR_STAGE_CYCLES +
                    turn_wait(phy, (index + half) % LANES, last_bit_cycle[phy][slot]);
      if (block_ready > ready) begin
        ready = block_ready;
      end
    end
    return ready;
  endfunction

  // Pairs are read one a cycle in stream order, so a pair is also due one
  // cycle after each earlier pair's own time
  function automatic int pair_due(int phy, int index);
    int due;
    int ready;
    due = -1;
    for (int back = 0; back < PAIRS_BEFORE && index - 2 * back >= 0; back++) begin
      ready = pair_ready(phy, index - 2 * back);
      if (ready < 0) begin
        return -1;
      end
      if (ready + back > due) begin
        due = ready + back;
      end
    end
    return due;
  endfunction

  // --------------------------------------------------------------------------
  // One block against the store
  // --------------------------------------------------------------------------

  function automatic bit block_matches(int phy, int index, logic [65:0] block, logic [1:0] kind);
    int slot;
    if (index < 0 || index >= generated[phy]) begin
      return 1'b0;
    end
    slot = index % STORE;
    return stored_index[phy][slot] == index && last_bit_cycle[phy][slot] >= 0 &&
           expected_block[phy][slot] == block &&
           (expected_type[phy][slot] == kind || index == either_type_index[phy] && kind == TYPE_OVERHEAD);
  endfunction

  function automatic string describe(int phy, int index, logic [65:0] block, logic [1:0] kind);
    int slot;
    slot = index % STORE;
    if (index < 0 || index >= generated[phy] || stored_index[phy][slot] != index) begin
      return $sformatf("PHY %0d block %0d: got %017h type %0d, never generated or overwritten", phy, index, block, kind);
    end
    if (last_bit_cycle[phy][slot] < 0) begin
      return $sformatf("PHY %0d block %0d: delivered but never offered at pma", phy, index);
    end
    return $sformatf("PHY %0d block %0d: got %017h type %0d, expected %017h type %0d", phy, index, block, kind,
                     expected_block[phy][slot], expected_type[phy][slot]);
  endfunction

  // Overhead block of a PHY in the word that starts a (re)alignment. The
  // member's part is the pair that holds it, so the block stands first at an
  // even stream position and second, after the block before it, at an odd
  // one. A block that only took the overhead type at the locked place
  // starts nothing.
  function automatic int find_overhead(int phy, logic [65:0] block [2], logic [1:0] kind [2]);
    int candidate;
    int place;
    candidate = oh_offset[phy];
    if (last_index[phy] >= oh_offset[phy]) begin
      candidate = oh_offset[phy] + ((last_index[phy] - oh_offset[phy]) / oh_period + 1) * oh_period;
    end
    while (candidate < generated[phy]) begin
      place = candidate % 2;
      if (kind[place] == TYPE_OVERHEAD && kind[1 - place] != TYPE_OVERHEAD &&
          expected_type[phy][candidate % STORE] == TYPE_OVERHEAD &&
          block_matches(phy, candidate - place, block[0], kind[0]) &&
          block_matches(phy, candidate - place + 1, block[1], kind[1])) begin
        return candidate;
      end
      candidate += oh_period;
    end
    return -1;
  endfunction

  // Position of a delivered pair near where it was expected, or -1
  function automatic int locate(int phy, int expected, logic [65:0] first, logic [1:0] first_kind,
                                logic [65:0] second, logic [1:0] second_kind);
    for (int distance = 0; distance <= search_span; distance++) begin
      if (block_matches(phy, expected + distance, first, first_kind) &&
          block_matches(phy, expected + distance + 1, second, second_kind)) begin
        return expected + distance;
      end
      if (distance > 0 && block_matches(phy, expected - distance, first, first_kind) &&
          block_matches(phy, expected - distance + 1, second, second_kind)) begin
        return expected - distance;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Word check
  // --------------------------------------------------------------------------

  always @(sample) begin
    logic [65:0] block [8];
    logic [1:0]  kind  [8];
    int          start [PHYS];
    bit          in_order;
    bit          aligned_start;
    int          newest;
    int          ready;
    int          latency;
    int          slot;
    int          found;
    bit          skewed_start;
    int          overhead [PHYS];
    int          period;
    logic [65:0] part [2];
    logic [1:0]  part_kind [2];

    word_cycle = sample.cycle;
    if (sample.grp_valid === 1'b1) begin
      for (int position = 0; position < 8; position++) begin
        block[position] = sample.grp_data[66 * position +: 66];
        kind[position]  = sample.grp_type[2 * position +: 2];
      end
      words++;
      last_word_cycle = word_cycle;
      if (expect_silent) begin
        complain("grp_valid is high while the group must be silent");
      end else if (word_cycle >= silent_from && word_cycle < silent_until) begin
        complain($sformatf("%s: grp_valid is high while the group must be silent", silent_what));
      end

      // Next blocks of every PHY in order
      in_order = synced;
      for (int phy = 0; phy < PHYS && in_order; phy++) begin
        in_order = block_matches(phy, next_index[phy], block[2 * phy], kind[2 * phy]) &&
                   block_matches(phy, next_index[phy] + 1, block[2 * phy + 1], kind[2 * phy + 1]);
      end

      // Otherwise a start at the overhead blocks of one frame, all in this
      // word. PHY p's overhead block is block 2p or 2p + 1 by the parity of
      // its stream position, each member on its own. A start on overhead
      // blocks of different frames is named once, and each PHY is then
      // followed from its own block.
      aligned_start = 1'b0;
      if (!in_order) begin
        aligned_start = 1'b1;
        skewed_start  = 1'b0;
        for (int phy = 0; phy < PHYS; phy++) begin
          part      = '{block[2 * phy], block[2 * phy + 1]};
          part_kind = '{kind[2 * phy], kind[2 * phy + 1]};
          overhead[phy] = find_overhead(phy, part, part_kind);
          start[phy]    = overhead[phy] < 0 ? -1 : overhead[phy] - overhead[phy] % 2;
          if (overhead[phy] < 0) begin
            aligned_start = 1'b0;
          end else if ((overhead[phy] - oh_offset[phy]) / oh_period != (overhead[0] - oh_offset[0]) / oh_period) begin
            skewed_start = 1'b1;
          end
        end
        if (aligned_start && skewed_start) begin
          complain($sformatf("group started on overhead blocks of different frames: blocks %0d %0d %0d %0d in one word",
                             overhead[0], overhead[1], overhead[2], overhead[3]));
        end
      end

      if (in_order) begin
        for (int phy = 0; phy < PHYS; phy++) begin
          start[phy] = next_index[phy];
        end
        if (pair_timing) begin
          check_pair_timing(start);
        end
      end else if (aligned_start) begin
        if (ever_synced && !allow_restart) begin
          complain($sformatf("unexpected group restart: PHY 0 jumps from block %0d to %0d",
                             next_index[0], start[0]));
        end
        if (ever_synced) begin
          restarts++;
        end
        synced      = 1'b1;
        ever_synced = 1'b1;
        sync_cycle  = word_cycle;
        sync_word   = words;
        for (int phy = 0; phy < PHYS; phy++) begin
          overhead_first[phy] = overhead[phy];
        end
      end else if (synced) begin
        // Name the fault, then follow the stream from where it really is
        for (int phy = 0; phy < PHYS; phy++) begin
          found = locate(phy, next_index[phy], block[2 * phy], kind[2 * phy], block[2 * phy + 1], kind[2 * phy + 1]);
          if (found >= 0 && found != next_index[phy]) begin
            complain($sformatf("PHY %0d: expected block %0d, got block %0d (%0d blocks %s)", phy, next_index[phy], found,
                               found > next_index[phy] ? found - next_index[phy] : next_index[phy] - found,
                               found > next_index[phy] ? "lost" : "repeated"));
            // A repeated block no longer counts as delivered in order
            for (int index = found; index < next_index[phy]; index++) begin
              delivered[phy][index % STORE] = 1'b0;
            end
            next_index[phy] = found + 2;
          end else if (found < 0) begin
            if (!block_matches(phy, next_index[phy], block[2 * phy], kind[2 * phy])) begin
              complain({"corrupted block: ", describe(phy, next_index[phy], block[2 * phy], kind[2 * phy])});
            end else begin
              complain({"corrupted block: ", describe(phy, next_index[phy] + 1, block[2 * phy + 1], kind[2 * phy + 1])});
            end
            next_index[phy] += 2;
          end else begin
            next_index[phy] += 2;
          end
          last_index[phy] = next_index[phy] - 1;
        end
      end else begin
        complain($sformatf("word after alignment does not start at one overhead block in every PHY (types %0d %0d %0d %0d, found %0d %0d %0d %0d)",
                           kind[0], kind[2], kind[4], kind[6], start[0], start[1], start[2], start[3]));
        if (errors <= 2) begin
          for (int phy = 0; phy < PHYS; phy++) begin
            found = locate(phy, last_index[phy] + 1 + search_span, block[2 * phy], kind[2 * phy],
                           block[2 * phy + 1], kind[2 * phy + 1]);
            $display("  PHY %0d: %017h type %0d, %017h type %0d, stream position %0d", phy,
                     block[2 * phy], kind[2 * phy], block[2 * phy + 1], kind[2 * phy + 1], found);
          end
        end
      end

      // Bookkeeping of delivered blocks and latency
      if (in_order || aligned_start) begin
        newest = -1;
        ready  = -1;
        for (int phy = 0; phy < PHYS; phy++) begin
          if (aligned_start) begin
            stream_ready[phy] = offered_before(phy, start[phy]);
          end
          for (int half = 0; half < 2; half++) begin
            slot                 = (start[phy] + half) % STORE;
            delivered[phy][slot] = 1'b1;
            if (is_overhead_index(phy, start[phy] + half)) begin
              period                          = (start[phy] + half - oh_offset[phy]) / oh_period % OVERHEAD_RING;
              overhead_word[phy][period]      = words;
              overhead_place[phy][period]     = kind[2 * phy] == TYPE_OVERHEAD ? 2 * phy :
                                                kind[2 * phy + 1] == TYPE_OVERHEAD ? 2 * phy + 1 : -1;
            end
            if (last_bit_cycle[phy][slot] > newest) begin
              newest = last_bit_cycle[phy][slot];
            end
            if (last_bit_cycle[phy][slot] > stream_ready[phy]) begin
              stream_ready[phy] = last_bit_cycle[phy][slot];
            end
          end
          if (stream_ready[phy] > ready) begin
            ready = stream_ready[phy];
          end
          last_index[phy] = start[phy] + 1;
          next_index[phy] = start[phy] + 2;
        end
        if (word_cycle < newest) begin
          complain($sformatf("word delivered %0d cycles before its last block was offered", newest - word_cycle));
        end
        latency = word_cycle - ready;
        if (window_start >= 0 && ready > window_start && ready <= window_end &&
            word_cycle - sync_cycle > 0) begin
          for (int phy = 0; phy < PHYS; phy++) begin
            for (int half = 0; half < 2; half++) begin
              slot = (start[phy] + half) % STORE;
              if (word_cycle - last_bit_cycle[phy][slot] > block_latency_max) begin
                block_latency_max   = word_cycle - last_bit_cycle[phy][slot];
                block_latency_phy   = phy;
                block_latency_index = start[phy] + half;
                block_latency_cycle = word_cycle;
              end
            end
          end
          latency_words++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
        end
      end
    end
  end

  // The word leaves the top's fixed pipeline after its last member's pair
  function automatic void check_pair_timing(int start [PHYS]);
    int due [PHYS];
    int word_due;
    int late_phy;
    word_due = -1;
    late_phy = 0;
    for (int phy = 0; phy < PHYS; phy++) begin
      due[phy] = pair_due(phy, start[phy]);
      if (due[phy] < 0) begin
        return;
      end
      if (due[phy] > word_due) begin
        word_due = due[phy];
        late_phy = phy;
      end
    end
    word_due += TOP_DEPTH_CYCLES;
    pairs_timed++;
    if (word_cycle > word_due) begin
      pairs_late++;
    end
    if (word_cycle > word_due && pairs_late <= 3) begin
      complain($sformatf("word of blocks %0d to %0d at grp_* %0d cycles after its pairs allow (due at cycle %0d, set by PHY %0d)",
                         start[0], start[0] + 1, word_cycle - word_due, word_due, late_phy));
    end
  endfunction

  // Latest offer among the blocks that precede a start, as far back as a
  // lane store and the largest lane skew reach
  function automatic int offered_before(int phy, int index);
    int latest;
    int slot;
    latest = -1;
    for (int earlier = index - 1; earlier >= 0 && earlier >= index - LANES * search_span; earlier--) begin
      slot = earlier % STORE;
      if (stored_index[phy][slot] == earlier && last_bit_cycle[phy][slot] > latest) begin
        latest = last_bit_cycle[phy][slot];
      end
    end
    return latest;
  endfunction

  // --------------------------------------------------------------------------
  // Throughput of one PHY over input cycles (first, last]
  // --------------------------------------------------------------------------

  // Blocks delivered intact and in order, and markers removed between two
  // delivered blocks, times 66 bits, over the time in which they were offered
  function automatic real phy_gbps(int phy, int first, int last, real period_ns);
    longint counted;
    int     slot;
    int     lowest;
    int     row;
    int     preceding;
    int     following;
    counted = 0;
    lowest  = generated[phy] - STORE + 1;
    if (lowest < 0) begin
      lowest = 0;
    end
    for (int index = lowest; index < generated[phy]; index++) begin
      slot = index % STORE;
      if (last_bit_cycle[phy][slot] > first && last_bit_cycle[phy][slot] <= last && delivered[phy][slot]) begin
        counted++;
      end
    end
    for (row = 0; row < ROW_STORE; row++) begin
      if (marker_cycle[phy][row] > first && marker_cycle[phy][row] <= last) begin
        following  = marker_next_index(row);
        preceding = following - 1;
        if (preceding >= 0 && following < generated[phy] && delivered[phy][preceding % STORE] && delivered[phy][following % STORE]) begin
          counted += LANES;
        end
      end
    end
    return real'(counted) * 66.0 / (real'(last - first) * period_ns);
  endfunction

endmodule

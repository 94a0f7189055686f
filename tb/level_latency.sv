// ----------------------------------------------------------------------------
// level_latency.sv  Partition and top latency at each level's ports
// ----------------------------------------------------------------------------

module level_latency
  import rx_group_tb_pkg::*;
();

  localparam int PHY_LIMIT   = 22;
  localparam int TOP_LIMIT   = 8;
  localparam int SEARCH      = 4096;
  localparam int SETTLE      = 64;

  // --------------------------------------------------------------------------
  // Ports of the design and of its partitions
  // --------------------------------------------------------------------------

  logic [511:0] blk_data;
  logic [15:0]  blk_type;
  logic [3:0]   blk_valid;
  logic [527:0] grp_data;
  logic [15:0]  grp_type;
  logic         grp_valid;
  int           cycle;
  logic         judged;

  assign blk_data  = {rx_group_tb.dut.u_phy3.blk_data, rx_group_tb.dut.u_phy2.blk_data,
                      rx_group_tb.dut.u_phy1.blk_data, rx_group_tb.dut.u_phy0.blk_data};
  assign blk_type  = {rx_group_tb.dut.u_phy3.blk_type, rx_group_tb.dut.u_phy2.blk_type,
                      rx_group_tb.dut.u_phy1.blk_type, rx_group_tb.dut.u_phy0.blk_type};
  assign blk_valid = {rx_group_tb.dut.u_phy3.blk_valid, rx_group_tb.dut.u_phy2.blk_valid,
                      rx_group_tb.dut.u_phy1.blk_valid, rx_group_tb.dut.u_phy0.blk_valid};
  assign grp_data  = rx_group_tb.dut.grp_data;
  assign grp_type  = rx_group_tb.dut.grp_type;
  assign grp_valid = rx_group_tb.dut.grp_valid;
  assign cycle     = rx_group_tb.cycle;
  assign judged    = rx_group_tb.reset_acted && !rx_group_tb.playback;

  // Every port as it was just before the edge that ends the cycle. The
  // cycle that carries a block's last bit at pma_* is the one that the
  // transmit model records as it drives the lanes.
  clocking sample @(posedge rx_group_tb.core_clk);
    default input #1step;
    input cycle, judged, blk_data, blk_type, blk_valid, grp_data, grp_type, grp_valid;
  endclocking

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Cycle in which each block's pair was at blk_*, tagged with the block
  // number and the stream, since the transmit model restarts its streams
  int  blk_cycle  [PHYS][STORE];
  int  blk_index  [PHYS][STORE];
  int  blk_stream [PHYS][STORE];
  int  stream     [PHYS];
  int  seen_generated [PHYS];
  int  blk_next   [PHYS];
  int  word_next  [PHYS];

  // One measurement window of the bench at a time
  int  window_start;
  int  window_end;
  bit  window_reported;
  int  phy_blocks;
  int  phy_max;
  int  top_words;
  int  top_max;
  int  blk_unmatched;
  int  word_unmatched;
  int  word_missing;
  int  windows;
  int  failures;

  initial begin
    window_start    = -1;
    window_end      = -1;
    window_reported = 1'b1;
    windows         = 0;
    failures        = 0;
    for (int phy = 0; phy < PHYS; phy++) begin
      stream[phy]         = 0;
      seen_generated[phy] = 0;
      blk_next[phy]       = -1;
      word_next[phy]      = -1;
      for (int slot = 0; slot < STORE; slot++) begin
        blk_index[phy][slot] = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Blocks of the transmitted stream
  // --------------------------------------------------------------------------

  function automatic bit offered(int phy, int index);
    int slot;
    slot = index % STORE;
    return index >= 0 && index < generated[phy] && stored_index[phy][slot] == index && last_bit_cycle[phy][slot] >= 0;
  endfunction

  // A pair at blk_*, with the overhead block typed as a control block
  function automatic bit pair_at_blk(int phy, int index, logic [127:0] data, logic [3:0] kind);
    int         slot;
    logic [1:0] expected;
    for (int half = 0; half < 2; half++) begin
      if (!offered(phy, index + half)) begin
        return 1'b0;
      end
      slot     = (index + half) % STORE;
      expected = expected_type[phy][slot] == TYPE_OVERHEAD ? TYPE_CONTROL : expected_type[phy][slot];
      if (expected_block[phy][slot][65:2] != data[64 * half +: 64] || expected != kind[2 * half +: 2]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A member's part of a group word, payloads and sync headers
  function automatic bit pair_at_grp(int phy, int index, logic [131:0] part);
    for (int half = 0; half < 2; half++) begin
      if (!offered(phy, index + half) || expected_block[phy][(index + half) % STORE] != part[66 * half +: 66]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Pairs start at even stream positions; the newest match wins
  function automatic int find_blk_pair(int phy, logic [127:0] data, logic [3:0] kind);
    for (int index = (generated[phy] - 2) & ~1; index >= 0 && index >= generated[phy] - SEARCH; index -= 2) begin
      if (pair_at_blk(phy, index, data, kind)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int find_grp_pair(int phy, logic [131:0] part);
    for (int index = (generated[phy] - 2) & ~1; index >= 0 && index >= generated[phy] - SEARCH; index -= 2) begin
      if (pair_at_grp(phy, index, part)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit in_window(int when);
    return window_start >= 0 && when > window_start && when <= window_end;
  endfunction

  // --------------------------------------------------------------------------
  // Report of one window
  // --------------------------------------------------------------------------

  function automatic void complain(string text);
    failures++;
    $display("BENCH FAIL: level latency: %s", text);
  endfunction

  function automatic void report();
    window_reported = 1'b1;
    windows++;
    $display("level latency: window of cycles %0d to %0d, %0d blocks at blk_*, %0d words at grp_*",
             window_start, window_end, phy_blocks, top_words);
    $display("FIGURE level_phy_latency_cycles %0d", phy_max);
    $display("FIGURE level_top_latency_cycles %0d", top_max);
    if (phy_blocks == 0) begin
      complain("no block timed from pma_* to blk_*");
    end else if (phy_max > PHY_LIMIT) begin
      complain($sformatf("partition latency %0d cycles, over %0d", phy_max, PHY_LIMIT));
    end
    if (top_words == 0) begin
      complain("no word timed from blk_* to grp_*");
    end else if (top_max > TOP_LIMIT) begin
      complain($sformatf("top latency %0d cycles, over %0d", top_max, TOP_LIMIT));
    end
    if (blk_unmatched > 0) begin
      complain($sformatf("%0d pairs at blk_* in the window are no pair of the stream", blk_unmatched));
    end
    if (word_unmatched > 0) begin
      complain($sformatf("%0d words at grp_* in the window hold a part that is no pair of the stream", word_unmatched));
    end
    if (word_missing > 0) begin
      complain($sformatf("%0d words at grp_* in the window hold a pair never seen at blk_*", word_missing));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  always @(sample) begin
    int          found;
    int          slot;
    int          part_cycle;
    bit          start;
    bit          counted;
    bit          missing;
    int          index [PHYS];
    logic [131:0] part;

    // New window of the bench
    if (rx_group_tb.u_score.window_start != window_start) begin
      if (!window_reported) begin
        report();
      end
      window_start    = rx_group_tb.u_score.window_start;
      window_end      = rx_group_tb.u_score.window_end;
      window_reported = window_start < 0;
      phy_blocks      = 0;
      phy_max         = -1;
      top_words       = 0;
      top_max         = -1;
      blk_unmatched   = 0;
      word_unmatched  = 0;
      word_missing    = 0;
    end

    // New stream of the transmit model
    for (int phy = 0; phy < PHYS; phy++) begin
      if (generated[phy] < seen_generated[phy]) begin
        stream[phy]++;
        blk_next[phy]  = -1;
        word_next[phy] = -1;
      end
      seen_generated[phy] = generated[phy];
    end

    // Partition outputs
    for (int phy = 0; phy < PHYS && sample.judged === 1'b1; phy++) begin
      if (sample.blk_valid[phy] === 1'b1) begin
        if (blk_next[phy] >= 0 && pair_at_blk(phy, blk_next[phy], sample.blk_data[128 * phy +: 128],
                                               sample.blk_type[4 * phy +: 4])) begin
          found = blk_next[phy];
        end else begin
          found = find_blk_pair(phy, sample.blk_data[128 * phy +: 128], sample.blk_type[4 * phy +: 4]);
        end
        if (found < 0) begin
          if (in_window(sample.cycle)) begin
            blk_unmatched++;
          end
        end else begin
          for (int half = 0; half < 2; half++) begin
            slot                   = (found + half) % STORE;
            blk_cycle[phy][slot]   = sample.cycle;
            blk_index[phy][slot]   = found + half;
            blk_stream[phy][slot]  = stream[phy];
            if (in_window(last_bit_cycle[phy][slot])) begin
              phy_blocks++;
              if (sample.cycle - last_bit_cycle[phy][slot] > phy_max) begin
                phy_max = sample.cycle - last_bit_cycle[phy][slot];
              end
            end
          end
          blk_next[phy] = found + 2;
        end
      end
    end

    // Group words. A word whose parts do not all follow the previous word's
    // is the first after an alignment and is not timed.
    if (sample.grp_valid === 1'b1 && sample.judged === 1'b1) begin
      start = 1'b0;
      for (int phy = 0; phy < PHYS; phy++) begin
        part = sample.grp_data[132 * phy +: 132];
        if (word_next[phy] >= 0 && pair_at_grp(phy, word_next[phy], part)) begin
          index[phy] = word_next[phy];
        end else begin
          index[phy] = find_grp_pair(phy, part);
          start      = 1'b1;
        end
        word_next[phy] = index[phy] < 0 ? -1 : index[phy] + 2;
      end

      counted    = !start;
      missing    = 1'b0;
      part_cycle = -1;
      for (int phy = 0; phy < PHYS; phy++) begin
        if (index[phy] < 0) begin
          counted = 1'b0;
          if (in_window(sample.cycle)) begin
            word_unmatched++;
          end
          continue;
        end
        for (int half = 0; half < 2; half++) begin
          slot = (index[phy] + half) % STORE;
          if (!in_window(last_bit_cycle[phy][slot])) begin
            counted = 1'b0;
          end
          if (blk_index[phy][slot] != index[phy] + half || blk_stream[phy][slot] != stream[phy]) begin
            missing = 1'b1;
          end else if (blk_cycle[phy][slot] > part_cycle) begin
            part_cycle = blk_cycle[phy][slot];
          end
        end
      end
      if (counted && missing) begin
        word_missing++;
      end else if (counted) begin
        top_words++;
        if (sample.cycle - part_cycle > top_max) begin
          top_max = sample.cycle - part_cycle;
        end
      end
    end

    // Words of the window's last blocks have left by now
    if (!window_reported && sample.cycle > window_end + SETTLE) begin
      report();
    end
  end

  final begin
    if (!window_reported) begin
      report();
    end
    if (windows == 0) begin
      $display("BENCH FAIL: level latency: the run opened no measurement window");
    end
  end

endmodule

bind rx_group_tb level_latency u_level_latency ();

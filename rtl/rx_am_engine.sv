// ----------------------------------------------------------------------------
// rx_am_engine.sv  Shared marker matcher, marker lock and BIP-8 check
// ----------------------------------------------------------------------------

module rx_am_engine #(
  parameter int LANES_PER_MATCHER = 2
) (
  input  logic                            clk,
  input  logic                            free_clk,
  input  logic                            rst,
  input  logic [15:0]                     am_period,
  input  logic [LANES_PER_MATCHER-1:0]    fe_valid,
  input  logic [LANES_PER_MATCHER*66-1:0] fe_block,
  input  logic [LANES_PER_MATCHER-1:0]    fe_lock,
  output logic [LANES_PER_MATCHER-1:0]    lane_valid,
  output logic [LANES_PER_MATCHER*64-1:0] lane_payload,
  output logic [LANES_PER_MATCHER*2-1:0]  lane_kind,
  output logic [LANES_PER_MATCHER*5-1:0]  lane_tag,
  output logic [LANES_PER_MATCHER-1:0]    lane_am_lock,
  output logic [LANES_PER_MATCHER*5-1:0]  lane_number,
  output logic [LANES_PER_MATCHER-1:0]    lane_flush,
  output logic [LANES_PER_MATCHER*5-1:0]  lane_flush_tag,
  output logic [LANES_PER_MATCHER-1:0]    bip_error
);

  localparam int LANES = LANES_PER_MATCHER;

  localparam logic [1:0] KIND_DATA    = 2'b00;
  localparam logic [1:0] KIND_CONTROL = 2'b01;
  localparam logic [1:0] KIND_MARKER  = 2'b10;
  localparam logic [1:0] KIND_INVALID = 2'b11;

  // Marker codes {M2, M1, M0} of the 20 PCS lanes (IEEE Std 802.3, Clause 82,
  // table of 100GBASE-R alignment marker encodings)
  function automatic logic [23:0] lane_code(input logic [4:0] number);
    case (number)
      5'd0:    lane_code = 24'h2168C1;
      5'd1:    lane_code = 24'h8E719D;
      5'd2:    lane_code = 24'hE84B59;
      5'd3:    lane_code = 24'h7B954D;
      5'd4:    lane_code = 24'h0907F5;
      5'd5:    lane_code = 24'hC214DD;
      5'd6:    lane_code = 24'h264A9A;
      5'd7:    lane_code = 24'h66457B;
      5'd8:    lane_code = 24'h7624A0;
      5'd9:    lane_code = 24'hFBC968;
      5'd10:   lane_code = 24'h996CFD;
      5'd11:   lane_code = 24'h5591B9;
      5'd12:   lane_code = 24'hB2B95C;
      5'd13:   lane_code = 24'hBDF81A;
      5'd14:   lane_code = 24'hCAC783;
      5'd15:   lane_code = 24'hCD3635;
      5'd16:   lane_code = 24'h4C31C4;
      5'd17:   lane_code = 24'hB7D6AD;
      5'd18:   lane_code = 24'h2A665F;
      5'd19:   lane_code = 24'hE5F0C0;
      default: lane_code = 24'h000000;
    endcase
  endfunction

  // ==========================================================================
  // Per-lane state
  // ==========================================================================

  logic [LANES-1:0]        candidate;
  logic [LANES-1:0]        locked;
  logic [LANES-1:0][4:0]   number;
  logic [LANES-1:0][1:0]   miss_count;
  logic [LANES-1:0][13:0]  remaining;
  logic [LANES-1:0]        marker_next;
  logic [LANES-1:0][7:0]   bip_sum;
  logic [LANES-1:0]        pending;

  // ==========================================================================
  // Marker period
  // ==========================================================================

  // A new period restarts marker lock on every lane.
  logic [15:0] period;
  logic [13:0] period_last;
  logic        restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      period <= '0;
    end else begin
      period <= am_period;
    end
  end

  assign period_last = period[13:0] - 14'd1;
  assign restart     = am_period != period;

  // ==========================================================================
  // Stage 1: service order, marker compare, BIP tree, block output
  // ==========================================================================

  // The lanes are served in fixed turns: lane k only in the cycles whose
  // turn count is k. A block then waits at most LANES - 1 cycles, and its
  // front-end register still holds it, because a lane completes at most one
  // block in eight cycles. The blocks of one lane leave a whole number of
  // turns apart, so at LANES = 4 never less than eight cycles apart.
  localparam int TURN_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic [LANES-1:0]     request;
  logic [LANES-1:0]     grant;
  logic [LANES-1:0]     turn_lane;
  logic [TURN_BITS-1:0] turn;
  logic                 served;

  // The turn count runs on the ungated clock, so that a closed partition
  // gate does not move the turns against the core reset.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      turn <= '0;
    end else if (turn == TURN_BITS'(LANES - 1)) begin
      turn <= '0;
    end else begin
      turn <= turn + TURN_BITS'(1);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      turn_lane[lane] = turn == TURN_BITS'(lane);
    end
  end

  assign request = pending | fe_valid;
  assign grant   = request & turn_lane;
  assign served  = |grant;

  // Selected lane
  logic [65:0] block;
  logic        select_lock;
  logic        select_candidate;
  logic        select_locked;
  logic [4:0]  select_number;
  logic        select_marker_next;

  always_comb begin
    block              = '0;
    select_lock        = 1'b0;
    select_candidate   = 1'b0;
    select_locked      = 1'b0;
    select_number      = '0;
    select_marker_next = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      block              = block | ({66{grant[lane]}} & fe_block[lane*66 +: 66]);
      select_lock        = select_lock | (grant[lane] & fe_lock[lane]);
      select_candidate   = select_candidate | (grant[lane] & candidate[lane]);
      select_locked      = select_locked | (grant[lane] & locked[lane]);
      select_number      = select_number | ({5{grant[lane]}} & number[lane]);
      select_marker_next = select_marker_next | (grant[lane] & marker_next[lane]);
    end
  end

  // Marker fields
  logic [63:0] payload;
  logic        header_data;
  logic        header_control;
  logic        marker_form;
  logic        match_expected;
  logic [19:0] match_code;

  assign payload        = block[65:2];
  assign header_data    = block[1:0] == 2'b10;
  assign header_control = block[1:0] == 2'b01;
  // A marker matches on its code bytes alone, whatever its sync header
  assign marker_form    = payload[55:32] == ~payload[23:0];
  assign match_expected = marker_form & (payload[23:0] == lane_code(select_number));

  always_comb begin
    for (int code = 0; code < 20; code++) begin
      match_code[code] = payload[23:0] == lane_code(5'(code));
    end
  end

  // BIP-8 bit of each block bit: payload bits in turn, sync bits into 3 and 4
  logic [7:0] parity;

  always_comb begin
    parity    = '0;
    parity[3] = block[0];
    parity[4] = block[1];
    for (int bit_index = 2; bit_index < 66; bit_index++) begin
      parity[(bit_index - 2) % 8] = parity[(bit_index - 2) % 8] ^ block[bit_index];
    end
  end

  // A block at an expected marker position is a marker by position,
  // whatever its content, so one corrupted marker neither splits a marker
  // row nor loses lock. Only the block that completes lock needs the compare
  // in this stage. The lane state follows in stage 2, which is safe because
  // the lane's next block is at least five cycles away.
  logic       served_good;
  logic       at_marker;
  logic       pass;
  logic [1:0] kind;

  assign served_good = served & select_lock & !restart;
  assign at_marker   = select_marker_next & (select_candidate | select_locked);
  assign pass        = served_good & (select_locked | (select_candidate & at_marker & match_expected));

  always_comb begin
    if (at_marker) begin
      kind = KIND_MARKER;
    end else if (header_data) begin
      kind = KIND_DATA;
    end else if (header_control) begin
      kind = KIND_CONTROL;
    end else begin
      kind = KIND_INVALID;
    end
  end

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  logic [LANES-1:0] check_lane;
  logic             check_search;
  logic             check_marker;
  logic             check_expected;
  logic             check_form;
  logic [19:0]      check_match;
  logic [7:0]       check_parity;
  logic [7:0]       check_bip;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_lane     <= '0;
      check_search   <= 1'b0;
      check_marker   <= 1'b0;
      check_expected <= 1'b0;
      check_form     <= 1'b0;
      check_match    <= '0;
      check_parity   <= '0;
      check_bip      <= '0;
    end else begin
      check_lane     <= grant & {LANES{served_good}};
      check_search   <= !select_candidate & !select_locked;
      check_marker   <= at_marker;
      check_expected <= match_expected;
      check_form     <= marker_form;
      check_match    <= match_code;
      check_parity   <= parity;
      check_bip      <= payload[31:24];
    end
  end

  // ==========================================================================
  // Stage 2: lock state, candidate start, BIP accumulate and compare
  // ==========================================================================

  logic        check_candidate;
  logic        check_locked;
  logic [1:0]  check_miss;
  logic [13:0] check_remaining;
  logic [7:0]  check_sum;
  logic [4:0]  found_number;

  always_comb begin
    check_candidate = 1'b0;
    check_locked    = 1'b0;
    check_miss      = '0;
    check_remaining = '0;
    check_sum       = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      check_candidate = check_candidate | (check_lane[lane] & candidate[lane]);
      check_locked    = check_locked | (check_lane[lane] & locked[lane]);
      check_miss      = check_miss | ({2{check_lane[lane]}} & miss_count[lane]);
      check_remaining = check_remaining | ({14{check_lane[lane]}} & remaining[lane]);
      check_sum       = check_sum | ({8{check_lane[lane]}} & bip_sum[lane]);
    end

    found_number = '0;
    for (int code = 0; code < 20; code++) begin
      found_number = found_number | ({5{check_match[code]}} & 5'(code));
    end
  end

  // A block judged at an expected marker position starts no candidate, so
  // after a failed candidate or a loss of lock the search begins with the
  // next block.
  logic             lock_done;
  logic             lose_lock;
  logic             start;
  logic             restart_count;
  logic             next_candidate;
  logic             next_locked;
  logic [1:0]       next_miss;
  logic [13:0]      next_remaining;
  logic             next_marker_next;
  logic [7:0]       next_sum;
  logic             bip_mismatch;
  logic [LANES-1:0] lane_down;

  assign lock_done     = check_candidate & check_marker & check_expected;
  assign lose_lock     = check_locked & check_marker & !check_expected & (check_miss == 2'd3);
  assign start         = check_search & check_form & (|check_match);
  assign restart_count = check_marker | start;

  assign next_locked    = (check_locked & !lose_lock) | lock_done;
  assign next_candidate = (check_candidate & !check_marker) | start;

  always_comb begin
    if (check_locked && check_marker && !check_expected && !lose_lock) begin
      next_miss = check_miss + 2'd1;
    end else if (check_locked && !check_marker) begin
      next_miss = check_miss;
    end else begin
      next_miss = 2'd0;
    end

    if (restart_count) begin
      next_remaining   = period_last;
      next_marker_next = period_last == 14'd0;
      next_sum         = check_parity;
    end else begin
      next_remaining   = check_remaining - 14'd1;
      next_marker_next = check_remaining == 14'd1;
      next_sum         = check_sum ^ check_parity;
    end
  end

  assign bip_mismatch = check_marker & next_locked & (check_sum != check_bip);
  assign lane_down    = {LANES{restart}} | ~fe_lock;

  // ==========================================================================
  // Per-lane state update
  // ==========================================================================

  // Loss of block lock and a new period take priority over stage 2. A lane
  // whose lock-completing marker has just left still gets its flush.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        candidate[lane]   <= 1'b0;
        locked[lane]      <= 1'b0;
        number[lane]      <= '0;
        miss_count[lane]  <= '0;
        remaining[lane]   <= '0;
        marker_next[lane] <= 1'b0;
        bip_sum[lane]     <= '0;
        pending[lane]     <= 1'b0;
      end else begin
        pending[lane] <= request[lane] & !grant[lane];

        if (lane_down[lane]) begin
          candidate[lane]  <= 1'b0;
          locked[lane]     <= 1'b0;
          miss_count[lane] <= '0;
        end else if (check_lane[lane]) begin
          candidate[lane]   <= next_candidate;
          locked[lane]      <= next_locked;
          miss_count[lane]  <= next_miss;
          remaining[lane]   <= next_remaining;
          marker_next[lane] <= next_marker_next;
          if (start) begin
            number[lane] <= found_number;
          end
        end

        if (check_lane[lane]) begin
          bip_sum[lane] <= next_sum;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // One output register serves every lane of the matcher, because at most
  // one block leaves it in a cycle.
  logic [63:0] out_payload;
  logic [1:0]  out_kind;
  logic [4:0]  out_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid  <= '0;
      out_payload <= '0;
      out_kind    <= '0;
      out_tag     <= '0;
      lane_flush  <= '0;
      bip_error   <= '0;
    end else begin
      lane_valid <= grant & {LANES{pass}};
      if (served) begin
        out_payload <= payload;
        out_kind    <= kind;
        out_tag     <= select_number;
      end
      lane_flush <= ((locked | (check_lane & {LANES{lock_done}})) & lane_down) | (check_lane & {LANES{lose_lock}});
      bip_error  <= check_lane & {LANES{bip_mismatch}};
    end
  end

  // The number register still holds the lost number in the flush cycle,
  // because no candidate can start in that cycle or the one before it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_payload[lane*64 +: 64] = out_payload;
      lane_kind[lane*2 +: 2]      = out_kind;
      lane_tag[lane*5 +: 5]       = out_tag;
      lane_number[lane*5 +: 5]    = number[lane];
      lane_flush_tag[lane*5 +: 5] = number[lane];
    end
  end

  assign lane_am_lock = locked;

endmodule

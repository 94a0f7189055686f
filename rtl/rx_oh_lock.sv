// ----------------------------------------------------------------------------
// rx_oh_lock.sv  Group input register and overhead lock of one PHY
// ----------------------------------------------------------------------------

module rx_oh_lock (
  input  logic         clk,
  input  logic         rst,
  input  logic [14:0]  oh_period,
  input  logic         phy_aligned,
  input  logic         relock,
  input  logic [127:0] blk_data,
  input  logic [3:0]   blk_type,
  input  logic         blk_valid,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  output logic [3:0]   pair_type,
  output logic [1:0]   pair_mark,
  output logic         oh_lock,
  output logic         stray,
  output logic         busy
);

  localparam logic [1:0] SEARCH    = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCKED    = 2'd2;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         valid_q;
  logic [127:0] data_q;
  logic [3:0]   type_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      data_q  <= '0;
      type_q  <= '0;
    end else begin
      valid_q <= blk_valid;
      data_q  <= blk_data;
      type_q  <= blk_type;
    end
  end

  // ==========================================================================
  // Overhead lock
  // ==========================================================================

  logic [1:0]  state;
  logic [14:0] remaining;
  logic        due_first;
  logic        due_second;
  logic [1:0]  misses;
  logic [14:0] period_q;

  // overhead pattern
  logic [1:0] match;

  for (genvar j = 0; j < 2; j++) begin : g_match
    assign match[j] = (type_q[2*j +: 2] == 2'b01)
                    && (data_q[64*j +: 8] == 8'h4B)
                    && (data_q[64*j + 32 +: 4] == 4'h5);
  end

  // expected positions in this pair
  logic       tracking;
  logic [1:0] expected;
  logic       due;
  logic       hit;

  assign tracking = (state != SEARCH);
  assign expected = {2{tracking}} & {due_second, due_first};
  assign due      = |expected;
  assign hit      = |(expected & match);

  // next expected position
  logic        period_change;
  logic [14:0] reload_first;
  logic [14:0] reload_second;
  logic [14:0] reload;
  logic [14:0] step;

  assign period_change = (oh_period != period_q);
  assign reload_first  = period_q - 15'd2;
  assign reload_second = period_q - 15'd1;
  assign reload        = expected[0] ? reload_first : reload_second;
  assign step          = remaining - 15'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= SEARCH;
      remaining  <= '0;
      due_first  <= 1'b0;
      due_second <= 1'b0;
      misses     <= '0;
      period_q   <= '0;
    end else if (!phy_aligned || period_change || relock) begin
      state      <= SEARCH;
      due_first  <= 1'b0;
      due_second <= 1'b0;
      misses     <= '0;
      period_q   <= oh_period;
    end else if (valid_q) begin
      case (state)
        SEARCH: begin
          if (match[0]) begin
            state     <= CANDIDATE;
            remaining <= reload_first;
          end else if (match[1]) begin
            state     <= CANDIDATE;
            remaining <= reload_second;
          end
        end

        CANDIDATE: begin
          if (due && hit) begin
            state  <= LOCKED;
            misses <= '0;
          end else if (due) begin
            state  <= SEARCH;
          end
        end

        LOCKED: begin
          if (due && hit) begin
            misses <= '0;
          end else if (due && misses == 2'd2) begin
            state  <= SEARCH;
            misses <= '0;
          end else if (due) begin
            misses <= misses + 2'd1;
          end
        end

        default: begin
          state <= SEARCH;
        end
      endcase

      // The reload values are at least 62, so only a step can end on the
      // first two blocks of a pair.
      if (tracking && due) begin
        remaining  <= reload;
        due_first  <= 1'b0;
        due_second <= 1'b0;
      end else if (tracking) begin
        remaining  <= step;
        due_first  <= (remaining == 15'd2);
        due_second <= (remaining == 15'd3);
      end else begin
        due_first  <= 1'b0;
        due_second <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stray overhead block
  // ==========================================================================

  // A locked PHY whose overhead block turns up away from its locked place has
  // lost or repeated blocks. A damaged block at the locked place is only a
  // miss, so the slip is judged here and not from the block at that place.
  always_ff @(posedge clk) begin
    if (rst) begin
      stray <= 1'b0;
    end else begin
      stray <= valid_q && (state == LOCKED) && (|(match & ~expected));
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic locked;

  assign locked     = (state == LOCKED);
  assign oh_lock    = locked;
  assign pair_valid = valid_q;
  assign pair_data  = data_q;
  assign pair_mark  = {2{valid_q && locked}} & {due_second, due_first};
  assign busy       = valid_q || tracking;

  // A control block at the locked position leaves as the overhead block.
  for (genvar j = 0; j < 2; j++) begin : g_type
    assign pair_type[2*j +: 2] = (pair_mark[j] && type_q[2*j +: 2] == 2'b01) ? 2'b10 : type_q[2*j +: 2];
  end

endmodule

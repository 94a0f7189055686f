// ----------------------------------------------------------------------------
// rx_xbar_group.sv  Local 5:1 selection of one lane group
// ----------------------------------------------------------------------------

module rx_xbar_group (
  input  logic             clk,
  input  logic             rst,
  input  logic [4:0]       candidate_valid,
  input  logic [4:0][63:0] candidate_payload,
  input  logic [4:0][1:0]  candidate_kind,
  input  logic [4:0][4:0]  candidate_tag,
  input  logic [4:0][7:0]  candidate_round,
  input  logic [3:0]       grant,
  output logic [4:0]       granted,
  output logic [3:0]       local_valid,
  output logic [3:0][63:0] local_payload,
  output logic [3:0][1:0]  local_kind,
  output logic [3:0][4:0]  local_tag,
  output logic [3:0][7:0]  local_round
);

  logic [3:0][2:0] local_index;

  // ==========================================================================
  // Pairwise read order
  // ==========================================================================

  // ahead[i][k] is set when lane i goes before lane k. Only i < k is compared,
  // and the other half is its complement, so the order is strict. by_rank is
  // the same order on rank alone.
  logic [4:0][4:0] ahead;
  logic [4:0][4:0] by_rank;

  for (genvar i = 0; i < 5; i++) begin : g_row
    for (genvar k = 0; k < 5; k++) begin : g_column
      if (i < k) begin : g_compare
        rx_xbar_order u_order (
          .round_a (candidate_round[i]),
          .rank_a  (candidate_tag[i][4:2]),
          .round_b (candidate_round[k]),
          .rank_b  (candidate_tag[k][4:2]),
          .a_first (ahead[i][k])
        );
        assign by_rank[i][k] = candidate_tag[i][4:2] <= candidate_tag[k][4:2];
      end else if (i > k) begin : g_mirror
        assign ahead[i][k]   = ~ahead[k][i];
        assign by_rank[i][k] = ~by_rank[k][i];
      end else begin : g_self
        assign ahead[i][k]   = 1'b1;
        assign by_rank[i][k] = 1'b1;
      end
    end
  end

  // The valid lane that goes before every other valid lane.
  function automatic logic [4:0] pick(input logic [4:0] valid, input logic [4:0][4:0] order);
    for (int i = 0; i < 5; i++) begin
      pick[i] = valid[i] & (&(order[i] | ~valid));
    end
  endfunction

  // ==========================================================================
  // Selection per port
  // ==========================================================================

  // The lane that the port takes in this cycle is left out of the next
  // selection, so the group's next lane reaches the port in the next cycle.
  // Both selections are formed ahead of the port grant, which only chooses
  // between them. Rounds from before alignment can form a cycle with no
  // first lane, and then the next cycle orders by rank alone, so that no
  // block waits for ever.
  logic [3:0][4:0] select;
  logic [3:0]      stuck;
  logic [3:0]      local_held;

  assign local_valid = local_held;

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic [4:0]      valid;
    logic [4:0]      held;
    logic [4:0]      rest;
    logic [4:0][4:0] order;
    logic [4:0]      select_all;
    logic [4:0]      select_rest;
    logic            any_valid;

    for (genvar i = 0; i < 5; i++) begin : g_lane
      assign valid[i] = candidate_valid[i] & (candidate_tag[i][1:0] == 2'(m));
      assign held[i]  = local_held[m] & (local_index[m] == 3'(i));
    end

    assign rest        = valid & ~held;
    assign order       = stuck[m] ? by_rank : ahead;
    assign select_all  = pick(valid, order);
    assign select_rest = pick(rest, order);
    assign select[m]   = grant[m] ? select_rest : select_all;
    assign any_valid   = grant[m] ? (|rest) : (|valid);

    always_ff @(posedge clk) begin
      if (rst) begin
        stuck[m] <= 1'b0;
      end else begin
        stuck[m] <= any_valid & ~(|select[m]);
      end
    end

    logic [63:0] next_payload;
    logic [1:0]  next_kind;
    logic [4:0]  next_tag;
    logic [7:0]  next_round;
    logic [2:0]  next_index;

    always_comb begin
      next_payload = 64'd0;
      next_kind    = 2'd0;
      next_tag     = 5'd0;
      next_round   = 8'd0;
      next_index   = 3'd0;
      for (int i = 0; i < 5; i++) begin
        next_payload = next_payload | ({64{select[m][i]}} & candidate_payload[i]);
        next_kind    = next_kind    | ({2{select[m][i]}}  & candidate_kind[i]);
        next_tag     = next_tag     | ({5{select[m][i]}}  & candidate_tag[i]);
        next_round   = next_round   | ({8{select[m][i]}}  & candidate_round[i]);
        next_index   = next_index   | ({3{select[m][i]}}  & 3'(i));
      end
    end

    // Local register
    always_ff @(posedge clk) begin
      if (rst) begin
        local_held[m]    <= 1'b0;
        local_payload[m] <= 64'd0;
        local_kind[m]    <= 2'd0;
        local_tag[m]     <= 5'd0;
        local_round[m]   <= 8'd0;
        local_index[m]   <= 3'd0;
      end else begin
        local_held[m]    <= |select[m];
        local_payload[m] <= next_payload;
        local_kind[m]    <= next_kind;
        local_tag[m]     <= next_tag;
        local_round[m]   <= next_round;
        local_index[m]   <= next_index;
      end
    end
  end

  // ==========================================================================
  // Grants back to the staging registers
  // ==========================================================================

  always_comb begin
    granted = 5'd0;
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 5; i++) begin
        if (grant[m] && local_valid[m] && local_index[m] == 3'(i)) begin
          granted[i] = 1'b1;
        end
      end
    end
  end

endmodule

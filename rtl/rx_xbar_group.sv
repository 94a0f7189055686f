// ----------------------------------------------------------------------------
// rx_xbar_group.sv  Local 5:1 selection of one lane group
// ----------------------------------------------------------------------------

module rx_xbar_group (
  input  logic             clk,
  input  logic             rst,
  input  logic [4:0]       candidate_valid,
  input  logic [4:0][63:0] staged_payload,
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

  logic [3:0][4:0] local_select;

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
  // Both selections and their fields are formed ahead of the port grant,
  // which only chooses between them, and the payload is not copied: the
  // registered one-hot select reads it from the chosen lane's staging
  // register, where a selected block still waits in the next cycle. Rounds
  // from before alignment can form a cycle with no first lane, and then the
  // next cycle orders by rank alone, so that no block waits for ever.
  logic [3:0] stuck;
  logic [3:0] local_held;

  assign local_valid = local_held;

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic [4:0]      valid;
    logic [4:0]      rest;
    logic [4:0][4:0] order;
    logic [4:0]      select_all;
    logic [4:0]      select_rest;

    for (genvar i = 0; i < 5; i++) begin : g_lane
      assign valid[i] = candidate_valid[i] & (candidate_tag[i][1:0] == 2'(m));
    end

    assign rest        = valid & ~(local_select[m] & {5{local_held[m]}});
    assign order       = stuck[m] ? by_rank : ahead;
    assign select_all  = pick(valid, order);
    assign select_rest = pick(rest, order);

    // Fields of each selection
    logic [1:0] kind_all;
    logic [1:0] kind_rest;
    logic [4:0] tag_all;
    logic [4:0] tag_rest;
    logic [7:0] round_all;
    logic [7:0] round_rest;

    always_comb begin
      kind_all   = 2'd0;
      kind_rest  = 2'd0;
      tag_all    = 5'd0;
      tag_rest   = 5'd0;
      round_all  = 8'd0;
      round_rest = 8'd0;
      for (int i = 0; i < 5; i++) begin
        kind_all   = kind_all   | ({2{select_all[i]}}  & candidate_kind[i]);
        kind_rest  = kind_rest  | ({2{select_rest[i]}} & candidate_kind[i]);
        tag_all    = tag_all    | ({5{select_all[i]}}  & candidate_tag[i]);
        tag_rest   = tag_rest   | ({5{select_rest[i]}} & candidate_tag[i]);
        round_all  = round_all  | ({8{select_all[i]}}  & candidate_round[i]);
        round_rest = round_rest | ({8{select_rest[i]}} & candidate_round[i]);
      end
    end

    // Local register
    always_ff @(posedge clk) begin
      if (rst) begin
        stuck[m]        <= 1'b0;
        local_held[m]   <= 1'b0;
        local_select[m] <= 5'd0;
        local_kind[m]   <= 2'd0;
        local_tag[m]    <= 5'd0;
        local_round[m]  <= 8'd0;
      end else if (grant[m]) begin
        stuck[m]        <= (|rest) & ~(|select_rest);
        local_held[m]   <= |select_rest;
        local_select[m] <= select_rest;
        local_kind[m]   <= kind_rest;
        local_tag[m]    <= tag_rest;
        local_round[m]  <= round_rest;
      end else begin
        stuck[m]        <= (|valid) & ~(|select_all);
        local_held[m]   <= |select_all;
        local_select[m] <= select_all;
        local_kind[m]   <= kind_all;
        local_tag[m]    <= tag_all;
        local_round[m]  <= round_all;
      end
    end

    // Payload from the staging register of the held lane
    always_comb begin
      local_payload[m] = 64'd0;
      for (int i = 0; i < 5; i++) begin
        local_payload[m] = local_payload[m] | ({64{local_select[m][i]}} & staged_payload[i]);
      end
    end
  end

  // ==========================================================================
  // Grants back to the staging registers
  // ==========================================================================

  always_comb begin
    granted = 5'd0;
    for (int m = 0; m < 4; m++) begin
      granted = granted | ({5{grant[m] & local_valid[m]}} & local_select[m]);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// rx_xbar_port.sv  4:1 selection and port register of one memory
// ----------------------------------------------------------------------------

module rx_xbar_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush_all,
  input  logic [3:0]       local_valid,
  input  logic [3:0][63:0] local_payload,
  input  logic [3:0][1:0]  local_kind,
  input  logic [3:0][4:0]  local_tag,
  input  logic [3:0][7:0]  local_round,
  input  logic [4:0]       fifo_flush,
  input  logic [4:0]       fifo_full,
  input  logic [4:0][6:0]  write_row,
  output logic [3:0]       grant,
  output logic             issue,
  output logic [4:0]       issue_rank,
  output logic             overflow,
  output logic             port_valid,
  output logic [4:0]       port_rank,
  output logic [1:0]       port_kind,
  output logic             port_wen,
  output logic [6:0]       port_waddr,
  output logic [63:0]      port_wdata
);

  localparam logic [1:0] KIND_MARKER = 2'b10;

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // fifo_flush, fifo_full and write_row are indexed by rank, the logical lane
  // divided by four. They are looked up for every group ahead of the choice.
  // A block for a full lane store is never chosen. It is reported at once,
  // and the whole store is flushed in the next cycle.
  logic [3:0]      live;
  logic [3:0]      valid;
  logic [3:0]      blocked;
  logic [3:0][4:0] rank_select;
  logic [3:0][6:0] row;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [2:0] rank;
    assign rank           = local_tag[g][4:2];
    assign live[g]        = local_valid[g] & ~fifo_flush[rank] & ~flush_all;
    assign valid[g]       = live[g] & ~fifo_full[rank];
    assign blocked[g]     = live[g] & fifo_full[rank];
    assign row[g]         = write_row[rank];
    for (genvar j = 0; j < 5; j++) begin : g_rank
      assign rank_select[g][j] = rank == 3'(j);
    end
  end

  // ==========================================================================
  // Read-order choice
  // ==========================================================================

  // As in the local selection, a cycle of rounds from before alignment is
  // broken by ordering on rank alone in the next cycle.
  logic [3:0][3:0] ahead;
  logic [3:0][3:0] by_rank;
  logic [3:0][3:0] order;
  logic            stuck;

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar k = 0; k < 4; k++) begin : g_column
      if (i < k) begin : g_compare
        rx_xbar_order u_order (
          .round_a (local_round[i]),
          .rank_a  (local_tag[i][4:2]),
          .round_b (local_round[k]),
          .rank_b  (local_tag[k][4:2]),
          .a_first (ahead[i][k])
        );
        assign by_rank[i][k] = local_tag[i][4:2] <= local_tag[k][4:2];
      end else if (i > k) begin : g_mirror
        assign ahead[i][k]   = ~ahead[k][i];
        assign by_rank[i][k] = ~by_rank[k][i];
      end else begin : g_self
        assign ahead[i][k]   = 1'b1;
        assign by_rank[i][k] = 1'b1;
      end
    end
  end

  assign order = stuck ? by_rank : ahead;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = valid[i] & (&(order[i] | ~valid));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stuck <= 1'b0;
    end else begin
      stuck <= (|valid) & ~(|grant);
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [63:0] chosen_payload;
  logic [1:0]  chosen_kind;
  logic [4:0]  chosen_rank;
  logic [6:0]  chosen_row;

  always_comb begin
    chosen_payload = 64'd0;
    chosen_kind    = 2'd0;
    chosen_rank    = 5'd0;
    chosen_row     = 7'd0;
    for (int g = 0; g < 4; g++) begin
      chosen_payload = chosen_payload | ({64{grant[g]}} & local_payload[g]);
      chosen_kind    = chosen_kind    | ({2{grant[g]}}  & local_kind[g]);
      chosen_rank    = chosen_rank    | ({5{grant[g]}}  & rank_select[g]);
      chosen_row     = chosen_row     | ({7{grant[g]}}  & row[g]);
    end
  end

  assign issue      = |grant;
  assign issue_rank = chosen_rank;
  assign overflow   = |blocked;

  // ==========================================================================
  // Port register at the memory pins
  // ==========================================================================

  // The lane store takes the block's pointer and flag from this register
  // too, one cycle after the choice. port_rank is all zero when no block is
  // chosen, so a single bit of it is the write of one lane store. Marker payloads are never read, so the
  // memory is not written for them.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_rank  <= 5'd0;
      port_kind  <= 2'd0;
      port_wen   <= 1'b0;
      port_waddr <= 7'd0;
      port_wdata <= 64'd0;
    end else begin
      port_valid <= issue;
      port_rank  <= chosen_rank;
      port_wen   <= issue & (chosen_kind != KIND_MARKER);
      if (issue) begin
        port_kind  <= chosen_kind;
        port_waddr <= chosen_row;
        port_wdata <= chosen_payload;
      end
    end
  end

endmodule

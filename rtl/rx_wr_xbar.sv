// ----------------------------------------------------------------------------
// rx_wr_xbar.sv  Write crossbar from 20 lanes to 4 memory ports
// ----------------------------------------------------------------------------

module rx_wr_xbar (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush_all,
  input  logic              round_clear,
  input  logic [19:0]       lane_valid,
  input  logic [20*64-1:0]  lane_payload,
  input  logic [20*2-1:0]   lane_kind,
  input  logic [20*5-1:0]   lane_tag,
  input  logic [19:0]       lane_flush,
  input  logic [20*5-1:0]   lane_flush_tag,
  input  logic [19:0]       fifo_full,
  input  logic [20*7-1:0]   write_row,
  output logic [19:0]       fifo_flush,
  output logic [3:0]        issue_valid,
  output logic [4*5-1:0]    issue_rank,
  output logic [3:0]        port_valid,
  output logic [4*5-1:0]    port_rank,
  output logic [4*2-1:0]    port_kind,
  output logic [3:0]        port_wen,
  output logic [4*7-1:0]    port_waddr,
  output logic [4*64-1:0]   port_wdata,
  output logic              overflow,
  output logic              busy
);

  // ==========================================================================
  // Logical lane flush
  // ==========================================================================

  // The lane store and the blocks already in the local and port registers
  // are flushed one cycle after the staging register, which keeps the decode
  // off the port choice. A block of the lane chosen in that cycle is removed
  // by the same flush.
  logic [19:0] flush_decode;

  always_comb begin
    flush_decode = 20'd0;
    for (int p = 0; p < 20; p++) begin
      for (int n = 0; n < 20; n++) begin
        if (lane_flush[p] && lane_flush_tag[5*p +: 5] == 5'(n)) begin
          flush_decode[n] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_flush <= 20'd0;
    end else begin
      fifo_flush <= flush_decode;
    end
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  logic [19:0]       candidate_valid;
  logic [19:0][63:0] staged_payload;
  logic [19:0][1:0]  candidate_kind;
  logic [19:0][4:0]  candidate_tag;
  logic [19:0][7:0]  candidate_round;
  logic [19:0]       staged;
  logic [19:0]       staging_overflow;
  logic [19:0]       granted;

  for (genvar p = 0; p < 20; p++) begin : g_lane
    rx_xbar_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush_all | lane_flush[p]),
      .round_clear       (round_clear),
      .arrival_valid     (lane_valid[p]),
      .arrival_payload   (lane_payload[64*p +: 64]),
      .arrival_kind      (lane_kind[2*p +: 2]),
      .arrival_tag       (lane_tag[5*p +: 5]),
      .granted           (granted[p]),
      .candidate_valid   (candidate_valid[p]),
      .candidate_kind    (candidate_kind[p]),
      .candidate_tag     (candidate_tag[p]),
      .candidate_round   (candidate_round[p]),
      .staged_payload    (staged_payload[p]),
      .staged            (staged[p]),
      .overflow          (staging_overflow[p])
    );
  end

  // ==========================================================================
  // Local selection, groups of five lanes
  // ==========================================================================

  logic [3:0][3:0]       local_valid;
  logic [3:0][3:0][63:0] local_payload;
  logic [3:0][3:0][1:0]  local_kind;
  logic [3:0][3:0][4:0]  local_tag;
  logic [3:0][3:0][7:0]  local_round;
  logic [3:0][3:0]       port_grant;
  logic [3:0][3:0]       group_grant;

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_port
      assign group_grant[g][m] = port_grant[m][g];
    end

    rx_xbar_group u_group (
      .clk               (clk),
      .rst               (rst),
      .candidate_valid   (candidate_valid[5*g +: 5]),
      .staged_payload    (staged_payload[5*g +: 5]),
      .candidate_kind    (candidate_kind[5*g +: 5]),
      .candidate_tag     (candidate_tag[5*g +: 5]),
      .candidate_round   (candidate_round[5*g +: 5]),
      .grant             (group_grant[g]),
      .granted           (granted[5*g +: 5]),
      .local_valid       (local_valid[g]),
      .local_payload     (local_payload[g]),
      .local_kind        (local_kind[g]),
      .local_tag         (local_tag[g]),
      .local_round       (local_round[g])
    );
  end

  // ==========================================================================
  // Port selection, one per memory
  // ==========================================================================

  logic [3:0] port_overflow;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    logic [3:0]       valid;
    logic [3:0][63:0] payload;
    logic [3:0][1:0]  kind;
    logic [3:0][4:0]  tag;
    logic [3:0][7:0]  round;
    logic [4:0]       flush_rank;
    logic [4:0]       full_rank;
    logic [4:0][6:0]  row_rank;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign valid[g]   = local_valid[g][m];
      assign payload[g] = local_payload[g][m];
      assign kind[g]    = local_kind[g][m];
      assign tag[g]     = local_tag[g][m];
      assign round[g]   = local_round[g][m];
    end

    for (genvar j = 0; j < 5; j++) begin : g_rank
      assign flush_rank[j] = fifo_flush[4*j + m];
      assign full_rank[j]  = fifo_full[4*j + m];
      assign row_rank[j]   = write_row[7*(4*j + m) +: 7];
    end

    rx_xbar_port u_port (
      .clk           (clk),
      .rst           (rst),
      .flush_all     (flush_all),
      .local_valid   (valid),
      .local_payload (payload),
      .local_kind    (kind),
      .local_tag     (tag),
      .local_round   (round),
      .fifo_flush    (flush_rank),
      .fifo_full     (full_rank),
      .write_row     (row_rank),
      .grant         (port_grant[m]),
      .issue         (issue_valid[m]),
      .issue_rank    (issue_rank[5*m +: 5]),
      .overflow      (port_overflow[m]),
      .port_valid    (port_valid[m]),
      .port_rank     (port_rank[5*m +: 5]),
      .port_kind     (port_kind[2*m +: 2]),
      .port_wen      (port_wen[m]),
      .port_waddr    (port_waddr[7*m +: 7]),
      .port_wdata    (port_wdata[64*m +: 64])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign overflow = (|staging_overflow) | (|port_overflow);
  assign busy     = (|staged) | (|local_valid) | (|fifo_flush);

endmodule

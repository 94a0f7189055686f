// ----------------------------------------------------------------------------
// rx_xbar_lane.sv  Staging register and round count of one lane
// ----------------------------------------------------------------------------

module rx_xbar_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        round_clear,
  input  logic        arrival_valid,
  input  logic [63:0] arrival_payload,
  input  logic [1:0]  arrival_kind,
  input  logic [4:0]  arrival_tag,
  input  logic        granted,
  output logic        candidate_valid,
  output logic [1:0]  candidate_kind,
  output logic [4:0]  candidate_tag,
  output logic [7:0]  candidate_round,
  output logic [63:0] staged_payload,
  output logic        staged,
  output logic        overflow
);

  localparam logic [1:0] KIND_MARKER = 2'b10;

  logic        staged_valid;
  logic [1:0]  staged_kind;
  logic [4:0]  staged_tag;
  logic [7:0]  staged_round;

  logic [1:0]  period;
  logic [1:0]  period_next;
  logic [5:0]  count;
  logic [5:0]  count_next;
  logic        arrival_marker;
  logic        keep;
  logic        load;

  // ==========================================================================
  // Round count
  // ==========================================================================

  // A marker closes its period, and the block after it opens the next one
  // with count 0. The round of an arrival is then the counter value, known
  // before the block arrives. Periods restart together on alignment, so that
  // lanes locked on different markers compare in the same period from then on.
  assign arrival_marker = arrival_kind == KIND_MARKER;

  always_comb begin
    count_next  = count;
    period_next = period;
    if (arrival_valid) begin
      count_next = arrival_marker ? 6'd0 : count + 6'd1;
      if (arrival_marker) begin
        period_next = period + 2'd1;
      end
    end
    if (round_clear) begin
      period_next = {1'b0, arrival_valid & arrival_marker};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      period <= 2'd0;
      count  <= 6'd0;
    end else begin
      period <= period_next;
      count  <= count_next;
    end
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  // The register holds a block from the cycle after its arrival until the
  // port grants it. A block arriving in the cycle its predecessor is granted
  // is staged and competes from the next cycle. An arrival always loads the
  // data, so that the grant stays off the data enable: one that meets a
  // waiting block is an overflow, and everything is flushed next cycle.
  assign keep     = staged_valid & ~granted;
  assign load     = arrival_valid & ~flush;
  assign overflow = arrival_valid & keep & ~flush;
  assign staged   = staged_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid   <= 1'b0;
      staged_payload <= 64'd0;
      staged_kind    <= 2'd0;
      staged_tag     <= 5'd0;
      staged_round   <= 8'd0;
    end else begin
      if (flush) begin
        staged_valid <= 1'b0;
      end else if (load) begin
        staged_valid <= 1'b1;
      end else if (granted) begin
        staged_valid <= 1'b0;
      end

      if (load) begin
        staged_payload <= arrival_payload;
        staged_kind    <= arrival_kind;
        staged_tag     <= arrival_tag;
        staged_round   <= {period, count};
      end
    end
  end

  // ==========================================================================
  // Candidate for the local selection
  // ==========================================================================

  // The candidate's round is kept in its own register, so that the order
  // comparison starts from a flop: the staged block's round while one waits,
  // else the round the next arrival will carry.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_round <= 8'd0;
    end else if (load || (staged_valid && !granted && !flush)) begin
      candidate_round <= load ? {period, count} : staged_round;
    end else begin
      candidate_round <= {period_next, count_next};
    end
  end

  // A new arrival competes in its own cycle, so that selection costs no
  // staging cycle.
  always_comb begin
    if (staged_valid) begin
      candidate_valid   = ~flush;
      candidate_kind    = staged_kind;
      candidate_tag     = staged_tag;
    end else begin
      candidate_valid   = arrival_valid & ~flush;
      candidate_kind    = arrival_kind;
      candidate_tag     = arrival_tag;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// cdc_handshake.sv  Toggle handshake with held request and response
// ----------------------------------------------------------------------------

module cdc_handshake #(
  parameter int REQUEST_WIDTH  = 44,
  parameter int RESPONSE_WIDTH = 32
) (
  input  logic                      src_clk,
  input  logic                      src_rst,
  input  logic                      src_follow,
  input  logic                      src_start,
  input  logic [REQUEST_WIDTH-1:0]  src_request,
  output logic                      src_done,
  output logic [RESPONSE_WIDTH-1:0] src_response,

  input  logic                      dst_clk,
  input  logic                      dst_rst,
  input  logic                      dst_follow,
  output logic                      dst_valid,
  output logic [REQUEST_WIDTH-1:0]  dst_request,
  input  logic                      dst_done,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  logic                      request_toggle;
  logic [REQUEST_WIDTH-1:0]  request_held;
  logic                      request_synced;
  logic                      request_seen;
  logic                      ack_toggle;
  logic [RESPONSE_WIDTH-1:0] response_held;
  logic                      ack_synced;
  logic                      ack_seen;

  // ==========================================================================
  // Source side
  // ==========================================================================

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request_toggle <= 1'b0;
    end else if (src_start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Held until the next start, so the destination may sample it at any time
  // after it sees the toggle.
  always_ff @(posedge src_clk) begin
    if (src_start) begin
      request_held <= src_request;
    end
  end

  cdc_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .rst (1'b0),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  // The copy always follows the synchronized toggle. While src_follow is high
  // a change is taken without acting on it, so a toggle that moved because
  // the destination was reset is never read as a response.
  always_ff @(posedge src_clk) begin
    ack_seen <= ack_synced;
  end

  assign src_done     = (ack_synced != ack_seen) & ~src_follow;
  assign src_response = response_held;

  // ==========================================================================
  // Destination side
  // ==========================================================================

  cdc_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_synced)
  );

  always_ff @(posedge dst_clk) begin
    request_seen <= request_synced;
  end

  assign dst_valid   = (request_synced != request_seen) & ~dst_follow;
  assign dst_request = request_held;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      ack_toggle <= 1'b0;
    end else if (dst_done) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_done) begin
      response_held <= dst_response;
    end
  end

endmodule

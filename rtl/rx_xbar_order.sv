// ----------------------------------------------------------------------------
// rx_xbar_order.sv  Read-order comparison of two staged blocks
// ----------------------------------------------------------------------------

module rx_xbar_order (
  input  logic [7:0] round_a,
  input  logic [2:0] rank_a,
  input  logic [7:0] round_b,
  input  logic [2:0] rank_b,
  output logic       a_first
);

  // A round is {period[1:0], count[5:0]}: the period advances after each
  // marker and the count restarts there. Lanes stay within 24 blocks of each other,
  // so one period step and a signed six-bit count difference decide the order.
  // A full tie goes to a.
  logic [1:0] period_difference;
  logic [5:0] count_difference;

  assign period_difference = round_a[7:6] - round_b[7:6];
  assign count_difference  = round_a[5:0] - round_b[5:0];

  always_comb begin
    if (period_difference == 2'd3) begin
      a_first = 1'b1;
    end else if (period_difference == 2'd1) begin
      a_first = 1'b0;
    end else if (count_difference != 6'd0) begin
      a_first = count_difference[5];
    end else if (rank_a != rank_b) begin
      a_first = rank_a < rank_b;
    end else begin
      a_first = 1'b1;
    end
  end

endmodule

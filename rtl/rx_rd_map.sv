// ----------------------------------------------------------------------------
// rx_rd_map.sv  Lane map check: every number claimed exactly once
// ----------------------------------------------------------------------------

module rx_rd_map (
  input  logic          clk,
  input  logic          rst,
  input  logic [19:0]   lane_am_lock,
  input  logic [20*5-1:0] lane_number,
  output logic          map_valid,
  output logic          map_error
);

  // ==========================================================================
  // Claims per logical number
  // ==========================================================================

  logic [19:0][19:0] claim;

  always_comb begin
    for (int n = 0; n < 20; n++) begin
      for (int p = 0; p < 20; p++) begin
        claim[n][p] = lane_am_lock[p] & (lane_number[5*p +: 5] == 5'(n));
      end
    end
  end

  // Balanced tree of (any, two or more) over the 20 claims of a number.
  function automatic logic [1:0] count_tree(input logic [19:0] bits);
    logic [31:0] any;
    logic [31:0] many;
    any  = {12'd0, bits};
    many = 32'd0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i]  = any[2*i] | any[2*i+1];
      end
    end
    count_tree = {many[0], any[0]};
  endfunction

  logic [19:0] claimed;
  logic [19:0] doubled;

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= 20'd0;
      doubled <= 20'd0;
    end else begin
      for (int n = 0; n < 20; n++) begin
        {doubled[n], claimed[n]} <= count_tree(claim[n]);
      end
    end
  end

  // ==========================================================================
  // Map status
  // ==========================================================================

  // Twenty lanes claiming all twenty numbers can only be a one-to-one map.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
      map_error <= 1'b0;
    end else begin
      map_valid <= &claimed;
      map_error <= |doubled;
    end
  end

endmodule

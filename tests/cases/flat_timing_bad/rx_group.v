// ----------------------------------------------------------------------------
// rx_group.v  Four chained partition copies for the flat timing check
// ----------------------------------------------------------------------------

module rx_group (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire [2:0] link;

  rx_phy u_phy0 (.core_clk(core_clk), .data_in(data_in), .data_out(link[0]));
  rx_phy u_phy1 (.core_clk(core_clk), .data_in(link[0]), .data_out(link[1]));
  rx_phy u_phy2 (.core_clk(core_clk), .data_in(link[1]), .data_out(link[2]));
  rx_phy u_phy3 (.core_clk(core_clk), .data_in(link[2]), .data_out(data_out));
endmodule

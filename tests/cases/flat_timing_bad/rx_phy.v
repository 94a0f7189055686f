// ----------------------------------------------------------------------------
// rx_phy.v  Two-register partition stand-in for the flat timing check
// ----------------------------------------------------------------------------

module rx_phy (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire captured;
  wire inverted;

  DFFHQNx1_ASAP7_75t_R first (.CLK(core_clk), .D(data_in), .QN(captured));
  INVx1_ASAP7_75t_R between (.A(captured), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R second (.CLK(core_clk), .D(inverted), .QN(data_out));
endmodule

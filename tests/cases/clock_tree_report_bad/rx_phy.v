// ----------------------------------------------------------------------------
// rx_phy.v  Partition stand-in with a register on no clock
// ----------------------------------------------------------------------------

module rx_phy (core_clk, strobe, data_in, data_out);
  input core_clk;
  input strobe;
  input data_in;
  output data_out;

  wire captured;

  DFFHQNx1_ASAP7_75t_R clocked (.CLK(core_clk), .D(data_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R strobed (.CLK(strobe), .D(captured), .QN(data_out));
endmodule

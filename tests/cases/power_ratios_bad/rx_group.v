// ----------------------------------------------------------------------------
// rx_group.v  Top netlist stand-in that lost its fourth partition
// ----------------------------------------------------------------------------

module rx_group (core_clk);
  input core_clk;

  rx_phy u_phy0 ();
  rx_phy u_phy1 ();
  rx_phy u_phy2 ();
endmodule

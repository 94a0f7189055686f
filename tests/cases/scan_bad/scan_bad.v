// ----------------------------------------------------------------------------
// scan_bad.v  Scan chains with known faults, for scan_shift_sim.py
// ----------------------------------------------------------------------------
// Chains 0 and 7 are sound. Chain 1 is over the limit of config.mk, chain 2
// is cut, chain 3 has a flop whose SE is tied low, chain 4 ends on a
// synchronizer's first stage, chain 5 mixes clocks and chain 6 sits behind a
// clock gate that test_mode does not open. The scan input of chain 8 also
// drives a functional flop.

module scan_bad (core_clk, fabric_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input fabric_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire low;
  wire c0_q0, c0_q1;
  wire c1_q0, c1_q1, c1_q2, c1_q3;
  wire c2_q0;
  wire c3_q0, c3_q1;
  wire c4_q0;
  wire c5_q0, c5_q1;
  wire c6_clk, c6_q0;
  wire c7_q0, c7_n0, c7_q1;
  wire c8_q0, c8_fq;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Sound
  SDFHx1_ASAP7_75t_R c0_0 (.CLK(core_clk), .D(low), .QN(c0_q0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R c0_1 (.CLK(core_clk), .D(low), .QN(c0_q1), .SE(scan_en), .SI(c0_q0));
  SDFHx1_ASAP7_75t_R c0_2 (.CLK(core_clk), .D(low), .QN(scan_out[0]), .SE(scan_en), .SI(c0_q1));

  // Five flops against a limit of four
  SDFHx1_ASAP7_75t_R c1_0 (.CLK(core_clk), .D(low), .QN(c1_q0), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R c1_1 (.CLK(core_clk), .D(low), .QN(c1_q1), .SE(scan_en), .SI(c1_q0));
  SDFHx1_ASAP7_75t_R c1_2 (.CLK(core_clk), .D(low), .QN(c1_q2), .SE(scan_en), .SI(c1_q1));
  SDFHx1_ASAP7_75t_R c1_3 (.CLK(core_clk), .D(low), .QN(c1_q3), .SE(scan_en), .SI(c1_q2));
  SDFHx1_ASAP7_75t_R c1_4 (.CLK(core_clk), .D(low), .QN(scan_out[1]), .SE(scan_en), .SI(c1_q3));

  // Cut: the second flop shifts in a tie
  SDFHx1_ASAP7_75t_R c2_0 (.CLK(core_clk), .D(low), .QN(c2_q0), .SE(scan_en), .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R c2_1 (.CLK(core_clk), .D(low), .QN(scan_out[2]), .SE(scan_en), .SI(low));

  // SE tied low on the middle flop
  SDFHx1_ASAP7_75t_R c3_0 (.CLK(core_clk), .D(low), .QN(c3_q0), .SE(scan_en), .SI(scan_in[3]));
  SDFHx1_ASAP7_75t_R c3_1 (.CLK(core_clk), .D(low), .QN(c3_q1), .SE(low), .SI(c3_q0));
  SDFHx1_ASAP7_75t_R c3_2 (.CLK(core_clk), .D(low), .QN(scan_out[3]), .SE(scan_en), .SI(c3_q1));

  // Ends on a synchronizer's first stage
  SDFHx1_ASAP7_75t_R c4_0 (.CLK(core_clk), .D(low), .QN(c4_q0), .SE(scan_en), .SI(scan_in[4]));
  SDFHx1_ASAP7_75t_R \u_sync.sync_meta[0]$_SDFF_PP0_  (.CLK(core_clk), .D(low), .QN(scan_out[4]), .SE(scan_en), .SI(c4_q0));

  // Two clocks in one chain
  SDFHx1_ASAP7_75t_R c5_0 (.CLK(core_clk), .D(low), .QN(c5_q0), .SE(scan_en), .SI(scan_in[5]));
  SDFHx1_ASAP7_75t_R c5_1 (.CLK(fabric_clk), .D(low), .QN(c5_q1), .SE(scan_en), .SI(c5_q0));
  SDFHx1_ASAP7_75t_R c5_2 (.CLK(core_clk), .D(low), .QN(scan_out[5]), .SE(scan_en), .SI(c5_q1));

  // Clock gate with its test pin tied low
  ICGx1_ASAP7_75t_R c6_gate (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(c6_clk));
  SDFHx1_ASAP7_75t_R c6_0 (.CLK(c6_clk), .D(low), .QN(c6_q0), .SE(scan_en), .SI(scan_in[6]));
  SDFHx1_ASAP7_75t_R c6_1 (.CLK(c6_clk), .D(low), .QN(scan_out[6]), .SE(scan_en), .SI(c6_q0));

  // Sound, with an inverter and a buffer between the stages
  SDFHx1_ASAP7_75t_R c7_0 (.CLK(fabric_clk), .D(low), .QN(c7_q0), .SE(scan_en), .SI(scan_in[7]));
  INVx1_ASAP7_75t_R c7_invert (.A(c7_q0), .Y(c7_n0));
  SDFHx1_ASAP7_75t_R c7_1 (.CLK(fabric_clk), .D(low), .QN(c7_q1), .SE(scan_en), .SI(c7_n0));
  BUFx2_ASAP7_75t_R c7_buffer (.A(c7_q1), .Y(scan_out[7]));

  // The scan input also reaches a functional flop's data pin
  SDFHx1_ASAP7_75t_R c8_0 (.CLK(fabric_clk), .D(low), .QN(scan_out[8]), .SE(scan_en), .SI(scan_in[8]));
  BUFx2_ASAP7_75t_R c8_buffer (.A(scan_in[8]), .Y(c8_q0));
  DFFHQNx1_ASAP7_75t_R c8_f (.CLK(fabric_clk), .D(c8_q0), .QN(c8_fq));
endmodule

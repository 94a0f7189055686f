# ----------------------------------------------------------------------------
# eco_clock_t34.tcl  Clock-tree edits on run 47's routed top (variant t34)
# ----------------------------------------------------------------------------
# Sourced by post_route_eco.tcl (ECO_CLOCK_TCL). The names are those of run
# 47's tree (variant t32), whose routed database variant t34 starts from.
#
# Sign-off on run 47 (clocks) left 7 register clock pins over the 60 ps
# slew limit at the typical corner, and two more at 60.1 and 60.2 ps. Each
# is at the far end of a long wire from a buffer that stands at one end of
# it (positions of the cells' origins in um, slews at typical):
#
# - max_length11932 at (377.4, 141.5) drives u_grp_regs.cfg_req[1] at
#   (283.8, 126.6), 97.3 ps, and core_reset_phy_n at (348.2, 126.6),
#   74.5 ps; it goes to (335, 133), between its four loads.
# - wire11930 at (284.1, 141.5), beside its driver delaybuf_66_core_clk,
#   drives the group gate at (373.5, 145.5), 78.3 ps, over 93 um; it goes
#   to the middle, (329, 143).
# - max_length11938 at (601.8, 163.1), beside its driver
#   clkbuf_3_2_0_fabric_clk_regs, drives wire11937 at (483.7, 165.0), whose
#   input slew is 100.8 ps, and wire11937 drives the fabric reset
#   synchronizer at (376, 166), 69.7 ps. The three buffers are spread along
#   the wire: clkbuf_3_2_0_fabric_clk_regs to (628, 163.6), which also
#   brings it nearer its loads at x 649 to 688 um (60.1 and 60.2 ps),
#   max_length11938 to (552, 164) and wire11937 to (464, 166).
# - clkbuf_3_6_0_core_clk_regs at (666.7, 160.9) drives u_grp_regs.cfg_req[3]
#   at (633.4, 125.0), 63.8 ps, and takes 75.3 ps at its input over 125 um
#   from clkbuf_1_1_1_core_clk_regs at (556.5, 145.5); it goes to (640, 150).
# - delaybuf_4_core_clk at (520.6, 149.8) drives the MBIST gate
#   u_grp_regs.u_bist_gate at (453.3, 143.1), 61.5 ps, and delaybuf_0 at
#   (563.1, 155.2); it goes to (500, 147).
#
# A wire's slew grows about as its length squared (69.7 ps over 108 um
# behind a BUFx16f), so halving the longest wire of each net brings its
# far pin to about a quarter of its excess.
eco_move_to max_length11932 335.0 133.0
eco_move_to wire11930 329.0 143.0
eco_move_to clkbuf_3_2_0_fabric_clk_regs 628.0 163.6
eco_move_to max_length11938 552.0 164.0
eco_move_to wire11937 464.0 166.0
eco_move_to clkbuf_3_6_0_core_clk_regs 640.0 150.0
eco_move_to delaybuf_4_core_clk 500.0 147.0

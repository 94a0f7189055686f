# ----------------------------------------------------------------------------
# eco_clock_t30.tcl  Clock-tree edits on run 32's routed top (variant t30)
# ----------------------------------------------------------------------------
# Sourced by post_route_eco.tcl (ECO_CLOCK_TCL). The names are those of run
# 32's tree (variant t25e), whose routed database variant t30 starts from.
#
# Sign-off on run 36 (clocks) found 45 register clock pins over the 60 ps
# slew limit at the typical corner, all behind six drivers of the ungated
# register tree that the tree builder left far from their loads:
# clkbuf_3_3_0_core_clk_regs at x 406.6 um drives 15 registers at x 477 to
# 481 um (160 ps of slew), clkbuf_3_5_0 at x 543.8 um drives 9 at x 478 to
# 484 um (90 ps), and clkbuf_3_1_0 and clkbuf_3_6_0 drive 11 and 8 over
# 76 um and 77 um (93 and 75 ps). These four go to the median of their
# loads. The other two drivers, buffers that the repair put on clock nets
# (max_length11932 and wire11937, 97 and 69 ps), are left.
foreach name {
  clkbuf_3_3_0_core_clk_regs
  clkbuf_3_5_0_core_clk_regs
  clkbuf_3_1_0_core_clk_regs
  clkbuf_3_6_0_core_clk_regs
} {
  eco_move_to_loads $name
}

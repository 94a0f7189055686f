# ----------------------------------------------------------------------------
# vt_clock_t28.tcl  Clock-tree threshold-voltage swaps of variant t28
# ----------------------------------------------------------------------------
# Sourced by vt_swap_stage.tcl (VT_SWAP_CLOCK_TCL). The names are those of
# run 32's routed top, whose tree variant t28 keeps.
#
# The post-tree repair of run 31 cloned the group gate, and the registers
# behind clone 1 (the packer's grp_data registers among them) came out
# about 60 ps before the mean clock arrival of the port registers at every
# corner: u_grp_core.u_packer.grp_data[103] at 643.2 ps against a mean of
# 706.0 ps at the slow corner, 128 of 546 port registers outside the
# 47.05 ps window (sign-off on run 36). The clone's buffer and its 35
# subtree buffers go from LVT to RVT. Timed with sign-off's parasitics of
# run 36, that moved grp_data[103] by +38.2 ps at the slow corner, +21.9 ps
# at the typical and +12.3 ps at the fast, into the window at each, with
# hold at +2.9, +14.0 and +6.7 ps and the leaves' slew at most 24.4 ps.
vt_swap::clock_cells {clkbuf_regs_2_core_clk *clonenet_1_grp_gclk_regs*} R

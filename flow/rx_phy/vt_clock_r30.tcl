# ----------------------------------------------------------------------------
# vt_clock_r30.tcl  Clock-tree threshold-voltage swaps of variants r30 and r31
# ----------------------------------------------------------------------------
# Sourced by vt_swap_stage.tcl (VT_SWAP_CLOCK_TCL). The names are those of
# run 28's tree, which the clock edits of variant r26, the repair of run
# 35 and the swaps of run 37 keep.
#
# Five port registers of deskew lane 1 (nonempty, head_marker, head_kind
# and write_pointer) hang on one leaf whose arrival at the slow corner was
# 48.4 ps after the mean of the port registers, against the 47.05 ps window
# (sign-off on run 37). Timed with sign-off's parasitics of run 37, the
# leaf in SLVT comes 10.6 ps earlier at the slow corner (7.4 ps at the
# typical, 4.6 ps at the fast), with the worst setup and hold slack of
# each corner unchanged.
vt_swap::clock_cells {clkbuf_leaf_216_g_lane[0].u_lane_fe.phy_gclk_regs} SL

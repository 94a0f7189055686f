# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate for the tree builder
# ----------------------------------------------------------------------------

# The trunks run on M5, whose resistance is under half of the platform's
# clock wire estimate
set_wire_rc -clock -layer M5

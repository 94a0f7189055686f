# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate for the tree builder
# ----------------------------------------------------------------------------

# The trunks run on M5, whose resistance is under half of the platform's
# clock wire estimate
set_wire_rc -clock -layer M5

# The memories' clock gates are made strong and put beside their memory
# before the tree is balanced (memory_clock_gates.tcl)
source $::env(FLOW_DIR)/scripts/memory_clock_gates.tcl
upsize_memory_clock_gates
place_memory_clock_gates
log_cmd detailed_placement

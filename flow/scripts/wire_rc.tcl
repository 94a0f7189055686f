# ----------------------------------------------------------------------------
# wire_rc.tcl  Wire estimate for placement-based timing (LAYER_PARASITICS_FILE)
# ----------------------------------------------------------------------------
# The platform's layer values stand for global-route and routed estimates.
# The placement estimate's signal capacitance is raised by 30%: on run 12,
# nets of 2 fF and more had a median of 1.21 to 1.43 times the capacitance
# of the placement estimate once routed and extracted (runs record, run 17).

source $::env(PLATFORM_DIR)/setRC.tcl

set wire_cap_scale 1.3
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * $wire_cap_scale}]

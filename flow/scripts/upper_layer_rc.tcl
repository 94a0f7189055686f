# ----------------------------------------------------------------------------
# upper_layer_rc.tcl  Resistance of the M8 and M9 supply layers
# ----------------------------------------------------------------------------

# Values of the kit's extraction rules, in ohm a square
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------------
# eco_edit_r34.tcl  Placement edit on run 40's routed partition (variant r34)
# ----------------------------------------------------------------------------
# Sourced by post_route_eco.tcl (ECO_EDIT_TCL). The names are those of run
# 40's database (variant r31).
#
# Sign-off's routing check on runs 35 to 40 found one metal spacing
# violation on M4 between blk_data[63] and memory 0's west edge at
# (29.24, 105.56) um. The port's buffer output672 stands at (27.5, 116.9) um,
# west of memory 0 (x 29.16 to 37.52 um), while the port's pin is on the
# north edge at x 74.46 um; its wire ran south along the memory's west edge
# to y 79 um, east under the memory and north again, and the detailed
# router of runs 35 and 43 left the stub beside the memory's edge in 64
# passes. The buffer goes to the row under its pin.
eco_move_to_port output672

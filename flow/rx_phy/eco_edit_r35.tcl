# ----------------------------------------------------------------------------
# eco_edit_r35.tcl  Placement edits and repeaters on run 40's routed partition (variant r35)
# ----------------------------------------------------------------------------
# Sourced by post_route_eco.tcl (ECO_EDIT_TCL) on the extracted routed
# database with the constraints read. The names are those of run 40's
# database (variant r31).
#
# Sign-off's routing check on runs 35 to 40 found one metal spacing
# violation on M4 between blk_data[63] and memory 0's west edge at
# (29.24, 105.56) um: the port's buffer output672 stands west of memory 0,
# while the port's pin is on the north edge, and its wire ran round the
# memory. The buffer goes to the row under its pin.
eco_move_to_port output672

# Sign-off on run 40 (electrical) found 73 pins over the 320 ps slew limit
# at the slow corner, 47 at typical and 43 at fast, all at the far ends of
# long wires, and its worst setup paths (-57.3 ps, 18 endpoints) cross the
# same wires: 116.5 ps of wire delay from place9177 to _085442_/C (350 ps
# of slew) and 109.0 ps from place7642 to _124723_/B (326 ps). Resizing
# the cells on those paths gained at most 4 ps in a trial on sign-off's
# parasitics. Every net with a load over 280 ps at any corner gets a
# repeater for its far loads.
eco_split_slow_nets 280 BUFx4f_ASAP7_75t_SL

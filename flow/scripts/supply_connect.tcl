# ----------------------------------------------------------------------------
# supply_connect.tcl  Join new cells to the supplies
# ----------------------------------------------------------------------------

# Port and repair buffers are added after the grid, with their supply pins open
log_cmd global_connect

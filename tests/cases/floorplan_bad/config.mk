# ----------------------------------------------------------------------------
# config.mk  rx_phy settings that break the floorplan targets
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER       = M7
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 1.0
export SCAN_CHAIN_CLOCKS       = core_clk 2
export SCAN_CHAIN_LIMIT        = 350
export INPUT_REGISTER_DISTANCE = 10

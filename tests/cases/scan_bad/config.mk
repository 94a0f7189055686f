# ----------------------------------------------------------------------------
# config.mk  Scan settings for the scan_bad netlist
# ----------------------------------------------------------------------------

export SCAN_CHAIN_CLOCKS = core_clk 7 fabric_clk 2
export SCAN_CHAIN_LIMIT  = 4

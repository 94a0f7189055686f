# ----------------------------------------------------------------------------
# flow.sdc  rx_phy functional constraints as the flow reads them
# ----------------------------------------------------------------------------

set ::flow_sdc 1
source $::env(FLOW_DIR)/rx_phy/func.sdc

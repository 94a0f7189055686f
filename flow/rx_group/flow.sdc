# ----------------------------------------------------------------------------
# flow.sdc  rx_group functional constraints as the flow reads them
# ----------------------------------------------------------------------------

set ::flow_sdc 1
source $::env(FLOW_DIR)/rx_group/func.sdc

# ----------------------------------------------------------------------------
# func.sdc  One clock, which misses the strobed register
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports core_clk]

# ----------------------------------------------------------------------------
# func.sdc  Constraints that the stand-in group cannot meet
# ----------------------------------------------------------------------------

# A 20 ps period fails setup between the partition registers, and data_out
# has no output delay, so it is an unconstrained endpoint.
create_clock -name core_clk -period 20 [get_ports core_clk]
set_input_delay -clock core_clk 5 [get_ports data_in]

# ----------------------------------------------------------------------------
# shift.sdc  rx_phy scan shift mode constraints
# ----------------------------------------------------------------------------
# Units are the kit's: ps and fF.

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Chains shift with every clock gate held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeregfile_128x64 has a typical view only, so it is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

# The block's timing views are written without drivers, so the top's own buffers are not counted twice
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets on core_clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Every port: the tester's 5 ns at the top plus up to 500 ps of the top's wire
set shift_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_arrival -max 5500 $shift_inputs
set_input_delay  {*}$core_arrival -min 0    $shift_inputs
set_output_delay {*}$core_arrival -max 5500 [all_outputs]
set_output_delay {*}$core_arrival -min 0    [all_outputs]

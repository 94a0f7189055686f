# ----------------------------------------------------------------------------
# func.sdc  rx_phy functional mode constraints
# ----------------------------------------------------------------------------
# Units are the kit's: ps and fF.

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Scan is off. The flow reads this file through flow.sdc, which leaves
# scan_en and test_mode free so that the shift paths get hold repair.
set flow_sdc [expr {[info exists ::flow_sdc] && $::flow_sdc}]
if {!$flow_sdc} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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

# PMA lanes: the top's 612 ps plus its pin buffer and the wire up to this pin
set pma_inputs [get_ports {pma_data[*] pma_valid[*]}]
set_input_delay {*}$core_arrival -max 640 $pma_inputs
set_input_delay {*}$core_arrival -min 0   $pma_inputs

# Block output to the top's input registers and to its group gate enable
set block_outputs [get_ports {blk_data[*] blk_type[*]}]
set_output_delay {*}$core_arrival -max 450 $block_outputs
set_output_delay {*}$core_arrival -min 0   $block_outputs
set_output_delay {*}$core_arrival -max 600 [get_ports blk_valid]
set_output_delay {*}$core_arrival -min 0   [get_ports blk_valid]
set_input_delay  {*}$core_arrival -max 380 [get_ports blk_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports blk_ready]

# Configuration, status, MBIST and reset from the top's register block and
# reset tree, up to 300 um away at the far partition
set control_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_arrival -max 450 $control_inputs
set_input_delay {*}$core_arrival -min 0   $control_inputs
set_input_delay {*}$core_arrival -max 520 [get_ports {core_rst_n bist_start}]
set_input_delay {*}$core_arrival -min 0   [get_ports {core_rst_n bist_start}]
set status_outputs [get_ports {sts_ack sts_rdata[*] sts_aligned}]
set_output_delay {*}$core_arrival -max 700 $status_outputs
set_output_delay {*}$core_arrival -min 0   $status_outputs
set_output_delay {*}$core_arrival -max 600 [get_ports {bist_busy bist_fail}]
set_output_delay {*}$core_arrival -min 0   [get_ports {bist_busy bist_fail}]

# Scan ports: the top's 470 ps plus up to 280 ps of its wire to the west end.
# In the flow scan_in is given 250 ps instead, so that hold repair can add the
# delay that shift mode needs at the chains' first flops. The functional
# modes hold scan_en at 0, where no scan_in path is timed.
set scan_in_delay [expr {$flow_sdc ? 250 : 750}]
set_input_delay  {*}$core_arrival -max $scan_in_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min 0              [get_ports {scan_in[*]}]

# In the flow, scan_en and test_mode are timed from the clock edge. They change
# only between modes, and scan_en reaches every scan flop through a deep tree.
set test_delay [expr {$flow_sdc ? 0 : 750}]
set_input_delay  {*}$core_arrival -max $test_delay [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_arrival -min 0           [get_ports {test_mode scan_en}]
# The flow gives scan_out 400 ps: at 750 ps run 53's setup repair ended at
# -192.1 ps on one chain end, a wire that repair cannot shorten, in a budget
# that no sign-off mode times at this period (shift mode runs at 10 ns).
set scan_out_delay [expr {$flow_sdc ? 400 : 750}]
set_output_delay {*}$core_arrival -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Scan ports outside shift
# ============================================================================

# With scan_en at 0 the chains carry no data and the top takes each scan_out
# only to its own scan_out port, which the tester reads in shift mode alone
# (shift.sdc, 10 ns). The scan shift check traces every partition chain to a
# top port with no other load, and every scan_in port to scan inputs alone,
# so no scan flop in this mode reads what scan_in carries. Hold stays
# checked. The flow keeps the setup budgets, so that repair holds the chain
# ends near their pins. The timing views keep the scan_in setup arcs, which
# the top's shift mode times.
set abstract_view [expr {[info exists ::abstract_view] && $::abstract_view}]
if {!$flow_sdc} {
  if {!$abstract_view} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
  }
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

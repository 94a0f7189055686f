# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Coarse and fine synthesis
# ============================================================================

set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Black-box instances (the partitions at the top) keep the RTL's parameters,
# which a Liberty or LEF macro does not have
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Registers keep their RTL names, which the scan stitch and the proofs use
yosys rename -wire t:*DFF*
opt -purge

# ============================================================================
# Clock gates
# ============================================================================

# Registers that share a clock and an enable go behind one ICG. Its test pin
# is tied low here and joined to the level's test enable in the scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_R

# ============================================================================
# Mapping
# ============================================================================

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

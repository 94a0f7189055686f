# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the group across both levels
# ----------------------------------------------------------------------------
# Run in sta or openroad, one corner a run, with the paths in the environment:
#   CORNER=slow TOP_NETLIST=... TOP_SPEF=... PHY_NETLIST=... PHY_SPEF=... \
#     sta -no_splash -exit scripts/flat_timing.tcl
# SDC (default flow/rx_group/func.sdc), REPORT_DIR and PATHS are optional.

proc stop {message} {
  puts "FAIL $message"
  puts "flat_timing: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

# The kit's Liberty files give harmless warnings, so those are read with
# strict off and fail only on an error
proc read_checked {what strict args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$strict} {
    puts -nonewline $text
  }
  if {$failed} {
    stop "$what: $message"
  }
  # Physical-only cells have no Liberty view and stay black boxes
  regsub -all -line {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\S* not found\..*$} $text {} text
  if {[regexp -line "^([expr {$strict ? {Warning|Error} : {Error}}]).*\$" $text line]} {
    stop "$what: $line"
  }
}

set project [file normalize [file join [file dirname [info script]] ..]]
set corner [setting CORNER]
set top_netlist [need_file [setting TOP_NETLIST]]
set top_spef [need_file [setting TOP_SPEF]]
set phy_netlist [need_file [setting PHY_NETLIST]]
set phy_spef [need_file [setting PHY_SPEF]]
set sdc [need_file [setting SDC $project/flow/rx_group/func.sdc]]
set paths [setting PATHS 3]
set partitions {u_phy0 u_phy1 u_phy2 u_phy3}

# ============================================================================
# Libraries
# ============================================================================

if {$corner ni {slow fast}} {
  stop "CORNER is $corner, expected slow or fast"
}
source $project/scripts/kit_libraries.tcl
foreach library [kit_libraries $corner] {
  read_checked "read_liberty [file tail $library]" 0 read_liberty [need_file $library]
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_checked "read_verilog $phy_netlist" 1 read_verilog $phy_netlist
read_checked "read_verilog $top_netlist" 1 read_verilog $top_netlist
read_checked "link_design rx_group" 1 link_design rx_group

foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1} {
    stop "the top has no instance $partition"
  }
  if {[get_property $cell ref_name] ne "rx_phy" || ![get_property $cell is_hierarchical] ||
      [llength [get_cells -quiet $partition/*]] == 0} {
    stop "$partition is not linked to the partition netlist"
  }
}

read_checked "read_spef $top_spef" 1 read_spef $top_spef
foreach partition $partitions {
  read_checked "read_spef -path $partition" 1 read_spef -path $partition $phy_spef
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC measures its port budgets against the propagated tree
set ::clock_tree_built 1
set ::flow_sdc 0
read_checked "read_sdc $sdc" 1 source $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

puts "flat timing of rx_group with four rx_phy copies, corner $corner"
puts "  top netlist       $top_netlist"
puts "  top parasitics    $top_spef"
puts "  partition netlist $phy_netlist"
puts "  partition parasitics $phy_spef (read for each of $partitions)"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
puts [join [lrange [split [string trimright $unconstrained_text] "\n"] 0 20] "\n"]

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

if {[info exists ::env(REPORT_DIR)]} {
  file mkdir $::env(REPORT_DIR)
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded -fields {slew capacitance fanout} \
    > $::env(REPORT_DIR)/flat_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count $paths -format full_clock_expanded -fields {slew capacitance fanout} \
    > $::env(REPORT_DIR)/flat_${corner}_hold.rpt
  set file [open $::env(REPORT_DIR)/flat_${corner}_unconstrained.rpt w]
  puts -nonewline $file $unconstrained_text
  close $file
}

puts ""
puts "worst setup paths"
report_checks -path_delay max -group_path_count $paths -format end
puts "worst hold paths"
report_checks -path_delay min -group_path_count $paths -format end

puts ""
puts [format "%-8s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
puts [format "%-8s %-6s %10.1f %12.1f" $corner setup [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}]]
puts [format "%-8s %-6s %10.1f %12.1f" $corner hold [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
puts [format "%-8s %-6s %10d" $corner unconstrained $unconstrained]

set misses {}
if {$setup_wns < 0} {
  lappend misses "setup slack [format %.1f [expr {$setup_wns * 1e12}]] ps"
}
if {$hold_wns < 0} {
  lappend misses "hold slack [format %.1f [expr {$hold_wns * 1e12}]] ps"
}
if {$unconstrained > 0} {
  lappend misses "$unconstrained unconstrained endpoints"
}
foreach miss $misses {
  puts "FAIL $miss"
}
if {[llength $misses]} {
  puts "flat_timing $corner: FAIL ([llength $misses])"
  exit 1
}
puts "flat_timing $corner: PASS"
exit 0

# ----------------------------------------------------------------------------
# power_windows.tcl  Standard-cell power of the group per activity window
# ----------------------------------------------------------------------------
# Run in sta from scripts/power_ratios.py, with the paths in the environment:
# CORNER, TOP_NETLIST, PHY_NETLIST, TOP_SPEF and PHY_SPEF (either may be
# empty), SDC and WINDOWS, a list of name and activity file pairs.

proc stop {message} {
  puts "POWER FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

proc read_checked {what strict args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$what: $message"
  }
  # Physical-only cells have no Liberty view and stay black boxes
  regsub -all -line {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\S* not found\..*$} $text {} text
  if {[regexp -line "^([expr {$strict ? {Warning|Error} : {Error}}]).*\$" $text line]} {
    stop "$what: $line"
  }
}

set partitions {u_phy0 u_phy1 u_phy2 u_phy3}
set corner $::env(CORNER)
source [file join [file dirname [info script]] kit_libraries.tcl]
if {[catch {kit_libraries $corner} libraries]} {
  stop $libraries
}
foreach library $libraries {
  read_checked "read_liberty [file tail $library]" 0 read_liberty [need_file $library]
}

read_checked "read_verilog" 1 read_verilog [need_file $::env(PHY_NETLIST)]
read_checked "read_verilog" 1 read_verilog [need_file $::env(TOP_NETLIST)]
read_checked "link_design rx_group" 1 link_design rx_group
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $partition/*]] == 0} {
    stop "$partition is not linked to the partition netlist"
  }
}

if {$::env(TOP_SPEF) ne ""} {
  read_checked "read_spef" 1 read_spef [need_file $::env(TOP_SPEF)]
}
if {$::env(PHY_SPEF) ne ""} {
  foreach partition $partitions {
    read_checked "read_spef -path $partition" 1 read_spef -path $partition [need_file $::env(PHY_SPEF)]
  }
}

set ::clock_tree_built 1
set ::flow_sdc 0
read_checked "read_sdc" 1 source [need_file $::env(SDC)]
set_propagated_clock [all_clocks]

# ============================================================================
# Annotation points
# ============================================================================

# Register names in the netlist are the RTL's with the bit index and a
# Yosys cell suffix, so the simulated register values annotate their outputs.
# Combinational nets are left to the propagation from these.
set registers {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set reference [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $reference]} {
    regsub {\$_[A-Z0-9_]+_$} $name {} key
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set inverted [expr {[get_property $pin lib_pin_name] eq "QN"}]
      lappend registers [string map {/ .} $key] $pin $inverted
    }
  } elseif {$reference eq "fakeregfile_128x64"} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend registers "[string map {/ .} $name].[get_property $pin lib_pin_name]" $pin 0
    }
  }
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port] $port
}

# ============================================================================
# Windows
# ============================================================================

foreach {window path} $::env(WINDOWS) {
  set activity [dict create]
  set file [open [need_file $path]]
  gets $file header
  if {![regexp {^window_ns (\S+)$} $header -> window_ns]} {
    stop "$path does not start with the window length"
  }
  while {[gets $file line] >= 0} {
    lassign $line key duty toggles
    dict set activity $key [list $duty $toggles]
  }
  close $file
  set seconds [expr {$window_ns * 1e-9}]
  set unit [sta::time_ui_sta 1.0]

  set annotated 0
  set missing 0
  foreach {key pin inverted} $registers {
    if {![dict exists $activity $key]} {
      incr missing
      continue
    }
    lassign [dict get $activity $key] duty toggles
    set density [expr {$toggles / $seconds * $unit}]
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
  set port_count 0
  foreach {key port} $inputs {
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] duty toggles
      set_power_activity -input_ports $port -density [expr {$toggles / $seconds * $unit}] -duty $duty
      incr port_count
    }
  }

  sta::redirect_string_begin
  report_power
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    stop "no total in the power report of $window"
  }
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    stop "no clock or macro group in the power report of $window"
  }
  set file [open [file rootname $path].power.rpt w]
  puts $file $text
  close $file
  puts "POWER WINDOW $window total $total internal $internal switching $switching leakage $leakage clock $clock macro $macro annotated $annotated missing $missing ports $port_count of [expr {[llength $inputs] / 2}]"
}
exit 0

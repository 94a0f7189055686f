# ----------------------------------------------------------------------------
# clock_tree_report.tcl  Insertion delay and skew of one level
# ----------------------------------------------------------------------------
# From a routed database in openroad, or from a netlist in sta:
#   CORNER=slow DB=6_final.odb SPEF=... SDC=... openroad -exit scripts/clock_tree_report.tcl
#   CORNER=slow NETLIST=final.v TOP=rx_phy SPEF=... SDC=... sta -exit scripts/clock_tree_report.tcl
# LIBS adds Liberty files, such as the partition's view at the top.

proc stop {message} {
  puts "FAIL $message"
  puts "clock_tree_report: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "cannot read '$path'"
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

set project [file normalize [file join [file dirname [info script]] ..]]
set corner [setting CORNER slow]
source $project/scripts/kit_libraries.tcl
if {[catch {kit_libraries $corner} libraries]} {
  stop $libraries
}

# ============================================================================
# Design
# ============================================================================

foreach library [concat $libraries [setting LIBS]] {
  read_checked "read_liberty [file tail $library]" 0 read_liberty [need_file $library]
}

set database [setting DB]
if {$database ne ""} {
  if {[info commands read_db] eq ""} {
    stop "a database needs openroad"
  }
  read_checked "read_db" 1 read_db [need_file $database]
} else {
  read_checked "read_verilog" 1 read_verilog [need_file [setting NETLIST]]
  read_checked "link_design" 1 link_design [setting TOP rx_phy]
}

set spef [setting SPEF]
if {$spef ne ""} {
  read_checked "read_spef" 1 read_spef [need_file $spef]
  set parasitics "extracted ([file tail $spef])"
} elseif {$database ne ""} {
  read_checked "estimate_parasitics" 0 estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  stop "a netlist needs SPEF"
}

set ::clock_tree_built 1
set ::flow_sdc 0
read_checked "read_sdc" 1 source [need_file [setting SDC]]
set_propagated_clock [all_clocks]

# Insertion delay is the tree's own, without the constraints' derates
unset_timing_derate
sta::worst_slack_cmd max

# ============================================================================
# Clock pins by kind
# ============================================================================

set design [get_name [sta::top_instance]]
set groups [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set reference [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $reference]} {
    set kind registers
    set pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  } elseif {$reference eq "fakeregfile_128x64"} {
    set kind memories
    set pins [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"]
  } elseif {$reference eq "rx_phy"} {
    set kind partitions
    set pins [get_pins -quiet [get_full_name $cell]/core_clk]
  } else {
    continue
  }
  if {![llength $pins]} {
    stop "[get_full_name $cell] ($reference) has no clock pin"
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_name $clocks] : [llength $clocks] == 0 ? "none" : "several"}]
    dict lappend groups [list $clock $kind] [get_property $pin arrival_max_rise]
  }
}
if {![dict size $groups]} {
  stop "no register, memory or partition clock pin in $design"
}

# ============================================================================
# Table
# ============================================================================

puts "clock tree of $design, corner $corner, parasitics $parasitics"
puts "late arrival of the rising edge at each clock pin, no derate, in ps"
puts ""
puts [format "%-12s %-11s %7s %9s %9s %9s %9s" clock sinks count min max mean skew]
set misses {}
foreach key [lsort [dict keys $groups]] {
  lassign $key clock kind
  set arrivals [dict get $groups $key]
  set known [lsearch -all -inline -not -exact $arrivals INF]
  set known [lsearch -all -inline -not -exact $known -INF]
  if {$clock in {none several} || [llength $known] != [llength $arrivals]} {
    lappend misses "[llength $arrivals] clock pins of $kind on clock $clock or without an arrival"
    continue
  }
  set low [tcl::mathfunc::min {*}$known]
  set high [tcl::mathfunc::max {*}$known]
  set mean [expr {[tcl::mathop::+ {*}$known] / double([llength $known])}]
  puts [format "%-12s %-11s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $known] $low $high $mean [expr {$high - $low}]]
}
puts ""
puts "register to register skew on timed paths"
report_clock_skew -setup
report_clock_skew -hold

foreach miss $misses {
  puts "FAIL $miss"
}
if {[llength $misses]} {
  puts "clock_tree_report: FAIL ([llength $misses])"
  exit 1
}
puts "clock_tree_report: PASS"
exit 0

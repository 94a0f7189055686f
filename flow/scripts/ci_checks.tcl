# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# The flow's SDC is read as written, with every warning kept
set log $::env(LOG_DIR)/3_ci_sdc.log
log_begin $log
read_sdc $::env(FLOW_SDC_FILE)
log_end
set handle [open $log]
set text [read $handle]
close $handle
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "SDC: $line"
  }
}

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend failures "check_setup: [lindex [split $text \n] 0] (see [file tail $report])"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros [find_macros]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % [[$block getTech] getManufacturingGrid] || [$box yMin] % [[$block getTech] getManufacturingGrid]} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$pin getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure [lrange $failures 0 49] {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "[llength $failures] placement checks failed"
}
puts "CI PASS constraints, macros and supplies"

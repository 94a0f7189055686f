# ----------------------------------------------------------------------------
# input_registers.tcl  Hold input registers next to their pins
# ----------------------------------------------------------------------------
# Each register that an INPUT_REGISTER_PORTS pin feeds is put on the free site
# nearest to its pin and held (FIRM) through global and detailed placement,
# so that it stays within INPUT_REGISTER_DISTANCE of the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(INPUT_REGISTER_DISTANCE) * $dbu)}]

# The registers that a pin reaches through at most two gates (its reset or
# hold logic), never through another register
proc input_register_loads {net {depth 2}} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      if {[[$pin getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && [$inst getFirstOutput] ne "NULL"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[input_register_loads $output [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# ============================================================================
# Free sites
# ============================================================================

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

array unset ::input_register_taken
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend ::input_register_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc site_free {y left right} {
  upvar #0 ::input_register_taken taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    lassign $span low high
    if {$left < $high && $right > $low} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Placement
# ============================================================================

set held [open $::env(OBJECTS_DIR)/input_registers.txt w]
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted 0
  foreach pattern $::env(INPUT_REGISTER_PORTS) {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach inst [input_register_loads [$bterm getNet]] {
    if {[$inst isFixed]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach entry $rows {
      lassign $entry row y low high
      set dy [expr {abs($y + $height / 2 - $pin_y)}]
      if {$dy > $reach} continue
      set origin [expr {$low + (($pin_x - $width / 2 - $low) / $site_width) * $site_width}]
      for {set step 0} {$step * $site_width < $reach} {incr step} {
        foreach x [list [expr {$origin + $step * $site_width}] [expr {$origin - $step * $site_width}]] {
          if {$x < $low || $x + $width > $high} continue
          if {![site_free $y $x [expr {$x + $width}]]} continue
          set distance [expr {hypot($x + $width / 2 - $pin_x, $y + $height / 2 - $pin_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $x $y]
          }
          break
        }
        if {$best ne "" && $step * $site_width > [lindex $best 0]} break
      }
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
      utl::warn FLW 920 "no free site within reach of $name for [$inst getName]"
      continue
    }
    lassign $best distance row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::input_register_taken($y) [list $x [expr {$x + $width}]]
    puts $held [$inst getName]
    incr count
  }
}
close $held
utl::info FLW 921 "$count input registers held beside their pins"

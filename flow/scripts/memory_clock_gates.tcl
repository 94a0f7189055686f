# ----------------------------------------------------------------------------
# memory_clock_gates.tcl  Memory clock gates: strong, and beside their memory
# ----------------------------------------------------------------------------

# Gates whose output clocks a memory pin, with that pin
proc memory_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [list $inst $iterm]
        break
      }
    }
  }
  return $gates
}

# A memory's clock pin hangs alone on its gate, so the tree builder adds no
# buffer there. With ICGx1 the slew at the pin was 357 ps at the slow corner
# (run 10 after global routing), against a limit of 320.
proc upsize_memory_clock_gates {} {
  set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set resized 0
  foreach pair [memory_clock_gates] {
    set inst [lindex $pair 0]
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      incr resized
    }
  }
  puts "memory_clock_gates: $resized clock gates to ICGx4"
  return $resized
}

# Placement put the gates up to the partition's width away from their
# memory: run 12 read 48 fF and 765 ps of slew on a gate's output, and the
# memory clocks arrived 300 to 370 ps after the registers that feed them.
# Each gate goes beside its memory's clock pin, outside the pin edge, and
# the rows are legalized afterwards.
proc place_memory_clock_gates {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set clearance [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach pair [memory_clock_gates] {
    lassign $pair inst iterm
    set memory [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set width [[$inst getMaster] getWidth]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_x - [$memory xMin] < [$memory xMax] - $pin_x} {
      set x [expr {[$memory xMin] - $clearance - $width}]
    } else {
      set x [expr {[$memory xMax] + $clearance}]
    }
    set x [expr {($x / $site_width) * $site_width}]
    set y [expr {($pin_y / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "memory_clock_gates: $moved clock gates beside their memory"
  return $moved
}

# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placement
# ----------------------------------------------------------------------------
# Each clock gets the chains that SCAN_CHAIN_CLOCKS gives it, in port order.
# Its flops are cut into vertical stripes of equal count, one stripe a chain,
# and each chain runs down the west half of its stripe and back up the east
# half, so that it starts and ends near its pins on the north edge. SDFH has
# only QN, so every chain inverts at each stage.

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

proc scan_clock_root {net} {
  upvar #0 scan_clock_roots roots
  set start [$net getName]
  if {[info exists roots($start)]} {
    return $roots($start)
  }
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  set roots($start) $root
  return $root
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# Drop the tie cell that held a scan output low, once nothing else uses it
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver [$net getFirstOutput]
  foreach pin [$net getITerms] {
    if {$pin ne $driver} return
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# ============================================================================
# Scan flops by clock
# ============================================================================

array unset ::scan_clock_roots
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $root $inst
}

set chain 0
set plan {}
foreach {clock count} $::env(SCAN_CHAIN_CLOCKS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 910 "no scan flop is clocked from $clock"
  }
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [expr {$chain + $index}]
  }
  dict set plan $clock $chains
  incr chain $count
}
foreach clock [dict keys $flops] {
  if {![dict exists $plan $clock]} {
    utl::error FLW 911 "[llength [dict get $flops $clock]] scan flops on '$clock', which has no chain"
  }
}

# ============================================================================
# Stitch
# ============================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-12s %6s  %s" chain clock flops "first / last"]
set row_band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

dict for {clock chains} $plan {
  set members {}
  foreach inst [dict get $flops $clock] {
    lappend members [list $inst {*}[scan_centre $inst]]
  }
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  set count [llength $chains]
  if {$total > $count * $chain_limit} {
    utl::warn FLW 912 "$total flops on $clock need more than $count chains of $chain_limit"
  }

  # Chains in the order of their scan_in pins from west to east
  set by_pin {}
  foreach index $chains {
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend by_pin [list $index [$pin xMin]]
  }
  set by_pin [lsort -integer -index 1 $by_pin]

  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members_here [lrange $members $first $last]
    set middle [expr {[llength $members_here] / 2}]
    set west [lrange $members_here 0 [expr {$middle - 1}]]
    set east [lrange $members_here $middle end]

    # Down the west half, up the east half, in serpentine rows of two
    set order {}
    foreach {half downward} [list $west 1 $east 0] {
      set keyed {}
      foreach member $half {
        lassign $member inst x y
        set band [expr {$y / $row_band}]
        set rank [expr {$downward ? -$band : $band}]
        set across [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $inst $rank $across]
      }
      foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $member 0]
      }
    }

    # A chain ends on a flop with a synchronous reset, so that scan_out is
    # known after reset in functional mode, and never on a synchronizer's
    # first stage. Synthesis names such flops $_SDFF_ or $_SDFFE_.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set name [[lindex $order $index] getName]
      if {[string match *sync_meta* $name]} continue
      if {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]} break
    }
    if {$index < 0} {
      for {set index $end} {$index >= 0} {incr index -1} {
        if {![string match *sync_meta* [[lindex $order $index] getName]]} break
      }
    }
    if {$index >= 0 && $index != $end} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }

    set index [lindex [lindex $by_pin $stripe] 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      set net [scan_output_net $block $inst]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    scan_drop_tie $old

    puts $report [format "%-6d %-12s %6d  %s / %s" $index $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
utl::info FLW 913 "scan chains stitched, see [file tail $::env(REPORTS_DIR)]/scan_chains.txt"

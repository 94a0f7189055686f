# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap flip-flops for scan flip-flops
# ----------------------------------------------------------------------------
# The kit's scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH
# of the same drive and threshold, under its own name. SI is joined when the
# chains are stitched after global placement. Asynchronous-reset flops have
# no scan twin and stay out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_master {db name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive threshold]} {
    return ""
  }
  return [$db findMaster "SDFHx${drive}_ASAP7_75t_${threshold}"]
}

# ============================================================================
# Test enables
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# The clock gates written in the RTL take test_mode | scan_en on SE. The
# gates that Yosys inferred have SE tied low, and are joined to that net.
set test_enable ""
set inferred_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend inferred_gates $inst
  } elseif {$test_enable eq ""} {
    set test_enable $net
  }
}
if {$test_enable eq "" && [llength $inferred_gates]} {
  utl::error FLW 902 "no clock gate carries the test enable"
}
foreach inst $inferred_gates {
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $test_enable
}
utl::info FLW 903 "[llength $inferred_gates] inferred clock gates joined to [$test_enable getName]"

# ============================================================================
# Swap
# ============================================================================

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan [scan_master $db [$master getName]]
  if {$scan eq "" || $scan eq "NULL"} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 904 "$swapped flip-flops swapped to SDFH, $kept sequential cells kept"

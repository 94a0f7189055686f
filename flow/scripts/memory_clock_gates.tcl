# ----------------------------------------------------------------------------
# memory_clock_gates.tcl  Stronger clock gates in front of memories
# ----------------------------------------------------------------------------

# A memory's clock pin hangs alone on its gate, so the tree builder adds no
# buffer there. With ICGx1 the slew at the pin was 357 ps at the slow corner
# (run 10 after global routing), against a limit of 320.
proc upsize_memory_clock_gates {} {
  set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match ICGx1_* [$master getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
      continue
    }
    set memory 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set memory 1
      }
    }
    if {$memory} {
      $inst swapMaster $strong
      lappend resized $inst
    }
  }
  puts "memory_clock_gates: [llength $resized] clock gates to ICGx4"
  return $resized
}

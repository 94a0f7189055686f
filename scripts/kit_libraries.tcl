# ----------------------------------------------------------------------------
# kit_libraries.tcl  ASAP7 Liberty files of one corner
# ----------------------------------------------------------------------------

# The flow's WC, BC and TC NLDM lists for all three threshold voltages, and
# the memory's typical view, which the SDC derates at every corner
proc kit_libraries {corner} {
  set processes {slow SS fast FF typical TT}
  if {![dict exists $processes $corner]} {
    error "corner $corner, expected slow, fast or typical"
  }
  set flow_home /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
    set flow_home $::env(FLOW_HOME)
  }
  set directory $flow_home/platforms/asap7/lib/NLDM
  set process [dict get $processes $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $directory/asap7sc7p5t_[format $pattern $vt $process]
    }
  }
  lappend files $directory/fakeregfile_128x64.lib
  return $files
}

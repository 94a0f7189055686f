# ----------------------------------------------------------------------------
# view_derates.tcl  The SDC's derates on a timing view's setup and hold values
# ----------------------------------------------------------------------------
# Sourced by abstract.tcl after write_timing_model, in the same session.
#
# write_timing_model writes nominal delays: the SDC's early and late derates
# do not reach its arcs (on run 40's slow view, pma_data[153] reads a setup
# value of -154.0 ps, the nominal -156.7 ps of its worst path, against
# -135.2 ps with the derates). A clock-to-output arc is a cell delay of the
# view, which the top derates like any other cell; a setup or hold value is a
# check, which it does not. Left so, the top reads each input's window wider
# than flat timing of both levels does, by 5% of the capture clock's delay
# and of the data's delay inside the level on each side.
#
# Each input's setup and hold values therefore take the difference that the
# derates make on its worst path inside the level, measured twice on one
# endpoint: once as the SDC sets them and once at 1.0.
#   setup:  data delay late  - nominal  +  nominal clock delay - early one
#   hold:   clock delay late - nominal  +  nominal data delay  - early one
# The data delay counts from the input, the clock delay from the clock input
# (the view's related pin); the same difference goes to the rise and fall
# values. An input whose checks the view holds but whose path is not found
# stops the run.

namespace eval view_derates {
  # Seconds to the view's time unit
  variable scale 1e12
}

# Worst check path from a port: {endpoint data_delay clock_delay} in seconds,
# or an empty list where the port reaches no timing check
proc view_derates::measure {port min_max {endpoint ""}} {
  if {$endpoint eq ""} {
    set ends [find_timing_paths -from $port -path_delay $min_max \
      -group_path_count 50 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from $port -to $endpoint -path_delay $min_max \
      -group_path_count 1 -endpoint_path_count 1]
  }
  foreach end $ends {
    if {![$end is_check]} {
      continue
    }
    set path [$end path]
    set start [$path start_path]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    return [list [get_full_name [$end pin]] $data [$end target_clk_delay]]
  }
  return {}
}

# Derates that the SDC gave, set to 1.0 on the design and every library cell
proc view_derates::nominal {} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
  set cells [get_lib_cells */*]
  set_timing_derate -early 1.0 -cell_delay $cells
  set_timing_derate -late 1.0 -cell_delay $cells
}

# Corrections for every data input, in the view's time unit:
# dict port -> {setup delta hold delta}
proc view_derates::corrections {} {
  variable scale
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set measured [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach {check min_max} {setup max hold min} {
      set found [measure $port $min_max]
      if {[llength $found] > 0} {
        dict set measured $name $check $found
      }
    }
  }
  nominal
  set result [dict create]
  dict for {name checks} $measured {
    set port [get_ports $name]
    dict for {check found} $checks {
      lassign $found endpoint data clock
      set min_max [expr {$check eq "setup" ? "max" : "min"}]
      set again [measure $port $min_max $endpoint]
      if {[llength $again] == 0} {
        error "view_derates: no nominal $check path from $name to $endpoint"
      }
      lassign $again - data_nominal clock_nominal
      if {$check eq "setup"} {
        set delta [expr {($data - $data_nominal) + ($clock_nominal - $clock)}]
      } else {
        set delta [expr {($clock - $clock_nominal) + ($data_nominal - $data)}]
      }
      dict set result $name $check [expr {$delta * $scale}]
    }
  }
  return $result
}

# The view with each input's setup and hold values moved by its correction
proc view_derates::apply {lib_file corrections} {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "view_derates: $lib_file is not in ps"
  }
  set pin ""
  set check ""
  set moved 0
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set check ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> kind]} {
      if {![dict exists $corrections $pin $kind]} {
        error "view_derates: $pin has a $kind value but no measured path"
      }
      set check $kind
      incr moved
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
      set delta [dict get $corrections $pin $check]
      set shifted {}
      foreach value [split $numbers ","] {
        lappend shifted [format %.5f [expr {[string trim $value] + $delta}]]
      }
      set line "$head[join $shifted {, }]$tail"
    }
    lappend lines $line
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $lines "\n"]
  close $out
  return $moved
}

proc view_derates::run {lib_file} {
  set corrections [corrections]
  set moved [apply $lib_file $corrections]
  set setup {}
  set hold {}
  dict for {name checks} $corrections {
    if {[dict exists $checks setup]} {
      lappend setup [dict get $checks setup]
    }
    if {[dict exists $checks hold]} {
      lappend hold [dict get $checks hold]
    }
  }
  foreach {check values} [list setup $setup hold $hold] {
    if {[llength $values] > 0} {
      set sorted [lsort -real $values]
      puts [format "view_derates: %s values of %d inputs moved by %.1f to %.1f ps" \
        $check [llength $values] [lindex $sorted 0] [lindex $sorted end]]
    }
  }
  puts "view_derates: $moved setup and hold arcs in $lib_file"
}

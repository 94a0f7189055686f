# ----------------------------------------------------------------------------
# vt_swap.tcl  Threshold-voltage swaps on the worst paths of a routed database
# ----------------------------------------------------------------------------
# The kit's three threshold voltages share each cell's footprint, pins and
# routing obstructions (they differ in the RVTN/LVTN/SLVTN marker layers
# alone), so a swap leaves every wire where it is and needs no placement or
# route. A setup path gets faster cells only where the hold slack at the
# cell's output stays above the margin; a hold path gets slower cells only
# where the setup slack stays above its margin, at every pin of the cell.
# Clock gates and the clock network keep their cells. Needs timing with both
# corners, the SDC read after the parasitics.

namespace eval vt_swap {
  variable swaps {}
  variable log_prefix "VT:"
}

proc vt_swap::log {message} {
  variable log_prefix
  puts "$log_prefix $message"
}

# {base vt} of a master such as AND4x1_ASAP7_75t_R, or {} for any other
proc vt_swap::split_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# Kit cells that drive no clock: logic, buffers and registers, not the
# clock gates or the tree's buffers
proc vt_swap::swappable {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return 0
  }
  if {[llength [split_master [get_name $cell]]] == 0} {
    return 0
  }
  if {[string match ICG* [get_name $cell]]} {
    return 0
  }
  foreach pin [output_pins $inst] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

proc vt_swap::output_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Worst slack over all pins of a cell, for max (setup) or min (hold): its
# outputs for the paths through it, and a register's data and scan inputs
# for its own setup or hold time, which follows its threshold voltage
proc vt_swap::cell_slack {inst side} {
  set worst 1e30
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

proc vt_swap::replace {inst vt} {
  variable swaps
  set old [get_name [$inst liberty_cell]]
  lassign [split_master $old] base from
  set new $base$vt
  replace_cell $inst $new
  lappend swaps [list [get_full_name $inst] $old $new]
}

proc vt_swap::undo {inst old} {
  variable swaps
  replace_cell $inst $old
  set swaps [lrange $swaps 0 end-1]
}

# {endpoint cells} of each path end, read before any swap: a swap
# invalidates the path ends that timing returned
proc vt_swap::path_work {paths} {
  set work {}
  foreach path_end $paths {
    lappend work [list [get_property $path_end endpoint] [path_cells $path_end]]
  }
  return $work
}

proc vt_swap::endpoint_slack {pin side} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $side] 0] slack]
}

# Data-path cells of a path end, the largest stage delay first. A path's
# points start at the launching register's output, whose clock-to-output
# delay they do not give, so that register comes last.
proc vt_swap::path_cells {path_end} {
  set stages {}
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_driver]} {
      set inst [$pin instance]
      if {[swappable $inst]} {
        set delay [expr {$last eq "" ? 0.0 : $arrival - $last}]
        lappend stages [list $delay $inst]
      }
    }
    set last $arrival
  }
  set cells {}
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lappend cells [lindex $stage 1]
  }
  return $cells
}

# Cells along the paths under a slack bound, each set to the first
# threshold voltage of its choices that keeps the other check's slack at
# every pin of the cell: faster cells on setup paths (side max) within the
# hold margin, slower ones on hold paths (side min) within the setup
# target. Returns the number of swaps.
proc vt_swap::repair {side bound guard max_paths} {
  if {$side eq "max"} {
    set check setup
    set other min
    set choices {R {SL L} L {SL} SL {}}
  } else {
    set check hold
    set other max
    set choices {SL {R L} L {R} R {}}
  }
  set count 0
  set paths [find_timing_paths -path_delay $side -group_path_count $max_paths \
               -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
  log "[llength $paths] $check paths under $bound ps"
  set tried [dict create]
  foreach item [path_work $paths] {
    lassign $item endpoint cells
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      if {[endpoint_slack $endpoint $side] >= $bound} {
        break
      }
      set old [get_name [$inst liberty_cell]]
      lassign [split_master $old] base vt
      foreach choice [dict get $choices $vt] {
        replace $inst $choice
        if {[cell_slack $inst $other] >= $guard} {
          incr count
          break
        }
        undo $inst $old
      }
    }
  }
  return $count
}

# Drivers of the nets whose pins are over their slew limit, set to SLVT
# where the hold slack at every pin of the driver stays above the margin
# and the worst slew of its net falls. Returns the number of swaps.
proc vt_swap::slew {hold_margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set lines 0
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr lines
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "VT: unread slew line: $line"
    }
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  log "$lines pins over their slew limit, [dict size $drivers] drivers"
  set count 0
  dict for {name driver} $drivers {
    set inst [$driver instance]
    if {![swappable $inst]} {
      continue
    }
    set old [get_name [$inst liberty_cell]]
    if {[lindex [split_master $old] 1] eq "SL"} {
      continue
    }
    set net [get_nets -of_objects $driver]
    set before [net_slew $net]
    replace $inst SL
    if {[cell_slack $inst min] >= $hold_margin && [net_slew $net] < $before} {
      incr count
    } else {
      undo $inst $old
    }
  }
  return $count
}

proc vt_swap::net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock-tree cells named by a level's VT_SWAP_CLOCK_TCL, swapped to another
# threshold voltage to move a subtree's arrival: a slower one delays it more
# at the slow corner than at the fast one. Every name must match a cell.
proc vt_swap::clock_cells {patterns vt} {
  set count 0
  foreach pattern $patterns {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
      error "VT: no clock cell matches $pattern"
    }
    foreach inst $cells {
      set old [get_name [$inst liberty_cell]]
      if {[llength [split_master $old]] == 0} {
        error "VT: [get_full_name $inst] ($old) has no threshold-voltage twin"
      }
      if {[lindex [split_master $old] 1] ne $vt} {
        replace $inst $vt
        incr count
      }
    }
  }
  log "$count clock cells to $vt"
  return $count
}

proc vt_swap::write_list {file_name} {
  variable swaps
  set channel [open $file_name w]
  puts $channel "# instance from to"
  foreach swap $swaps {
    puts $channel [join $swap " "]
  }
  close $channel
}

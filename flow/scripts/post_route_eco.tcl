# ----------------------------------------------------------------------------
# post_route_eco.tcl  Setup and hold repair on the routed database
# ----------------------------------------------------------------------------
# Sourced by eco_stage.tcl on a saved 5_2_route.odb loaded without
# constraints (eco_load). Timing is read from parasitics extracted from the
# routed wires, each corner's SPEF read for its own corner, and the SDC after
# them. Only new and resized cells move; the nets on their pins lose their
# wires and are routed again, incrementally. Global-route repair is skipped in this flow, since
# its estimates did not converge on the memories' pins (runs table, run 9).

source $::env(FLOW_DIR)/scripts/eco_common.tcl

# Placed cells within a margin (um) of the given cells, in their rows and
# the rows above and below
proc eco_neighbours {block cells margin} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int($margin * $units)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry left right inst
        if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  eco_log "[dict size $found] cells beside changed ones"
  return [dict values $found]
}

# Clock-tree edits named by a level's ECO_CLOCK_TCL, made before the repair:
# cells moved here are legalized and routed again like new ones
set ::eco_moved {}

proc eco_find {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in this database"
  }
  return $inst
}

# A clock buffer goes to the median of its loads: one that the tree builder
# left on the far side of a memory from all of its loads drove them over
# long detoured wires
proc eco_move_to_loads {name} {
  set block [ord::get_db_block]
  set inst [eco_find $block $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set box [[$load getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "ECO: $name drives no load"
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  eco_move $inst [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
}

# A cell moved by an offset in um, such as a clock load off a supply
# drop's worst point
proc eco_move_by {name dx dy} {
  set block [ord::get_db_block]
  set inst [eco_find $block $name]
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  eco_move $inst [expr {$x + int($dx * $units)}] [expr {$y + int($dy * $units)}]
}

# Clock buffers moved to another driver of the same tree: the old and the
# new driver's nets are routed again with those of the moved buffers
proc eco_reconnect {names driver_name} {
  set block [ord::get_db_block]
  set driver [eco_find $block $driver_name]
  set target ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set target [$iterm getNet]
    }
  }
  if {$target eq "" || $target eq "NULL"} {
    error "ECO: $driver_name drives no net"
  }
  foreach name $names {
    set inst [eco_find $block $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "ECO: $name has [llength $inputs] connected inputs, not one"
    }
    set iterm [lindex $inputs 0]
    set old [$iterm getNet]
    foreach other [$old getITerms] {
      if {[$other isOutputSignal]} {
        lappend ::eco_moved [[$other getInst] getName]
      }
    }
    $iterm disconnect
    $iterm connect $target
    lappend ::eco_moved $name
    eco_log "moved $name from net [$old getName] to [$target getName]"
  }
  lappend ::eco_moved [$driver getName]
}

# An output port's buffer next to its port's pin: one that the placer left
# on the far side of a memory took its wire round the memory's edge
proc eco_move_to_port {name} {
  set block [ord::get_db_block]
  set inst [eco_find $block $name]
  set port ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port $bterm
      }
    }
  }
  if {$port eq ""} {
    error "ECO: $name drives no port"
  }
  set box [$port getBBox]
  set die [$block getDieArea]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  # The row below the die's edge on the pin's side, legalized with the rest
  set y [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2 ?
    [$box yMin] - 2 * [$master getHeight] : [$box yMax] + [$master getHeight]}]
  eco_move $inst $x $y
}

# A cell moved to a point in um, such as a buffer that drives one far load
# moved to the middle of its input and output wires
proc eco_move_to {name x y} {
  set block [ord::get_db_block]
  set inst [eco_find $block $name]
  set units [$block getDbUnitsPerMicron]
  eco_move $inst [expr {$x * $units}] [expr {$y * $units}]
}

# A cell given another master of its function, such as a stronger clock
# buffer; it is legalized and routed again like a new cell
proc eco_resize {name master_name} {
  set block [ord::get_db_block]
  set inst [eco_find $block $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "ECO: $name ($old) cannot take $master_name"
  }
  lappend ::eco_moved $name
  eco_log "resized $name from $old to $master_name"
}

# Repeaters on nets whose wire alone takes a load's slew over the limit.
# A long net's own resistance and capacitance give most of the slew and
# the delay at its far loads (run 40: 350 to 365 ps of slew behind BUFx6f
# drivers whose output slew is about 20 ps, and 109 to 117 ps of wire
# delay on the worst setup paths), so a stronger driver helps little; a
# repeater halfway between the driver and the far loads quarters each
# half's wire delay.
#
# The position of a pin, in database units
proc eco_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A net's listed loads move to a new buffer halfway from the net's driver
# (a cell's or a memory's pin) to their centre; the driver keeps the other
# loads. A net driven by a port has no cell driver and is left, with a
# line in the log.
proc eco_split_net {name loads cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    eco_log "split: net $name left, [llength $drivers] cell drivers"
    return 0
  }
  lassign [eco_pin_xy [lindex $drivers 0]] x0 y0
  set xs 0.0
  set ys 0.0
  foreach pin $loads {
    lassign [eco_pin_xy $pin] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set n [llength $loads]
  set x [expr {($x0 + $xs / $n) / 2.0 / $units}]
  set y [expr {($y0 + $ys / $n) / 2.0 / $units}]
  set buffer eco_split_[incr ::eco_split_count]
  insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
    -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
  lappend ::eco_moved $buffer
  eco_log [format "split: %s at (%.1f, %.1f) um drives %d of the loads of %s" \
    $buffer $x $y $n $name]
  return 1
}
set ::eco_split_count 0

# Every net with a load over the threshold (ps) at any corner gets a
# repeater for those loads. The limit is Liberty's (320 ps); a design limit
# at the threshold lists the pins above it, and a design limit far above
# Liberty's leaves Liberty's binding again.
proc eco_split_slow_nets {threshold cell} {
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set far [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    dict set far [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $pin
  }
  set count 0
  dict for {name named} $far {
    incr count [eco_split_net $name [dict values $named] $cell]
  }
  eco_log "split: $count repeaters on nets with loads over $threshold ps"
}

proc eco_move {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x0 y0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_moved [$inst getName]
  eco_log [format "moved %s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc eco_run {} {
  set block [ord::get_db_block]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # Cells and their masters before repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  eco_extract 5_2_eco_before
  eco_read_sdc
  eco_report "before"

  # A database read afresh may have lost the global routes of its nets
  if {![grt::have_routes]} {
    log_cmd read_guides $::env(RESULTS_DIR)/route.guide
  }
  # Run 28's clock nets routed again by the incremental route came out on
  # the lower layers, with 45% more resistance on one level-2 net, so a
  # level may keep its clock nets between branch points on upper layers
  if {[env_var_exists_and_non_empty ECO_CLOCK_LAYERS]} {
    log_cmd set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
  }
  log_cmd global_route -start_incremental

  if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
    log_cmd source $::env(ECO_CLOCK_TCL)
  }
  if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
    log_cmd source $::env(ECO_EDIT_TCL)
  }

  # ECO_REPAIR = 0 makes a round of the clock edits alone, so that the
  # repair of the next round sees the moved tree in extracted parasitics;
  # ECO_REPAIR = design repairs slew, capacitance and fanout alone, where
  # the setup and hold misses left are ones that the repair would trade
  # against each other (the top's pma_* inputs, runs record section 45)
  if {![env_var_equals ECO_REPAIR 0]} {
    source $::env(FLOW_DIR)/scripts/memory_clock_gates.tcl
    upsize_memory_clock_gates
    log_cmd repair_design -verbose
    if {![env_var_equals ECO_REPAIR design]} {
      set hold_margin $::env(HOLD_SLACK_MARGIN)
      log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -repair_tns 100 -skip_buffer_removal -verbose
      log_cmd repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
    }
  }

  # New and resized cells are legalized around the fixed rest. Where they
  # don't fit, the rest may move too, and moved cells count as changed.
  set changed {}
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [[$inst getMaster] getName] ||
        $name in $::eco_moved} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_log "[llength $changed] new or resized cells"
  if {[llength $changed] == 0 && ![env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    log_cmd global_route -end_incremental
    return
  }
  set fitted [expr {![catch {detailed_placement}]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$fitted} {
    eco_log "new cells did not fit among fixed ones, legalizing all"
    log_cmd detailed_placement
  }
  foreach inst $locked {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
      lappend changed $inst
    }
  }
  eco_log "[llength $changed] new, resized or moved cells"

  # The global route is closed before any wire goes: a destroyed wire marks
  # its net for the incremental global route, and 78,264 nets at once
  # stopped run 26 on GRT-0232 (congestion) without the full route's
  # congestion iterations
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_eco.rpt

  # Nets on the pins of changed cells are routed again, and those of their
  # neighbours too: run 16 stopped with DRT-1231 (no access point) on an
  # untouched pin beside a new cell, whose old wire blocked the new access.
  # Run 21 stopped so too after 80 minutes on 19,045 such nets, so a level
  # may ask for every signal wire to go (ECO_REROUTE = all); the global
  # routes stay and the detailed router starts afresh from them.
  set nets [dict create]
  if {[env_var_equals ECO_REROUTE all]} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  } else {
    foreach inst [concat $changed [eco_neighbours $block $changed 1.0]] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  # ECO_REROUTE_NETS names nets of a routing violation that the last
  # detailed route left, to be routed again with the rest
  if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
    foreach name $::env(ECO_REROUTE_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name to route again"
      }
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_log "[dict size $nets] nets to route again"
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  log_cmd detailed_route {*}$arguments

  eco_extract 5_2_eco_after
  eco_report "after"
}

eco_run

# ECO on the routed database, ahead of fill (PRE_FILLCELL_TCL): the last setup and hold misses after detailed
# routing are repaired here, on parasitics extracted from the routed wires.
#
# 1. Extraction with the platform's OpenRCX rules and via resistances, in a session of its own
#    (flow/eco_extract.tcl), and the SPEF read for each corner.
# 2. Setup at the slow corner: the cells of every failing path take their SLVT twin, which has the same
#    footprint and pins, so no wire changes. A swap that leaves a hold miss at the fast corner is taken back.
# 3. Hold at the fast corner, where an endpoint fails: a delay cell in front of each endpoint within the margin,
#    legalized with every other cell locked, and its two nets routed again by incremental global and detailed
#    routing. Skipped when no endpoint fails hold after step 2. repair_timing is not used here: on the routed
#    database it builds its parasitics from the global routes, and it stopped with RSZ-0074 in a trial.
# 4. Slew: before step 2, the driver of each net with a pin over its slew limit takes its SLVT twin.
#
# The hook is sourced inside a procedure, so the state it shares lives in ::fhc_eco.

namespace eval ::fhc_eco {
  variable setup_margin 5.0
  variable hold_margin 5.0
  variable report [file join $::env(REPORTS_DIR) 5_3_eco.rpt]
  variable spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  variable block [ord::get_db_block]
  variable out
}

proc ::fhc_eco::log {text} {
  variable out
  puts $out $text
  flush $out
  puts "ECO: $text"
}

# worst slack in the Liberty unit (ps)
proc ::fhc_eco::worst {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# The database is extracted in a session of its own (flow/eco_extract.tcl), since OpenRCX reorders the wires
# of the database that it extracts.
proc ::fhc_eco::extract {odb} {
  variable spef
  set ::env(FHC_ECO_ODB) $odb
  set ::env(FHC_ECO_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(FHC_FLOW_DIR)/eco_extract.tcl \
    >& [file join $::env(LOG_DIR) 5_3_eco_extract.log]
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc ::fhc_eco::summary {when} {
  set setup [worst max]
  set hold [worst min]
  log [format "%-28s setup WNS %7.1f ps (%d endpoints), hold WNS %7.1f ps (%d endpoints)" $when \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

proc ::fhc_eco::twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[string match ICG* $name] || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# cells of the data path of every path failing setup by more than the margin, endpoint cells left out
proc ::fhc_eco::setup_cells {} {
  variable setup_margin
  set cells [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  foreach path $paths {
    set end_inst [[get_property $path endpoint] instance]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq $end_inst} {
        continue
      }
      dict set cells [[sta::sta_to_db_inst $inst] getName] 1
    }
  }
  return [list [llength $paths] [dict keys $cells]]
}

proc ::fhc_eco::setup_swaps {} {
  variable block
  set swapped [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    lassign [setup_cells] npaths names
    if {$npaths == 0} {
      break
    }
    set count 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set twin [twin $master]
      if {$twin eq ""} {
        continue
      }
      dict set swapped $name [$master getName]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr count
    }
    log "setup pass $pass: $npaths endpoints within the margin, $count cells to SLVT"
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# The driver of every net with a pin over its slew limit takes its SLVT twin. Parasitics extracted from the
# routed wires are larger than the global route's estimate, so a few long nets that repair left just under the
# limit come out over it.
proc ::fhc_eco::slew_swaps {} {
  variable block
  set swapped [dict create]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set text [with_output_to_variable report {report_check_types -max_slew -violators -digits 3}]
    set drivers [dict create]
    set over 0
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      incr over
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "ECO: pin $name of the slew report not found"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [[sta::sta_to_db_inst [$driver instance]] getName] 1
      }
    }
    set count 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set twin [twin [$inst getMaster]]
      if {$twin eq "" || [dict exists $swapped $name]} {
        continue
      }
      dict set swapped $name [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr count
    }
    log "slew pass $pass: $over pins over their limit, [dict size $drivers] drivers, $count to SLVT"
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# a swapped cell on a path failing hold goes back to its old master
proc ::fhc_eco::hold_undo {swapped} {
  variable hold_margin
  set undone 0
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  # Paths found before a change are stale after it, so the cells are collected first.
  set names [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  foreach name [dict keys $names] {
    if {[dict exists $swapped $name]} {
      [$::fhc_eco::block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr undone
    }
  }
  log "hold: $undone swapped cells on paths within the hold margin taken back"
  return $swapped
}

# Each endpoint that misses hold by the margin at the fast corner gets a delay cell in front of its pin, the
# smallest that clears the margin without taking the pin's setup slack under the margin. The timing of the new
# nets is judged without their wires until the routed database is extracted again.
proc ::fhc_eco::hold_buffers {} {
  variable block
  variable hold_margin
  variable setup_margin
  variable out
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set added {}
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    lappend pins [get_property $path endpoint]
  }
  # the pins stay valid when the timing graph changes; the paths found above don't
  set n 0
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      log "hold: [get_full_name $pin] is a port; left"
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set id [incr n]
    set start [get_property $pin slack_min]
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -buffer_name eco_hold_$id \
      -net_name eco_hold_net_$id -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # insert_buffer may append a number to the names that it is given, so the cell is found as the pin's driver
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set chosen [lindex $cells 0]
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set chosen $cell
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
    # a cell that takes setup under the margin gives way to the next smaller one
    while {[get_property $pin slack_max] < $setup_margin && $chosen ne [lindex $cells 0]} {
      set chosen [lindex $cells [expr {[lsearch $cells $chosen] - 1}]]
      $buffer swapMaster [[ord::get_db] findMaster $chosen]
    }
    lappend added $buffer
    puts $out [format "  hold %s: %.1f -> %.1f ps with %s (setup %.1f ps)" $name $start \
      [get_property $pin slack_min] $chosen [get_property $pin slack_max]]
  }
  log "hold: [llength $added] delay cells inserted"
  return $added
}

# The new cells are legalized with every other cell locked, the wires of their nets are destroyed, and those nets
# are routed again by incremental global and detailed routing.
proc ::fhc_eco::route_new {added} {
  variable block
  source $::env(FHC_FLOW_DIR)/global_route_pre.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
  global_route -start_incremental

  set locked {}
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set destroyed 0
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  log "routing: wires of $destroyed nets destroyed"
  global_connect
  global_route -end_incremental

  set args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$args
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the incremental route"
  }
}

proc ::fhc_eco::run {} {
  variable out
  variable report
  variable spef
  variable setup_margin
  variable hold_margin
  set out [open $report w]
  log "ECO on the routed database: setup margin $setup_margin ps at the slow corner, hold margin $hold_margin ps"
  set_propagated_clock [all_clocks]
  extract [file join $::env(RESULTS_DIR) 5_2_route.odb]
  summary "routed"

  set slew_swapped [slew_swaps]
  summary "after the slew swaps"
  set swapped [setup_swaps]
  summary "after the SLVT swaps"
  set swapped [hold_undo $swapped]
  lassign [summary "after the hold undo"] setup hold
  set text [with_output_to_variable report {report_check_types -max_slew -violators -digits 3}]
  log "slew: [regexp -all {VIOLATED} $report] pins over their limit after the swaps"
  set swapped [dict merge $slew_swapped $swapped]
  log "[dict size $swapped] cells swapped to SLVT in all"
  foreach name [lsort [dict keys $swapped]] {
    puts $out "  swap $name [dict get $swapped $name] -> [[[$::fhc_eco::block findInst $name] getMaster] getName]"
  }

  if {$setup < 0} {
    log "setup: [sta::endpoint_violation_count max] endpoints still fail after the swaps; no further setup repair"
  }
  # Delay cells go in only where hold fails, since their nets must be routed again, which takes as long as a
  # first pass of detailed routing; they then clear the margin. A delay cell unloads the net that it leaves,
  # whose other pins then switch earlier, so passes repeat.
  set added {}
  for {set pass 1} {$pass <= 4 && ($hold < 0 || ($pass > 1 && $hold < $hold_margin))} {incr pass} {
    lappend added {*}[hold_buffers]
    lassign [summary "after delay cell pass $pass"] setup hold
  }
  if {[llength $added]} {
    route_new $added
    set routed [file join $::env(RESULTS_DIR) 5_2_route_eco_routed.odb]
    orfs_write_db $routed
    extract $routed
    summary "after the incremental route"
  } else {
    log "no routing change"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  close $out
}

::fhc_eco::run

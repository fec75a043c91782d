# ECO on the routed database, ahead of fill (PRE_FILLCELL_TCL): the last slew and setup misses after detailed
# routing are repaired here, on parasitics extracted from the routed wires.
#
# 1. Extraction with the platform's OpenRCX rules and via resistances, in a session of its own
#    (flow/eco_extract.tcl), and the SPEF read for each corner.
# 2. Slew: the driver of each net with a pin over its slew limit takes its SLVT twin, which has the same
#    footprint and pins, so no wire changes.
# 3. Setup at the slow corner: the cells of every failing path take their SLVT twin. A swap that leaves a hold
#    miss at the fast corner is taken back.
# The stage changes no wire. Hold is repaired before routing with a margin, and a hold miss left here is
# reported and goes to sign-off as it is. The report gives hold under the implementation constraints, whose
# margins sign-off does not have, and then under the sign-off constraints of each mode (flow/eco_hold.tcl). repair_timing is not used here: on the routed database it builds its
# parasitics from the global routes, and it stopped with RSZ-0074 in a trial.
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

# hold under the sign-off constraints, each mode in a session of its own, both at once
proc ::fhc_eco::signoff_hold {odb} {
  variable spef
  set constraints [file dirname $::env(FHC_FUNC_SDC)]
  set threads [expr {max(1, $::env(NUM_CORES) / 2)}]
  set script {}
  foreach mode {func shift} {
    append script "FHC_MODE=$mode FHC_SDC=[file join $constraints fhc_$mode.sdc] openroad -no_init -no_splash -exit\
      -threads $threads $::env(FHC_FLOW_DIR)/eco_hold.tcl > [file join $::env(LOG_DIR) 5_3_eco_hold_$mode.log] 2>&1 &\n"
    append script "${mode}_session=\$!\n"
  }
  append script {wait $func_session; func=$?; wait $shift_session; shift=$?; test $func -eq 0 && test $shift -eq 0}
  set ::env(FHC_ECO_ODB) $odb
  set ::env(FHC_ECO_SPEF) $spef
  if {[catch {exec sh -c $script} message]} {
    error "ECO: sign-off hold sessions failed ($message)"
  }
  foreach mode {func shift} {
    set in [open [file join $::env(LOG_DIR) 5_3_eco_hold_$mode.log]]
    set lines [regexp -all -inline -line {^sign-off hold .*$} [read $in]]
    close $in
    if {[llength $lines] != 2} {
      error "ECO: the sign-off hold session of $mode gave [llength $lines] of its 2 lines"
    }
    foreach line $lines {
      log $line
    }
  }
}

proc ::fhc_eco::summary {when} {
  set setup [worst max]
  set hold [worst min]
  log [format "%-28s setup WNS %7.1f ps (%d endpoints), implementation hold WNS %7.1f ps (%d endpoints)" $when \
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

proc ::fhc_eco::run {} {
  variable out
  variable report
  variable spef
  variable setup_margin
  variable hold_margin
  set out [open $report w]
  log "ECO on the routed database: setup margin $setup_margin ps at the slow corner, hold margin $hold_margin ps"
  log "timed under the implementation constraints, whose hold margins on the scan inputs (30 ps) and the SRAM\
    clock pins (12 ps) sign-off does not have, so their hold is no sign-off figure"
  set_propagated_clock [all_clocks]
  extract [file join $::env(RESULTS_DIR) 5_2_route.odb]
  summary "routed"

  set slew_swapped [slew_swaps]
  summary "after the slew swaps"
  set swapped [setup_swaps]
  summary "after the SLVT swaps"
  set swapped [hold_undo $swapped]
  lassign [summary "after the hold undo"] setup hold
  with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 3}
  log "slew: [regexp -all {VIOLATED} $slew_report] pins over their limit after the swaps"
  set swapped [dict merge $slew_swapped $swapped]
  log "[dict size $swapped] cells swapped to SLVT in all"
  foreach name [lsort [dict keys $swapped]] {
    puts $out "  swap $name [dict get $swapped $name] -> [[[$::fhc_eco::block findInst $name] getMaster] getName]"
  }

  if {$setup < 0} {
    log "setup: [sta::endpoint_violation_count max] endpoints still fail after the swaps; no further setup repair"
  }
  if {$hold < 0} {
    log "hold: [sta::endpoint_violation_count min] endpoints within the implementation margins; not repaired here"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  signoff_hold $::env(RESULTS_DIR)/5_2_route_eco.odb
  close $out
}

::fhc_eco::run

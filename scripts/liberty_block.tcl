# FHC_ODB, FHC_SPEF: the routed block and its parasitics
# FHC_LIBS: the Liberty files of one corner, standard cells and macros
# FHC_SDC: the functional constraints that the models were written from (no driving cell)
# FHC_FIGURES: the file to write, read by scripts/liberty_model.tcl

# The block is timed flat under the sign-off constraints, with their variation and uncertainty, every output
# at the same load and no driving cell, as the models are written. The port budgets are then counted from the
# clock's late and early mean register arrival, as the chip sees them, and not from a register of the block,
# with which the chip's registers share no clock path.
set port_load 10.0

# port delays and clock uncertainty as a written SDC holds them: {port {clock {min|max value}}}
proc written_constraints {file} {
  set delays {}
  set uncertainty {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> direction value options port]} {
      if {![regexp {^-clock \[get_clocks \{(\w+)\}\] (?:-(min|max) )?-add_delay( -reference_pin \[get_pins \{[^\}]+\}\])?$} \
          $options -> clock side reference]} {
        error "unparsed port delay: $line"
      }
      dict set delays $port direction $direction
      dict set delays $port clock $clock
      foreach each [expr {$side eq "" ? {min max} : $side}] {
        dict set delays $port $each $value
      }
      dict set delays $port referenced [expr {$reference ne ""}]
    } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\w+)$} $line -> side value clock]} {
      dict set uncertainty $clock [string range $side 1 end] $value
    } elseif {[regexp {^set_(input|output)_delay|^set_clock_uncertainty} $line]} {
      error "unparsed line: $line"
    }
  }
  close $in
  return [list $delays $uncertainty]
}

# port delays from the budgets and the late and early mean arrival of the clock
proc anchored_delays {direction maximum minimum means} {
  if {$direction eq "input"} {
    return [list [expr {$maximum + [dict get $means late]}] [expr {$minimum + [dict get $means early]}]]
  }
  return [list [expr {$maximum - [dict get $means early]}] [expr {$minimum - [dict get $means late]}]]
}

proc port_slacks {port} {
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $port $property]
  }
  return $slacks
}

try {
  if {![llength $::env(FHC_LIBS)]} {
    error "FHC_LIBS names no Liberty file"
  }
  foreach lib_file $::env(FHC_LIBS) {
    read_liberty $lib_file
  }
  read_db $::env(FHC_ODB)
  read_spef $::env(FHC_SPEF)
  tee -variable annotation -quiet {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation gave no count"
  }
  puts "parasitics from $::env(FHC_SPEF), $unannotated drivers without parasitics"

  set ::clock_tree_built 1
  read_sdc $::env(FHC_SDC)
  set_propagated_clock [all_clocks]
  set_load $port_load [all_outputs]

  # The mode bounds each reset by a max delay that ignores the clock latency, which no Liberty arc can carry,
  # so the resets are timed against their clock like the models' arcs. Hold stays false on them.
  foreach reset {rst_n presetn} {
    unset_path_exceptions -setup -from [get_ports $reset]
  }

  set written $::env(FHC_FIGURES).sdc
  write_sdc -no_timestamp -digits 4 $written
  lassign [written_constraints $written] budgets uncertainty

  # clocks and the mean arrival that the budgets count from
  set clock_ports {}
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] $name
    }
    dict set means $name mean [mean_clock_arrival $name]
    foreach side {setup hold} {
      if {![dict exists $uncertainty $name $side]} {
        error "the constraints give $name no $side uncertainty"
      }
    }
  }

  # The chip's registers are clocked at the mean arrival with the same variation as the block's, so the late
  # and the early mean over the sinks that the constraints count are taken: inputs launch late for setup and
  # early for hold, outputs are captured early for setup and late for hold.
  set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {name mean} $means {
    set late {}
    set early {}
    dict for {pin corners} [dict get $sinks $name] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    if {abs(($late + $early) / 2 - [dict get $mean mean]) > 0.5} {
      error "the late and early arrival of $name do not bracket its mean arrival"
    }
    dict set means $name late $late
    dict set means $name early $early
  }

  set ports {}
  set macro_ends {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name] || $direction in {power ground}} {
      continue
    }
    if {$direction ni {input output}} {
      error "$name is an $direction port, which the models cannot time"
    }
    if {![dict exists $budgets $name]} {
      if {$name ne "scan_en"} {
        error "the constraints give $name no port delay"
      }
      dict set ports $name [list $direction "" 0 0 {INF INF INF INF}]
      continue
    }
    set budget [dict get $budgets $name]
    if {[dict get $budget direction] ne $direction || ![dict exists $budget min] || ![dict exists $budget max]} {
      error "the port delays of $name are incomplete"
    }

    # worst paths that begin or end at a macro
    foreach path_delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
        set side endpoint
      } else {
        set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
        set side startpoint
      }
      foreach end $ends {
        set pin [get_property $end $side]
        if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend macro_ends "$name ([get_full_name [$pin instance]])"
        }
      }
    }
    dict set ports $name [list $direction [dict get $budget clock] [dict get $budget max] [dict get $budget min] \
      [port_slacks $port]]
  }

  # the same budgets from the mean arrival
  dict for {name values} $ports {
    lassign $values direction clock maximum minimum
    if {$clock eq ""} {
      continue
    }
    lassign [anchored_delays $direction $maximum $minimum [dict get $means $clock]] maximum minimum
    set port [get_ports $name]
    set_${direction}_delay -max $maximum -clock $clock $port
    set_${direction}_delay -min $minimum -clock $clock $port
  }
  write_sdc -no_timestamp -digits 4 $written
  lassign [written_constraints $written] anchored
  file delete $written
  dict for {name values} $ports {
    lassign $values direction clock
    if {$clock eq ""} {
      continue
    }
    if {[dict get $anchored $name referenced]} {
      error "$name keeps a port delay against a register of the block"
    }
    set expected [anchored_delays $direction {*}[lrange $values 2 3] [dict get $means $clock]]
    foreach side {max min} expected $expected {
      if {abs([dict get $anchored $name $side] - $expected) > 1e-3} {
        error "$name has a $side delay of [dict get $anchored $name $side], not $expected"
      }
    }
  }

  set out [open $::env(FHC_FIGURES) w]
  puts $out "load $port_load"
  dict for {source clock} $clock_ports {
    puts $out [list clock $clock $source [get_property [get_clocks $clock] period] \
      [dict get $means $clock late] [dict get $means $clock early] \
      [dict get $uncertainty $clock setup] [dict get $uncertainty $clock hold]]
  }
  dict for {name values} $ports {
    set slacks {INF INF INF INF}
    if {[lindex $values 1] ne ""} {
      set slacks [port_slacks [get_ports $name]]
    }
    puts $out [list port $name {*}$values $slacks]
  }
  close $out
} on error {message} {
  puts "FAIL liberty: cannot time the block ($message)"
  exit 1
}

puts "[dict size $ports] ports timed flat; mean register arrival, late and early:\
  [join [lmap {clock mean} $means {format "%s %.1f and %.1f ps" $clock [dict get $mean late] [dict get $mean early]}] {, }]"

# The macros have a typical-only model, so a port figure through one would be an estimate, which the models'
# header rules out.
if {[llength $macro_ends]} {
  puts "FAIL liberty: the worst path of [llength $macro_ends] ports begins or ends at a macro: [join [lrange $macro_ends 0 4] {, }]"
  exit 1
}
puts "no port's worst path begins or ends at a macro"

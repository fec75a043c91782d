# FHC_LIBERTY: the late model to check, read with -max
# FHC_EARLY_LIBERTY: the early model, read with -min (empty: the late model serves both)
# FHC_FIGURES: the flat block's budgets and slacks at the same corner, from scripts/liberty_block.tcl
# FHC_WRAPPER: the netlist to write around the model
# FHC_CORNER: the corner's name in the verdict

# The models are timed as the integration notes tell the chip to: one read for the late and one for the early
# side, propagated clocks, the chip's 5% variation on cell and net delays (so on the models' delay arcs) and
# none on timing checks, and the sign-off uncertainty. The port budgets count from the late and early mean
# register arrival, as in the flat timing. A model may be optimistic by 0.5 ps at most and pessimistic by 5 ps
# at most.
set optimistic_limit 0.5
set pessimistic_limit 5.0
set chip_early_derate 0.95
set chip_late_derate 1.05

try {
  set corner $::env(FHC_CORNER)

  # flat figures
  set in [open $::env(FHC_FIGURES)]
  set ports {}
  set clocks {}
  set load ""
  foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
      load { set load [lindex $line 1] }
      clock { dict set clocks [lindex $line 1] [lrange $line 2 7] }
      port { dict set ports [lindex $line 1] [lrange $line 2 end] }
      default { error "unparsed line in $::env(FHC_FIGURES): $line" }
    }
  }
  close $in
  if {$load eq "" || ![dict size $clocks] || ![dict size $ports]} {
    error "$::env(FHC_FIGURES) holds no load, clock or port"
  }

  # the models, in a netlist of their own
  if {$::env(FHC_EARLY_LIBERTY) eq ""} {
    read_liberty $::env(FHC_LIBERTY)
  } else {
    read_liberty -max $::env(FHC_LIBERTY)
    read_liberty -min $::env(FHC_EARLY_LIBERTY)
  }
  set cells [get_lib_cells -quiet */fhc_top]
  if {[llength $cells] != ($::env(FHC_EARLY_LIBERTY) eq "" ? 1 : 2)} {
    error "the models hold [llength $cells] cells fhc_top"
  }
  set cell [lindex $cells 0]
  set declarations {}
  set connections {}
  set names {}
  set model_ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} {
      continue
    }
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        regexp {\[(\d+)\]$} [$member name] -> index
        lappend indices $index
        dict set model_ports [$member name] $direction
      }
      $members finish
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
      dict set model_ports $name $direction
    }
    lappend connections ".$name\($name\)"
    lappend names $name
  }
  $iterator finish
  set out [open $::env(FHC_WRAPPER) w]
  puts $out "module fhc_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  fhc_top u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $::env(FHC_WRAPPER)
  link_design fhc_wrapper

  set failures {}
  set clock_sources [lmap values [dict values $clocks] {lindex $values 0}]
  dict for {name direction} $model_ports {
    if {![dict exists $ports $name] && $name ni $clock_sources} {
      lappend failures "the model has a port $name that the block lacks"
    }
  }
  dict for {name values} $ports {
    if {![dict exists $model_ports $name]} {
      lappend failures "the model lacks the port $name"
    } elseif {[dict get $model_ports $name] ne [lindex $values 0]} {
      lappend failures "$name is an [dict get $model_ports $name] of the model and an [lindex $values 0] of the block"
    }
  }
  if {[llength $failures]} {
    error [join [lrange $failures 0 4] {; }]
  }

  # the chip's view of the block
  # With ideal clocks OpenSTA takes the model's clock tree delay off its arcs, as for a chip whose tree is
  # still to be built, so the clocks are propagated, as in the chip after its tree.
  dict for {clock values} $clocks {
    lassign $values source period late early setup hold
    create_clock -name $clock -period $period [get_ports $source]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early $chip_early_derate
  set_timing_derate -late $chip_late_derate
  set_load $load [all_outputs]
  dict for {name values} $ports {
    lassign $values direction clock maximum minimum
    set port [get_ports $name]
    if {$clock eq ""} {
      foreach clock [dict keys $clocks] {
        if {$direction eq "input"} {
          set_input_delay 0 -clock $clock -add_delay $port
        } else {
          set_output_delay 0 -clock $clock -add_delay $port
        }
      }
      continue
    }
    lassign [lrange [dict get $clocks $clock] 2 3] late early
    if {$direction eq "input"} {
      set_input_delay -max [expr {$maximum + $late}] -clock $clock $port
      set_input_delay -min [expr {$minimum + $early}] -clock $clock $port
    } else {
      set_output_delay -max [expr {$maximum - $early}] -clock $clock $port
      set_output_delay -min [expr {$minimum - $late}] -clock $clock $port
    }
  }

  # comparison, by kind and by port group
  set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  set checks {setup rise setup fall hold rise hold fall}
  set summary {}
  set groups {}
  set untimed 0
  foreach {name values} $ports {
    lassign $values direction clock maximum minimum
    set flat_slacks [lindex $values 5]
    set port [get_ports $name]
    set group "[regsub {\[\d+\]$} $name {}] ($direction)"
    foreach {check edge} $checks property $properties flat $flat_slacks {
      set model [get_property $port $property]
      if {$flat eq "INF" && $model eq "INF"} {
        incr untimed
        continue
      }
      if {$flat eq "INF" || $model eq "INF"} {
        lappend failures "$check $edge of $name is timed in [expr {$flat eq "INF" ? "the model" : "the block"}] only"
        continue
      }
      set kind "$direction $check"
      set difference [expr {$model - $flat}]
      set where "$name $edge"
      if {![dict exists $summary $kind]} {
        dict set summary $kind [list 0 $flat $where $model $where $difference $where $difference $where]
      }
      lassign [dict get $summary $kind] count worst_flat flat_where worst_model model_where \
        most_optimistic optimistic_where most_pessimistic pessimistic_where
      if {$flat < $worst_flat} { lassign [list $flat $where] worst_flat flat_where }
      if {$model < $worst_model} { lassign [list $model $where] worst_model model_where }
      if {$difference > $most_optimistic} { lassign [list $difference $where] most_optimistic optimistic_where }
      if {$difference < $most_pessimistic} { lassign [list $difference $where] most_pessimistic pessimistic_where }
      dict set summary $kind [list [incr count] $worst_flat $flat_where $worst_model $model_where \
        $most_optimistic $optimistic_where $most_pessimistic $pessimistic_where]
      dict set groups $group $check flat [expr {[dict exists $groups $group $check flat] ? \
        min($flat, [dict get $groups $group $check flat]) : $flat}]
      dict set groups $group $check model [expr {[dict exists $groups $group $check model] ? \
        min($model, [dict get $groups $group $check model]) : $model}]
      if {$difference > $optimistic_limit} {
        lappend failures [format "%s %s of %s: %.1f ps from the models, %.1f ps flat, optimistic by %.1f ps" \
          $check $edge $name $model $flat $difference]
      } elseif {$difference < -$pessimistic_limit} {
        lappend failures [format "%s %s of %s: %.1f ps from the models, %.1f ps flat, pessimistic by %.1f ps" \
          $check $edge $name $model $flat [expr {-$difference}]]
      }
    }
  }
} on error {message} {
  puts "FAIL liberty $corner: cannot compare ($message)"
  exit 1
}

puts "slack in ps, models less flat (positive is optimistic)"
puts [format "%-13s %5s  %-36s %-36s %-36s %s" check ports "worst flat" "worst from the models" \
  "most optimistic" "most pessimistic"]
foreach kind {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $summary $kind]} {
    lappend failures "no port has a $kind figure"
    continue
  }
  lassign [dict get $summary $kind] count worst_flat flat_where worst_model model_where \
    most_optimistic optimistic_where most_pessimistic pessimistic_where
  puts [format "%-13s %5d  %8.1f %-27s %8.1f %-27s %+7.1f %-28s %+7.1f %s" $kind $count $worst_flat $flat_where \
    $worst_model $model_where $most_optimistic $optimistic_where $most_pessimistic $pessimistic_where]
}
puts "$untimed figures untimed in both (constant or false paths)"
puts "worst slack by port group, flat and from the models, ps"
dict for {group checks} $groups {
  set line [format "  %-30s" $group]
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      append line [format "  %s %9.1f %9.1f" $check [dict get $checks $check flat] [dict get $checks $check model]]
    }
  }
  puts $line
}
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts [format "FAIL liberty %s: %d figures from the models are optimistic by more than %.1f ps or pessimistic by more than %.1f ps" \
    $corner [llength $failures] $optimistic_limit $pessimistic_limit]
  exit 1
}
puts [format "PASS liberty %s: setup and hold of %d ports from the models within +%.1f and -%.1f ps of the flat block" \
  $corner [dict size $ports] $optimistic_limit $pessimistic_limit]

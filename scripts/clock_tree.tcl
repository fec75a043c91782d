# FHC_ODB: the routed database
# FHC_SPEF: its extracted parasitics (left empty, placement parasitics are estimated, and the verdict says so)
# FHC_LIBS: the Liberty files of one corner, standard cells and macros
# FHC_CORNER: the name of that corner in the report
# FHC_SDC: the functional constraints
# FLOW_HOME: the ORFS flow directory, for the platform's wire parasitics when there is no SPEF

set insertion_limit 350.0
set skew_limit 80.0

# Each clock tree is walked from its port. A load whose cell passes the clock on to an output (buffer, inverter or
# clock gate) is a node of the tree, and every other load is a leaf, which must be a register or macro clock pin.
proc tree_leaves {clock} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set frontier [list [get_nets [$port_net getName]]]
  set drivers [list $port]
  set sinks {}
  set strays {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set outputs {}
      foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        foreach output $outputs {
          if {[$output net] ne "NULL"} {
            lappend frontier [$output net]
            lappend drivers [get_full_name $output]
          }
        }
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      } else {
        lappend strays $load
      }
    }
  }
  return [list $sinks $strays $drivers]
}

# Arrival in ps of the clock's rising source edge at a pin, early (min) or late (max), over every path tag.
proc edge_arrival {pin clock side} {
  set edge [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> name mark mode]} continue
      if {$name ne $clock || $mark ne "^"} continue
      if {$mode ne "prop"} {
        error "$clock is not propagated at [get_full_name $pin]"
      }
      lappend found [expr {([$path arrival] - $edge) * 1e12}]
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

try {
  set corner $::env(FHC_CORNER)
  if {![llength $::env(FHC_LIBS)]} {
    error "FHC_LIBS names no Liberty file"
  }
  foreach lib_file $::env(FHC_LIBS) {
    read_liberty $lib_file
  }
  read_db $::env(FHC_ODB)

  # constraints and parasitics
  # The functional constraints place their port budgets against the built tree only when told that it exists.
  set ::clock_tree_built 1
  read_sdc $::env(FHC_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FHC_SPEF)] && $::env(FHC_SPEF) ne ""} {
    read_spef $::env(FHC_SPEF)
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
      error "report_parasitic_annotation gave no count"
    }
    set unannotated [dict create]
    foreach line [split $annotation \n] {
      if {[string match " *" $line]} {
        dict set unannotated [string trim $line] 1
      }
    }
    set parasitics "SPEF parasitics"
    puts "corner $corner, parasitics from $::env(FHC_SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement parasitics, no SPEF"
    puts "corner $corner, placement parasitics (no SPEF given)"
  }
  sta::worst_slack_cmd max
  puts "insertion is the propagated arrival of the rising clock edge at a sink, from the clock port and with the derates of the constraints"
  puts "late and early are the timer's max and min arrivals, and skew is the spread of either over the sinks"

  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }

  set failures {}
  foreach clock {clk pclk} {
    lassign [tree_leaves $clock] sinks strays drivers
    if {[info exists unannotated]} {
      set bare 0
      foreach driver $drivers {
        if {[dict exists $unannotated $driver]} {
          incr bare
        }
      }
      puts "$clock tree: [llength $drivers] nets, $bare without parasitics from the SPEF"
      if {$bare} {
        lappend failures "$bare nets of the $clock tree have no parasitics in the SPEF"
      }
    }
    foreach stray [lrange $strays 0 4] {
      puts "$clock reaches [get_full_name $stray] ([get_property [$stray instance] ref_name]), which is no register clock pin"
    }
    if {[llength $strays]} {
      lappend failures "$clock has [llength $strays] loads that are neither tree cells nor register clock pins"
    }

    # arrivals at every sink
    set rows {}
    set macro_sinks {}
    set unreached 0
    foreach sink $sinks {
      set late [edge_arrival $sink $clock max]
      set early [edge_arrival $sink $clock min]
      if {$late eq "" || $early eq ""} {
        incr unreached
        continue
      }
      set inst [get_full_name [$sink instance]]
      if {$inst in $macros} {
        lappend macro_sinks $inst
      }
      lappend rows [list $late $early [get_full_name $sink] [get_property [$sink instance] ref_name]]
    }
    if {$unreached} {
      lappend failures "$clock has no arrival at $unreached of its sinks"
    }
    if {![llength $rows]} {
      lappend failures "$clock reaches no sink"
      continue
    }
    set late_values [lmap row $rows {lindex $row 0}]
    set early_values [lmap row $rows {lindex $row 1}]
    set late_max [tcl::mathfunc::max {*}$late_values]
    set late_skew [expr {$late_max - [tcl::mathfunc::min {*}$late_values]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early_values] - [tcl::mathfunc::min {*}$early_values]}]
    set skew [expr {max($late_skew, $early_skew)}]

    puts [format "%s: %d sinks (%d register clock pins, %d macro clock pins)" $clock [llength $rows] \
      [expr {[llength $rows] - [llength $macro_sinks]}] [llength $macro_sinks]]
    puts [format "%s late insertion   min %6.1f  mean %6.1f  max %6.1f ps" $clock \
      [tcl::mathfunc::min {*}$late_values] [mean $late_values] $late_max]
    puts [format "%s early insertion  min %6.1f  mean %6.1f  max %6.1f ps" $clock \
      [tcl::mathfunc::min {*}$early_values] [mean $early_values] [tcl::mathfunc::max {*}$early_values]]
    puts [format "%s skew  late %.1f ps  early %.1f ps  (latest late less earliest early %.1f ps, with the derates, not judged)" \
      $clock $late_skew $early_skew [expr {$late_max - [tcl::mathfunc::min {*}$early_values]}]]
    puts "$clock latest sinks (late, early):"
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
      lassign $row late early name cell
      puts [format "  %6.1f %6.1f ps  %s (%s)" $late $early $name $cell]
    }
    lassign [lindex [lsort -real -index 1 $rows] 0] late early name cell
    puts [format "%s earliest sink  %6.1f %6.1f ps  %s (%s)" $clock $late $early $name $cell]

    # limits of the specification apply to clk only
    if {$clock ne "clk"} continue
    puts "clk reaches [llength [lsort -unique $macro_sinks]] of [llength $macros] macro clock pins"
    if {[llength [lsort -unique $macro_sinks]] != [llength $macros] || ![llength $macros]} {
      lappend failures "clk reaches [llength [lsort -unique $macro_sinks]] of [llength $macros] macros"
    }
    set summary [format "clk insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $late_max $insertion_limit $skew $skew_limit]
    if {$late_max > $insertion_limit} {
      lappend failures [format "clk insertion %.1f ps is over %.0f ps" $late_max $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps is over %.0f ps" $skew $skew_limit]
    }
  }
} on error {message} {
  puts "FAIL clock tree: cannot measure ($message)"
  exit 1
}

if {[llength $failures]} {
  puts "FAIL clock tree $corner ($parasitics): [join $failures {; }]"
  exit 1
}
puts "PASS clock tree $corner ($parasitics): $summary"

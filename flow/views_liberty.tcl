# FHC_ODB, FHC_SPEF: the routed block and its parasitics
# FHC_LIBS: the Liberty files of one corner; FHC_CORNER: its name (ss or ff)
# FHC_SDC: the functional constraints without driving cell or port load
# FHC_LIBERTY, FHC_EARLY_LIBERTY: the late and the early model to write
#
# One corner only in this session: with several corners loaded the model takes arcs from the wrong one.

foreach lib_file $::env(FHC_LIBS) {
  read_liberty $lib_file
}
read_db $::env(FHC_ODB)
read_spef $::env(FHC_SPEF)
read_sdc $::env(FHC_SDC)
set_propagated_clock [all_clocks]

set corner $::env(FHC_CORNER)
set generated $::env(FHC_LIBERTY).tool
write_timing_model -library_name fhc_top_$corner -cell_name fhc_top $generated

set in [open $generated]
set text [read $in]
close $in
file delete $generated

# supply pins
# write_timing_model lists the supply ports as signal inputs, so they are turned into pg_pin groups.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "pg_pin (\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}"
  if {![regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $pg_pin text]} {
    error "write_timing_model wrote no pin $name"
  }
  lappend supplies $name $type
}
if {![regexp {nom_temperature\s*:\s*([-\d.]+);} $text -> temperature]
    || ![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  error "write_timing_model wrote no nominal conditions"
}
set voltage_maps ""
foreach {name type} $supplies {
  append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
if {![regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1$voltage_maps" text]} {
  error "no place for the voltage maps"
}

# arcs of the tool's model
# write_timing_model gives every output its latest arrival only, reads the output tables off the output buffer's
# own table, and leaves out on-chip variation, so its values are replaced by the block's own timing below and
# only its pins, capacitances and clock tree arcs are kept.
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
    $text -> index]} {
  error "write_timing_model wrote no load template"
}
set loads [lmap value [split $index ,] {string trim $value}]
set arcs {}
set pin ""
set related ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    continue
  }
  if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type in {setup_rising hold_rising rising_edge}} {
      if {[dict exists $arcs $pin] && [dict get $arcs $pin] ne $related} {
        error "$pin has arcs to two clocks"
      }
      dict set arcs $pin $related
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      error "write_timing_model wrote a $type arc on $pin"
    }
  }
}

# block timing at the model's boundary
# Each timed port gets a zero delay against its clock at the clock pin, with no uncertainty and no port load
# but the output tables' own.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach reset {rst_n presetn} {
  unset_path_exceptions -setup -from [get_ports $reset]
}
dict for {name clock} $arcs {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# setup and hold with the block's own on-chip variation
# The chip derates cell delays and not timing checks, so the constraints carry the block's variation themselves.
set values {}
dict for {name clock} $arcs {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup_slack [get_property $port slack_max_$edge]
    set hold_slack [get_property $port slack_min_$edge]
    if {$setup_slack ne "INF"} {
      dict set values [list $name setup_rising ${edge}_constraint] [expr {$period - $setup_slack}]
    }
    if {$hold_slack ne "INF"} {
      dict set values [list $name hold_rising ${edge}_constraint] [expr {-$hold_slack}]
    }
  }
}

# clock-to-output at each load of the tables, without variation
# The chip's derate then gives the block's late and early arrival.
unset_timing_derate
foreach load $loads {
  set_load $load [all_outputs]
  dict for {name clock} $arcs {
    set port [get_ports $name]
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set late_slack [get_property $port slack_max_$edge]
      set early_slack [get_property $port slack_min_$edge]
      if {$late_slack eq "INF" || $early_slack eq "INF"} {
        error "$name has a clock-to-output arc and no timed $edge path"
      }
      dict lappend values [list $name late cell_$edge] [expr {$period - $late_slack}]
      dict lappend values [list $name late ${edge}_transition] [get_property $port slew_max_$edge]
      dict lappend values [list $name early cell_$edge] $early_slack
      dict lappend values [list $name early ${edge}_transition] [get_property $port slew_min_$edge]
    }
  }
}

# both models from the tool's text
# The tables are indexed by the chip's load alone, so an output pin carries no capacitance of its own: OpenSTA
# adds a driver pin's capacitance to the load, and the tool gives each output its wire's (up to 3.7 fF).
proc fill_model {text values side} {
  set lines {}
  set pin ""
  set type ""
  set table ""
  set replaced 0
  set direction ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((?:scalar|template_1)\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      set key [expr {$type eq "rising_edge" ? [list $pin $side $table] : [list $pin $type $table]}]
      if {$type in {setup_rising hold_rising rising_edge}} {
        if {![dict exists $values $key]} {
          error "no block figure for $table of the $type arc of $pin"
        }
        set numbers [lmap value [dict get $values $key] {format %.5f $value}]
        set line "${indent}values(\"[join $numbers {,}]\");"
        incr replaced
      }
    }
    lappend lines $line
  }
  return [list [join $lines \n] $replaced]
}

set headers {
  late {
    "/* fhc_top at %s (%s V, %s C) in the functional mode: the late model, for setup. It is written by make views"
    "   (flow/views.mk) from the routed and extracted block, and make views-update copies it to views/. The chip"
    "   reads it with read_liberty -max and the early model fhc_top_%s_early.lib with read_liberty -min, times"
    "   with propagated clocks and applies its own 5%% on-chip variation to cell and net delays, this cell's"
    "   included, but not to timing checks. The clock-to-output arcs are the block's latest arrivals without"
    "   variation, so that derate gives the block's own. Setup and hold already carry the block's variation."
    "   Neither carries clock uncertainty. No port path reaches an SRAM macro, whose model is typical only. */"
  }
  early {
    "/* fhc_top at %s (%s V, %s C) in the functional mode: the early model, for hold. It is written by make views"
    "   (flow/views.mk) from the routed and extracted block, and make views-update copies it to views/. The chip"
    "   reads it with read_liberty -min and the late model fhc_top_%s.lib with read_liberty -max, times with"
    "   propagated clocks and applies its own 5%% on-chip variation to cell and net delays, this cell's included,"
    "   but not to timing checks. The clock-to-output arcs are the block's earliest arrivals without variation,"
    "   so that derate gives the block's own. Setup and hold already carry the block's variation. Neither"
    "   carries clock uncertainty. No port path reaches an SRAM macro, whose model is typical only. */"
  }
}
set files [list late $::env(FHC_LIBERTY) early $::env(FHC_EARLY_LIBERTY)]
set counts {}
foreach side {late early} {
  lassign [fill_model $text $values $side] model replaced
  if {$side eq "early"} {
    if {![regsub {library \(fhc_top_(\w+)\)} $model "library (fhc_top_\\1_early)" model]} {
      error "write_timing_model wrote no library name"
    }
  }
  lappend counts $replaced
  set out [open [dict get $files $side] w]
  puts $out [format [join [dict get $headers $side] \n] [string toupper $corner] $voltage $temperature $corner]
  puts -nonewline $out $model
  close $out
}
puts "models of [dict size $arcs] timed ports written, [join $counts { and }] tables replaced"

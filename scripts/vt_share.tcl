# FHC_ODB: the routed database

set slvt_limit 25.0

try {
  read_db $::env(FHC_ODB)
  set block [ord::get_db_block]

  # standard cells by threshold voltage
  # Every standard cell counts by instance but taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER),
  # which hold no logic. Macros are no standard cells. The Vt is the suffix of the ASAP7 cell name.
  set count [dict create R 0 L 0 SL 0]
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} continue
    if {$type in {CORE_WELLTAP CORE_SPACER}} {
      incr left_out
      continue
    }
    if {![string match CORE* $type]} {
      error "[$inst getName] is a [$master getName] of class $type, which the rule does not cover"
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      error "[$inst getName] is a [$master getName], whose Vt is none of R, L and SL"
    }
    dict incr count $vt
  }
  set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
  if {!$total} {
    error "the database holds no standard cell"
  }
} on error {message} {
  puts "FAIL vt share: cannot measure ($message)"
  exit 1
}

foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "%-5s %7d cells  %5.2f%%" $name [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $total}]]
}
puts [format "total %7d cells (%d taps, fillers and decaps not counted)" $total $left_out]

set share [expr {100.0 * [dict get $count SL] / $total}]
if {$share > $slvt_limit} {
  puts [format "FAIL vt share: SLVT is %.2f%% of the cells, over %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "PASS vt share: SLVT is %.2f%% of the cells (limit %.0f%%)" $share $slvt_limit]

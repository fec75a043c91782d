# FHC_ODB: the routed database

set utilization_target 46.0
set utilization_margin 1.0
set ratio_target 1.6
set ratio_tolerance 0.02

try {
  read_db $::env(FHC_ODB)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # core
  set core [$block getCoreArea]
  set width [expr {[$core dx] / $dbu}]
  set height [expr {[$core dy] / $dbu}]
  if {$width <= 0 || $height <= 0} {
    error "the database has no core area"
  }
  set core_area [expr {$width * $height}]

  # areas by LEF class
  # Fillers and decaps are LEF class CORE SPACER in ASAP7 and are left out. Taps, tie cells and every other
  # standard cell count, and so do the macros.
  set area [dict create cell 0.0 tap 0.0 macro 0.0 filler 0.0]
  set count [dict create cell 0 tap 0 macro 0 filler 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
      BLOCK* {
        set kind macro
      }
      CORE_SPACER {
        set kind filler
      }
      CORE_WELLTAP {
        set kind tap
      }
      CORE* {
        set kind cell
      }
      default {
        error "[$inst getName] is a [$master getName] of class [$master getType], which the rule does not cover"
      }
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
  }
  if {![dict get $count cell]} {
    error "the database holds no standard cell"
  }
  set counted [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
  set utilization [expr {100.0 * $counted / $core_area}]
  set ratio [expr {$width / $height}]
} on error {message} {
  puts "FAIL outline: cannot measure ($message)"
  exit 1
}

puts [format "standard cells  %6d  %10.1f um2" [dict get $count cell] [dict get $area cell]]
puts [format "taps            %6d  %10.1f um2" [dict get $count tap] [dict get $area tap]]
puts [format "macros          %6d  %10.1f um2" [dict get $count macro] [dict get $area macro]]
puts [format "fillers, decaps %6d  %10.1f um2 (not counted)" [dict get $count filler] [dict get $area filler]]
puts [format "core %.3f x %.3f um, %.1f um2" $width $height $core_area]
puts [format "utilization %.2f%% (cells, taps and macros over the core)" $utilization]
puts [format "aspect ratio %.4f (width over height)" $ratio]

set failures {}
if {abs($utilization - $utilization_target) > $utilization_margin} {
  lappend failures [format "utilization %.2f%% is more than %.0f point from %.0f%%" $utilization $utilization_margin $utilization_target]
}
if {abs($ratio / $ratio_target - 1.0) > $ratio_tolerance} {
  lappend failures [format "aspect ratio %.4f is not within %.0f%% of %.1f" $ratio [expr {100 * $ratio_tolerance}] $ratio_target]
}
if {[llength $failures]} {
  puts "FAIL outline: [join $failures {; }]"
  exit 1
}
puts [format "PASS outline: utilization %.2f%%, aspect ratio %.4f" $utilization $ratio]

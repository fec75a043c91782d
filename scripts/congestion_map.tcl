# network region of the plan, x0 x1 y0 y1 in um from the south-west corner of its 232 x 145 um core
set plan_width 232.0
set plan_height 145.0
set plan_boxes {
  north {75.0 175.0 84.0 145.0}
  south {75.0 122.0 0.0 84.0}
}
set layer_names {M2 M3 M4 M5 M6 M7}

try {
  if {![file readable $::env(FHC_ODB)]} {
    error "database $::env(FHC_ODB) is missing"
  }
  read_db $::env(FHC_ODB)
  set block [ord::get_db_block]
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]

  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the database holds no GCell grid, so it was not globally routed"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the technology has no layer $name"
    }
    lappend layers $layer
  }

  # capacity and usage by GCell
  set rows {}
  set capacity_sum 0.0
  set usage_sum 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set row [list gcell $i $j $x0 [lindex $ys $j] $x1 [lindex $ys [expr {$j + 1}]]]
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        set capacity_sum [expr {$capacity_sum + $capacity}]
        set usage_sum [expr {$usage_sum + $usage}]
        lappend row [format %g $capacity] [format %g $usage]
      }
      lappend rows $row
    }
  }
  if {$capacity_sum <= 0} {
    error "the GCell grid holds no routing capacity, so it is no global route"
  }
  if {$usage_sum <= 0} {
    error "the GCell grid holds no usage, so it is no global route"
  }
} on error {message} {
  puts stderr "congestion map: cannot read the global route ($message)"
  exit 1
}

set core [$block getCoreArea]
set stream [open $::env(FHC_MAP) w]
puts $stream "dbu $dbu"
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach layer $layers {
  puts $stream "layer [$layer getName] [$layer getDirection]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $stream "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# region scaled to the actual core, as the network overflow check does
set x_scale [expr {[$core dx] / double($dbu) / $plan_width}]
set y_scale [expr {[$core dy] / double($dbu) / $plan_height}]
dict for {name box} $plan_boxes {
  lassign $box x0 x1 y0 y1
  puts $stream [format "region %s %d %d %d %d" $name \
    [expr {round([$core xMin] + $x0 * $x_scale * $dbu)}] [expr {round([$core yMin] + $y0 * $y_scale * $dbu)}] \
    [expr {round([$core xMin] + $x1 * $x_scale * $dbu)}] [expr {round([$core yMin] + $y1 * $y_scale * $dbu)}]]
}

foreach row $rows {
  puts $stream $row
}
close $stream
puts [format "%s: GCell grid %d x %d on %s" $::env(FHC_MAP) [expr {[llength $xs] - 1}] [expr {[llength $ys] - 1}] $layer_names]

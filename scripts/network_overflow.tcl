# FHC_ODB: the database written after global routing (5_1_grt.odb)

# network region of the plan, x0 x1 y0 y1 in um from the south-west corner of its 232 x 145 um core
set plan_width 232.0
set plan_height 145.0
set plan_boxes {
  north {75.0 175.0 84.0 145.0}
  south {75.0 122.0 0.0 84.0}
}

try {
  read_db $::env(FHC_ODB)
  set block [ord::get_db_block]
  set tech [$block getTech]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Global routing stores the capacity and usage of every GCell on every layer in the database, so the last
  # (incremental) run of the flow's global route stage leaves the final state there. The congestion report
  # file lists only GCells over capacity before layer assignment, so it is not read.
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
  for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
  }
  if {![llength $layers]} {
    error "the database names no routing layers"
  }

  # region scaled to the actual core
  set core [$block getCoreArea]
  set x_scale [expr {[$core dx] / $dbu / $plan_width}]
  set y_scale [expr {[$core dy] / $dbu / $plan_height}]
  set regions {}
  dict for {name box} $plan_boxes {
    lassign $box x0 x1 y0 y1
    set scaled [list [expr {$x0 * $x_scale}] [expr {$x1 * $x_scale}] [expr {$y0 * $y_scale}] [expr {$y1 * $y_scale}]]
    lassign $scaled x0 x1 y0 y1
    puts [format "network region %s: x %.2f to %.2f um, y %.2f to %.2f um from the core corner" $name $x0 $x1 $y0 $y1]
    lappend regions [list \
      [expr {[$core xMin] + $x0 * $dbu}] [expr {[$core xMin] + $x1 * $dbu}] \
      [expr {[$core yMin] + $y0 * $dbu}] [expr {[$core yMin] + $y1 * $dbu}]]
  }
  puts [format "core %.3f x %.3f um, scale %.4f in x and %.4f in y" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $x_scale $y_scale]

  # overflow by GCell and layer
  set die_cells [dict create]
  set region_cells [dict create]
  set region_rows {}
  set total_overflow 0.0
  set region_overflow 0.0
  set capacity_sum 0.0
  set usage_sum 0.0
  foreach layer $layers {
    set layer_cells 0
    set layer_region_cells 0
    set layer_overflow 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set gx0 [lindex $xs $i]
      set gx1 [lindex $xs [expr {$i + 1}]]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        set capacity_sum [expr {$capacity_sum + $capacity}]
        set usage_sum [expr {$usage_sum + $usage}]
        if {$usage <= $capacity} continue
        set overflow [expr {$usage - $capacity}]
        incr layer_cells
        set layer_overflow [expr {$layer_overflow + $overflow}]
        dict set die_cells $i,$j 1
        set gy0 [lindex $ys $j]
        set gy1 [lindex $ys [expr {$j + 1}]]
        foreach region $regions {
          lassign $region rx0 rx1 ry0 ry1
          if {$gx0 < $rx1 && $gx1 > $rx0 && $gy0 < $ry1 && $gy1 > $ry0} {
            incr layer_region_cells
            set region_overflow [expr {$region_overflow + $overflow}]
            dict set region_cells $i,$j 1
            lappend region_rows [list $overflow [$layer getName] [expr {$gx0 / $dbu}] [expr {$gy0 / $dbu}] $capacity $usage]
            break
          }
        }
      }
    }
    set total_overflow [expr {$total_overflow + $layer_overflow}]
    puts [format "%-3s overflowing GCells %5d in the die, %5d in the region, overflow %g" \
      [$layer getName] $layer_cells $layer_region_cells $layer_overflow]
  }
  if {$capacity_sum <= 0 || $usage_sum <= 0} {
    error "the GCell grid holds no capacity or no usage, so it is no global route"
  }
} on error {message} {
  puts "FAIL network overflow: cannot measure ($message)"
  exit 1
}

puts [format "GCell grid %d x %d on %s to %s" [expr {[llength $xs] - 1}] [expr {[llength $ys] - 1}] \
  [[lindex $layers 0] getName] [[lindex $layers end] getName]]
puts [format "whole die: GCells over capacity %d, total overflow %g" [dict size $die_cells] $total_overflow]
puts [format "network region: GCells over capacity %d, total overflow %g" [dict size $region_cells] $region_overflow]
foreach row [lrange [lsort -real -decreasing -index 0 $region_rows] 0 9] {
  lassign $row overflow layer x y capacity usage
  puts [format "  %s GCell at (%.2f, %.2f) um: capacity %g, usage %g" $layer $x $y $capacity $usage]
}

if {[dict size $region_cells]} {
  puts "FAIL network overflow: [dict size $region_cells] GCell(s) over capacity in the network region"
  exit 1
}
puts "PASS network overflow: no GCell over capacity in the network region, [dict size $die_cells] in the whole die"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
# Channels take one site more than 14 um, so the rows cut beside them stay at 14 um after snapping.
set channel [expr {14.0 + $site_width}]
set track [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master matching $pattern: found [llength $found], expected 1"
  }
  return [lindex $found 0]
}

# signal pins of every macro lie along one long side; R0 keeps that side, MY turns it over
proc pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

proc orientation_facing {inst side} {
  return [expr {[pin_side [$inst getMaster]] eq $side ? "R0" : "MY"}]
}

# a row of macros from west to east; each entry is an instance, the side its pins face, and the gap after it
proc place_row {entries x y_edge flush} {
  global dbu site_width track
  foreach {inst side gap} $entries {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    # place_macro puts the origin on an M4 track, so a north row is snapped down to stay inside the core
    set y [expr {$flush eq "north" ? floor(($y_edge - $height) / $track + 1e-6) * $track : $y_edge}]
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orientation_facing $inst $side]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
  }
  return $x
}

# tables against the north edge behind the ingress strip
set flow_table [find_macro fakeram_256x64 *u_lookup*u_flow_ram*u_macro]
set section_table0 [find_macro fakeram_256x64 *u_lookup*u_section_ram0*u_macro]
set section_table1 [find_macro fakeram_256x64 *u_lookup*u_section_ram1*u_macro]
place_row [list \
  $flow_table east $channel \
  $section_table0 west 0 \
  $section_table1 east $channel] [expr {$core_left + 30.0}] $core_top north

# output buffer against the south edge, ending at the egress strip
set even_lo [find_macro fakeram_256x128 *u_outbuf*u_even_lo*u_macro]
set even_hi [find_macro fakeram_256x128 *u_outbuf*u_even_hi*u_macro]
set odd_lo [find_macro fakeram_256x128 *u_outbuf*u_odd_lo*u_macro]
set odd_hi [find_macro fakeram_256x128 *u_outbuf*u_odd_hi*u_macro]
set buffer_width [expr {4 * [[$even_lo getMaster] getWidth] / double($dbu) + 2 * $channel + 4 * $site_width}]
place_row [list \
  $even_lo east $channel \
  $even_hi west 0 \
  $odd_lo east $channel \
  $odd_hi west 0] [expr {$core_right - 15.0 - $buffer_width}] $core_bottom south

# keep-outs between macros and the core edge
# A strip under 14 um between a macro and the edge would hold rows too short for a tap, so it is blocked whole.
foreach inst [list $flow_table $section_table0 $section_table1 $even_lo $even_hi $odd_lo $odd_hi] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set strips [list \
    [list $core_left $bottom $left $top [expr {$left - $core_left}]] \
    [list $right $bottom $core_right $top [expr {$core_right - $right}]] \
    [list $left $core_bottom $right $bottom [expr {$bottom - $core_bottom}]] \
    [list $left $top $right $core_top [expr {$core_top - $top}]]]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1 gap
    if {$gap > 0.001 && $gap < $channel} {
      set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      puts "keep-out beside [$inst getName]: $x0 $y0 $x1 $y1"
    }
  }
}

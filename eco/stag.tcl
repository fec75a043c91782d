# 802.1ad service tag, as an ECO on the routed database of release 1.3
#
# The parser's tag flag (u_parser.vlan_q) and every header field it selects read the comparison of bytes 12
# and 13 with 0x8100 as the AND of two halves, each an AND gate over some of the 16 bits. Every gate that reads
# a half reads the other on the same AND term (AND2, NAND2, the AND pair of an AO21), so replacing each half H
# by H | C, where C compares the same bytes with 0x88A8, turns every such use of H1 & H2 into
# (H1 & H2) | C = (H1 | C) & (H2 | C). The script checks that condition before it edits anything. Logic that
# the tag selects and that reads bytes 12 and 13 besides the comparison reads them, while C holds, as 0x8100.
#
# FHC_ECO_START: release 1.3's final database; FHC_ECO_OUT: the database to write
# FHC_ECO_GRT: the database after global routing; FHC_ECO_REROUTE: pins whose nets are routed again
# FHC_ECO_REPORT: the ECO report; FHC_ECO_NETS: names of the edited nets, for the timing report
# FHC_THREADS: threads for routing

namespace eval ::stag {
  variable report [open $::env(FHC_ECO_REPORT) w]
  variable prefix eco_stag_
  variable flavour _ASAP7_75t_SL
}

proc ::stag::log {text} {
  variable report
  puts $report $text
  flush $report
  puts "ECO: $text"
}

proc ::stag::fail {text} {
  log "FAIL: $text"
  error "stag ECO: $text"
}

proc ::stag::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::stag::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc ::stag::is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the net at the input of a chain of buffers that ends on net
proc ::stag::buffer_source {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

# net and every net that buffers below it drive
proc ::stag::buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

proc ::stag::loads {nets} {
  set iterms {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

read_db $::env(FHC_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
::stag::log "start: $::env(FHC_ECO_START), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
set ::stag::fill_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend ::stag::fill_masters $master
  }
}

# field literals
# Bytes 12 and 13 of the first beat are bits 159 to 144 of the parser's beat 0, so TPID bit k is the net
# parser_beat_data[144 + k] (in the database with its brackets escaped). Every net joined to it through
# buffers and inverters carries the bit or its complement.
set literal [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set name "parser_beat_data\\\[[expr {144 + $bit}]\\\]"
  set net [$block findNet $name]
  if {$net eq "NULL" || [::stag::driver $net] eq "NULL"} {
    ::stag::fail "field net $name not found or not driven"
  }
  set todo [list [list $net 1]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net polarity
    set todo [lrange $todo 1 end]
    if {[dict exists $literal [$net getName]]} {
      continue
    }
    dict set literal [$net getName] [list $bit $polarity]
    set source [::stag::driver $net]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      if {[::stag::is_buffer $inst]} {
        lappend todo [list [[$inst findITerm A] getNet] $polarity]
      } elseif {[::stag::is_inverter $inst]} {
        lappend todo [list [[$inst findITerm A] getNet] [expr {!$polarity}]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[::stag::is_buffer $inst]} {
        lappend todo [list [[$inst findITerm Y] getNet] $polarity]
      } elseif {[::stag::is_inverter $inst]} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {!$polarity}]]
      }
    }
  }
}
::stag::log "field: [dict size $literal] nets carry one of the 16 TPID bits or its complement"

# the bits a gate's output depends on, through gates whose every input leads to field literals only
proc ::stag::support {net} {
  variable support_of
  set name [$net getName]
  if {[info exists support_of($name)]} {
    return $support_of($name)
  }
  if {[dict exists $::literal $name]} {
    set support_of($name) [list [lindex [dict get $::literal $name] 0]]
    return $support_of($name)
  }
  set support_of($name) other
  set source [driver $net]
  if {$source eq "NULL"} {
    return other
  }
  set inst [$source getInst]
  if {![[$inst getMaster] isCore] || [string match *DFF* [[$inst getMaster] getName]] ||
      [string match SDF* [[$inst getMaster] getName]]} {
    return other
  }
  set bits {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set part [support [$iterm getNet]]
    if {$part eq "other"} {
      return other
    }
    lappend bits {*}$part
  }
  set support_of($name) [lsort -unique -integer $bits]
  return $support_of($name)
}

# tag flag and its comparison
set flag {}
foreach inst [$block getInsts] {
  if {[string match {u_parser.vlan_q*} [$inst getName]]} {
    lappend flag $inst
  }
}
if {[llength $flag] != 1} {
  ::stag::fail "tag flag register u_parser.vlan_q: [llength $flag] matches"
}
set flag [lindex $flag 0]
::stag::log "tag flag: [$flag getName] ([[$flag getMaster] getName])"

# The comparison is the net in the flag's input cone whose support is all 16 bits and nothing else.
set all_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend all_bits $bit
}
set product NULL
set todo [list [[$flag findITerm D] getNet]]
set seen [dict create]
while {[llength $todo] && $product eq "NULL"} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[::stag::support $net] eq $all_bits} {
    set product $net
    break
  }
  set source [::stag::driver $net]
  if {$source eq "NULL"} {
    continue
  }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
}
if {$product eq "NULL"} {
  ::stag::fail "no net of the tag flag's input cone compares all 16 TPID bits"
}
set gate [[::stag::driver [::stag::buffer_source $product]] getInst]
set halves {}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend halves [::stag::buffer_source [$iterm getNet]]
  }
}
if {[llength $halves] != 2 || ![string match AND2* [[$gate getMaster] getName]]} {
  ::stag::fail "the comparison [$product getName] comes from [$gate getName] ([[$gate getMaster] getName]), not an AND of two halves"
}
set half_bits {}
foreach half $halves {
  lappend half_bits {*}[::stag::support $half]
}
if {[lsort -integer $half_bits] ne $all_bits} {
  ::stag::fail "the halves of [$gate getName] do not split the 16 bits"
}
foreach half $halves {
  ::stag::log "half [$half getName]: bits [::stag::support $half], from\
    [[[::stag::driver $half] getInst] getName] ([[[[::stag::driver $half] getInst] getMaster] getName])"
}

# Every gate that reads a half must read the other on the same AND term.
set and_terms {AND2* {A B} NAND2* {A B} AO21* {A1 A2}}
lassign $halves half_a half_b
set tree_a [::stag::buffer_tree $half_a]
set tree_b [::stag::buffer_tree $half_b]
set users [dict create]
foreach iterm [concat [::stag::loads $tree_a] [::stag::loads $tree_b]] {
  dict set users [[$iterm getInst] getName] [$iterm getInst]
}
dict for {name inst} $users {
  set pins {}
  foreach {pattern pair} $and_terms {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set pins $pair
    }
  }
  if {![llength $pins]} {
    ::stag::fail "$name ([[$inst getMaster] getName]) reads a half of the comparison outside an AND term"
  }
  set nets [lmap pin $pins {[$inst findITerm $pin] getNet}]
  set one [expr {[lindex $nets 0] in $tree_a && [lindex $nets 1] in $tree_b}]
  set other [expr {[lindex $nets 0] in $tree_b && [lindex $nets 1] in $tree_a}]
  if {!$one && !$other} {
    ::stag::fail "$name ([[$inst getMaster] getName]) does not read both halves on its pins $pins"
  }
}
::stag::log "halves: [dict size $users] gates read them, each on one AND term of both"

# global routing, as the release routed it, so that the changed nets are routed around the others
set_thread_count $::env(FHC_THREADS)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# 0x88A8 comparison
# Each bit is read from the literal that the halves read, so the match arrives with them. A literal that holds
# where the bit has its 0x88A8 value goes to an AND, the others to a NOR.
set anchor_a [[[::stag::driver $half_a] getInst] getLocation]
set anchor_b [[[::stag::driver $half_b] getInst] getLocation]
set anchor [list [expr {([lindex $anchor_a 0] + [lindex $anchor_b 0]) / 2}] \
  [expr {([lindex $anchor_a 1] + [lindex $anchor_b 1]) / 2}]]

set leaf [dict create]
set compare_gates [dict create]
set todo $halves
set seen [dict create]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[dict exists $literal [$net getName]]} {
    lassign [dict get $literal [$net getName]] bit polarity
    if {![dict exists $leaf $bit]} {
      dict set leaf $bit [list $net $polarity]
    }
    continue
  }
  dict set compare_gates [[[::stag::driver $net] getInst] getName] 1
  foreach iterm [[[::stag::driver $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
}
if {[dict size $leaf] != 16} {
  ::stag::fail "the halves read literals of [dict size $leaf] of the 16 bits"
}

# Other loads of the field bits
# Synthesis may build logic that the tag selects on the rule that a tag means bytes 12 and 13 hold 0x8100. In
# run eco-1 the EtherType check of bit 7 was (tag & byte 16 bit 7) | byte 12 bit 7, which reads 1 behind 0x88A8,
# so the frame's EtherType was misread. So while the 0x88A8 match is set, every gate outside the comparison
# whose registers the comparison also feeds sees bytes 12 and 13 as 0x8100, and the frame is then handled as
# the same frame under 0x8100, as the new tag rule asks. Only the bits in which the two TPIDs differ need it.
# The other loads of those bits (the copy of the header) keep the bits as they are. A load that is a register
# counts as itself. A load whose registers are of both kinds, or of none, stops the script.
proc ::stag::is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isCore] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]}]
}

# registers and macros that nets reach through gates only
proc ::stag::fanout_registers {nets} {
  set registers [dict create]
  set seen [dict create]
  set todo $nets
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

set old_tpid 0x8100
set differing [expr {$old_tpid ^ 0x88A8}]
set compared [dict create]
foreach name [::stag::fanout_registers [concat $tree_a $tree_b]] {
  dict set compared $name 1
}
set forced [dict create]
set kept 0
dict for {name entry} $literal {
  lassign $entry bit polarity
  if {!(($differing >> $bit) & 1)} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [::stag::is_buffer $inst] || [::stag::is_inverter $inst] ||
        [dict exists $compare_gates [$inst getName]]} {
      continue
    }
    if {[::stag::is_register $inst]} {
      set registers [list [$inst getName]]
    } else {
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      set registers [::stag::fanout_registers $outputs]
    }
    set inside [llength [lmap register $registers {expr {[dict exists $compared $register] ? 1 : [continue]}}]]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![llength $registers]} {
      ::stag::fail "$pin reads bit $bit and reaches no register"
    } elseif {$inside == [llength $registers]} {
      dict lappend forced $name $iterm
      ::stag::log "bit $bit: $pin ([[$inst getMaster] getName]) reaches $inside registers that the comparison\
        feeds, so it reads the bit as under 0x8100 while 0x88A8 matches"
    } elseif {$inside == 0} {
      incr kept
    } else {
      ::stag::fail "$pin reads bit $bit and reaches $inside registers that the comparison feeds and\
        [expr {[llength $registers] - $inside}] that it does not"
    }
  }
}
::stag::log "bits [join [lmap k {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} {expr {(($differing >> $k) & 1) ? $k : [continue]}}] {, }]\
  differ: [llength [concat {*}[dict values $forced]]] loads on [dict size $forced] nets read them as under 0x8100,\
  $kept loads outside the comparison's registers keep them"

set tpid 0x88A8
set equal {}
set differ {}
for {set k 15} {$k >= 0} {incr k -1} {
  lassign [dict get $leaf $k] net polarity
  if {(($tpid >> $k) & 1) == $polarity} {
    lappend equal $net
  } else {
    lappend differ $net
  }
}
::stag::log "0x88A8: [llength $equal] literals to an AND, [llength $differ] to a NOR:\
  [join [lmap k [lsort -integer -decreasing [dict keys $leaf]] {format "bit %d %s%s" $k \
  [expr {[lindex [dict get $leaf $k] 1] ? "" : "~"}] [[lindex [dict get $leaf $k] 0] getName]}] {, }]"

proc ::stag::cell {name master inputs output} {
  variable prefix
  variable flavour
  set cell_master [[ord::get_db] findMaster $master$flavour]
  if {$cell_master eq "NULL"} {
    fail "master $master$flavour not found"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $prefix$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return $inst
}

proc ::stag::net {name} {
  variable prefix
  return [odb::dbNet_create [ord::get_db_block] $prefix$name]
}

# literals in groups of up to four for an AND and three for a NOR, and the groups into one AND
set new_cells {}
set terms {}
set pins {A B C D E}
foreach {kind nets size} [list AND $equal 4 NOR $differ 3] {
  for {set first 0} {$first < [llength $nets]} {incr first $size} {
    set group [lrange $nets $first [expr {$first + $size - 1}]]
    set name term_[llength $terms]
    set out [::stag::net $name]
    set inputs {}
    foreach pin $pins net $group {
      if {$net ne ""} {
        lappend inputs $pin $net
      }
    }
    set master [expr {[llength $group] == 1 ? ($kind eq "AND" ? "BUFx2" : "INVx1") :
      "$kind[llength $group]x[expr {$kind eq "AND" && [llength $group] == 2 ? 2 : 1}]"}]
    if {$master eq "BUFx2"} {
      set inputs [list A [lindex $group 0]]
    } elseif {$master eq "INVx1"} {
      set inputs [list A [lindex $group 0]]
    }
    lappend new_cells [::stag::cell $name $master $inputs $out]
    lappend terms $out
  }
}
if {[llength $terms] > 5} {
  ::stag::fail "0x88A8 needs [llength $terms] groups, more than one AND5 takes"
}
set match [::stag::net match]
set inputs {}
foreach pin $pins net $terms {
  if {$net ne ""} {
    lappend inputs $pin $net
  }
}
lappend new_cells [::stag::cell match AND[llength $terms]x1 $inputs $match]

# each half's driver now feeds an OR with the 0x88A8 match, which drives the half's net and all its loads
set edited_nets [list]
set index 0
foreach half $halves {
  set source [::stag::driver $half]
  set inner [::stag::net half_${index}_and]
  $source disconnect
  $source connect $inner
  lappend new_cells [::stag::cell half_$index OR2x2 [list A $inner B $match] $half]
  lappend edited_nets $half
  incr index
}

# Each load found above reads a copy of its bit: the bit AND NOT match where 0x8100 holds a 0 in the literal's
# sense, the bit OR match where it holds a 1. One copy serves the loads of one literal net. The copies read
# the match through a buffer beside it, so that the match drives only the two ORs and the buffer: with the
# copies on the match itself, its load rose from 2 to 5 pins over about 18 um, and the path through the
# halves to the tag flag's cone came out 9.9 ps short of setup at SS (run eco-2).
set forced_targets {}
set forced_readers {}
set match_n NULL
if {[dict size $forced]} {
  set match_copy [::stag::net match_copy]
  lappend new_cells [::stag::cell match_copy BUFx2 [list A $match] $match_copy]
  lappend forced_targets match_copy $anchor
}
set index 0
dict for {name iterms} $forced {
  lassign [dict get $literal $name] bit polarity
  set net [$block findNet $name]
  set copy [::stag::net force_${index}]
  if {(($old_tpid >> $bit) & 1) == $polarity} {
    lappend new_cells [::stag::cell force_$index OR2x2 [list A $net B $match_copy] $copy]
  } else {
    if {$match_n eq "NULL"} {
      set match_n [::stag::net match_n]
      lappend new_cells [::stag::cell match_n INVx1 [list A $match_copy] $match_n]
    }
    lappend new_cells [::stag::cell force_$index AND2x2 [list A $net B $match_n] $copy]
  }
  set xs 0
  set ys 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
    lappend forced_readers [$iterm getInst]
  }
  lappend forced_targets force_$index [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
  incr index
}
if {$match_n ne "NULL"} {
  set xs 0
  set ys 0
  set count 0
  foreach {name target} $forced_targets {
    if {[string match AND2* [[[$block findInst $::stag::prefix$name] getMaster] getName]]} {
      incr xs [lindex $target 0]
      incr ys [lindex $target 1]
      incr count
    }
  }
  lappend forced_targets match_n [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
::stag::log "[llength $new_cells] cells added: [join [lmap inst $new_cells {$inst getName}] {, }]"

# placement
# Each new cell takes the nearest run of free sites, where only fill and decap cells stand, to its target: the
# OR beside the half's driver, the comparison beside both. Nothing that the release placed moves.
proc ::stag::is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

proc ::stag::place {inst target} {
  variable taken
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  lassign $target tx ty
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [is_fill $other] || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] >= $tx - 25000 && [$obox xMin] <= $tx + 25000 && [$obox yMax] >= $ty - 10000 &&
        [$obox yMin] <= $ty + 10000} {
      lappend nearby $other
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs($y - $ty) > 4000} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set blocked {}
    foreach other $nearby {
      set obox [$other getBBox]
      lassign [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] lo bottom hi top
      set halo [$other getHalo]
      if {$halo ne "NULL"} {
        lassign [list [expr {$lo - [$halo xMin]}] [expr {$bottom - [$halo yMin]}] [expr {$hi + [$halo xMax]}] \
          [expr {$top + [$halo yMax]}]] lo bottom hi top
      }
      if {$top > $y && $bottom < [$box yMax]} {
        lappend blocked [list $lo $hi]
      }
    }
    if {[info exists taken($y)]} {
      lappend blocked {*}$taken($y)
    }
    set blocked [lsort -integer -index 0 $blocked]
    set start [expr {max($x0, $tx - 20000)}]
    lappend blocked [list [expr {min($x1, $tx + 20000)}] $x1]
    foreach interval $blocked {
      lassign $interval lo hi
      set gap_lo [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set gap_hi $lo
      if {$gap_hi - $gap_lo >= $width} {
        set x [expr {max($gap_lo, min($gap_hi - $width, $tx - $width / 2))}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        if {$x < $gap_lo} {
          set x [expr {$x + $site}]
        }
        if {$x + $width <= $gap_hi} {
          set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $x $y]
          }
        }
      }
      set start [expr {max($start, $hi)}]
    }
  }
  if {![llength $best]} {
    fail "no free sites for [$inst getName] within 20 um and 15 rows of its target"
  }
  lassign $best cost row x y
  set removed {}
  foreach other [$block getInsts] {
    if {![is_fill $other]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMin] == $y && [$obox xMax] > $x && [$obox xMin] < $x + $width} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend taken($y) [list $x [expr {$x + $width}]]
  log [format "placed %-22s %-22s at (%.3f, %.3f) um, %.2f um from its target, in place of %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}] \
    [expr {[llength $removed] ? [join $removed {, }] : "free sites"}]]
  return $removed
}

set removed_fill {}
set targets [list half_0 $anchor_a half_1 $anchor_b match $anchor]
for {set index 0} {$index < [llength $terms]} {incr index} {
  lappend targets term_$index $anchor
}
lappend targets {*}$forced_targets
foreach {name target} $targets {
  lappend removed_fill {*}[::stag::place [$block findInst $::stag::prefix$name] $target]
}
if {[llength $new_cells] != [llength $targets] / 2} {
  ::stag::fail "[llength $new_cells] cells made, [expr {[llength $targets] / 2}] placed"
}
::stag::log "[llength $removed_fill] fill and decap cells gave way: [join $removed_fill {, }]"
global_connect
foreach inst $new_cells {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      ::stag::fail "[$inst getName]/$pin has no supply"
    }
  }
}

# routing of every net with a new pin
set changed [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
::stag::log "[dict size $changed] nets to route: [join [lsort [dict keys $changed]] {, }]"

# The detailed router computes pin access anew on the routed block, and some pins of untouched nets then lose
# the access point that their wire reaches, so the router stops with DRT-1231 where such a pin meets the edge of
# its window. Those nets are routed again too. eco/stag_reroute.txt lists their pins (written from the
# router's messages, see eco/eco.mk).
set reroute {}
if {[file exists $::env(FHC_ECO_REROUTE)]} {
  set in [open $::env(FHC_ECO_REROUTE)]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign [split [string trim $line] /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      ::stag::fail "pin [string trim $line] of the reroute list is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {![dict exists $changed [$net getName]]} {
      lappend reroute [$net getName]
      dict set changed [$net getName] $net
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $in
}
::stag::log "[llength $reroute] nets routed again for pin access: [join $reroute {, }]"

# Guides of the old nets
# Global routing gives every changed net a new route, and for the long nets that bring the field bits from the
# ingress side that route runs over other tracks than the old wire, where the detailed router, which leaves the
# other nets' wires in place, left 591 markers in a trial. So each old net keeps the guides of its old route,
# whose tracks are free once its wire is removed, and gains a short guide from each new pin to the nearest of
# them. The new nets take their guides from global routing.
set old_guides [dict create]
dict for {name net} $changed {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set old_guides $name $guides
  }
}
global_route -end_incremental -congestion_report_file [file rootname $::env(FHC_ECO_REPORT)]_congestion.rpt
# the global route of every net, for the network overflow check
write_db $::env(FHC_ECO_GRT)

proc ::stag::gcell {x y} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set i [expr {max(0, [lsearch -sorted -integer -bisect $xs $x])}]
  set j [expr {max(0, [lsearch -sorted -integer -bisect $ys $y])}]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [[[ord::get_db_block] getDieArea] xMax]}]
  set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [[[ord::get_db_block] getDieArea] yMax]}]
  return [list [lindex $xs $i] [lindex $ys $j] $x1 $y1]
}

proc ::stag::guide {net layer via box term} {
  set tech [ord::get_db_tech]
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
  $guide setIsConnectedToTerm $term
}

set bridges 0
dict for {name guides} $old_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via x0 y0 x1 y1 term
    ::stag::guide $net $layer $via [list $x0 $y0 $x1 $y1] $term
  }
  foreach iterm [$net getITerms] {
    if {![string match $::stag::prefix* [[$iterm getInst] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1
      if {$layer ne "M2"} {
        continue
      }
      set px [expr {max($x0, min($x1 - 1, $cx))}]
      set py [expr {max($y0, min($y1 - 1, $cy))}]
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    if {![llength $best]} {
      ::stag::fail "net $name has no M2 guide to join [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to"
    }
    lassign [::stag::gcell $cx $cy] ax0 ay0 ax1 ay1
    lassign [::stag::gcell [lindex $best 1] [lindex $best 2]] bx0 by0 bx1 by1
    set bridge [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    ::stag::guide $net M1 M2 [list $ax0 $ay0 $ax1 $ay1] 1
    ::stag::guide $net M2 M3 $bridge 0
    ::stag::guide $net M3 M3 $bridge 0
    incr bridges
  }
}
::stag::log "[dict size $old_guides] old nets keep the guides of their old route, with $bridges short guides to new pins"

detailed_route -output_drc [file rootname $::env(FHC_ECO_REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1

# The OR in front of each half adds its delay to every path through the comparison, which left the tag flag's
# cone 3.9 ps short of setup at SS in run eco-1. So every gate and buffer that reads a half takes its SLVT
# twin, which has the same footprint and pins, as the flow's ECO stage does. So do the gates that read a
# field bit through its forced copy, behind which the copy's gate stands.
set readers [dict create]
foreach net [concat $tree_a $tree_b] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set readers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
foreach inst $forced_readers {
  dict set readers [$inst getName] $inst
}
set swapped 0
dict for {name inst} $readers {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
::stag::log "$swapped of the [dict size $readers] cells that read the halves or a forced bit take their SLVT twins"

# fill, checks and the database
filler_placement -prefix ECO_FILLER_ $::stag::fill_masters
global_connect
check_placement -verbose
set antenna [check_antennas]
::stag::log "antenna check: $antenna nets over the ratio"
set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  ::stag::fail "nets without wires after detailed routing: [join $unrouted {, }]"
}
# SPEF names the inner nodes of a net NET:N, which a reader takes for a pin of an instance of the same name, so
# each new net that carries its driver's name is renamed
foreach inst $new_cells {
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] eq [$inst getName]} {
    $net rename [$inst getName]_y
  }
}

set out [open $::env(FHC_ECO_NETS) w]
puts $out [list halves [lmap net $halves {$net getName}] flag [$flag getName] cells [lmap inst $new_cells {$inst getName}] \
  removed $removed_fill]
close $out
write_db $::env(FHC_ECO_OUT)
::stag::log "written: $::env(FHC_ECO_OUT), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
close $::stag::report

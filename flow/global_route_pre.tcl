# M2 and M3 carry the pin access of every cell, and the first detailed routing pass left most of its markers
# there (M3 shorts, M2 end-of-line and recheck), so global routing keeps more of them free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

# Clock nets are kept on M5 to M7, whose resistance the tree was built for. Routed from M4 up, the long branches
# of the sparse south-east quarter arrived about 40 ps after the rest.
set_routing_layers -clock M5-M7

# Clock wire spacing
# Every net of the clk H-tree above the leaf buffers (the trunk, the top buffer, both quarter levels and the box
# buffers) is routed with double spacing on M5 to M7, so that its neighbours stand one free track away. On full-13's
# extraction at SS these wires took 77.8 ps of the latest sink's 351.5 ps, and coupling to neighbours was about
# half of their capacitance (23.3 of 44.6 fF on the top buffer's net). The width stays the default: the kit's
# rules flag wider wires at short pieces and at vias, and the extraction rules hold the default width only.
# The nets are found from the tree, not by name: from the clk port through every net whose loads are all tree
# buffers, so a leaf buffer's net, which drives the gate copies, flop group buffers and SRAM buffers, stays on the
# default rule.
create_ndr -name clock_spaced -spacing {M5:M7 *2}
set ::fhc_spaced_nets {}
set tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set todo [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set tree_loads {}
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] getMaster] eq $tree_master} {
      lappend tree_loads [$iterm getInst]
    } else {
      incr other_loads
    }
  }
  if {![llength $tree_loads] || $other_loads} {
    continue
  }
  if {[$net getName] ne "clk"} {
    assign_ndr -ndr clock_spaced -net [$net getName]
    lappend ::fhc_spaced_nets [$net getName]
  }
  foreach inst $tree_loads {
    lappend todo [[$inst findITerm Y] getNet]
  }
}
# The tree has two trunk nets, the top buffer's net, four first-level and up to sixteen second-level nets, and a
# box net for each box that holds drivers.
foreach pattern {clock_trunk_1_net clock_trunk_2_net clock_tree_net} {
  if {$pattern ni $::fhc_spaced_nets} {
    error "clock wire spacing: the tree net $pattern was not found"
  }
}
set levels {}
foreach depth {1 2 3} {
  set count [llength [lsearch -all -regexp $::fhc_spaced_nets "^clock_tree(_\\d){$depth}_net\$"]]
  lappend levels $count
}
if {[lindex $levels 0] != 4 || [lindex $levels 1] < 12 || [lindex $levels 2] < 40} {
  error "clock wire spacing: tree nets by level [join $levels { }] (4 first-level, 12 or more second-level and\
    40 or more box nets expected)"
}
puts "clock wire spacing: [llength $::fhc_spaced_nets] nets at double spacing on M5 to M7,\
  [join $levels { and }] at the three quarter levels"

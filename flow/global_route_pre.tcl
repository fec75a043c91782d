# M2 and M3 carry the pin access of every cell, and the first detailed routing pass left most of its markers
# there (M3 shorts, M2 end-of-line and recheck), so global routing keeps more of them free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

# Clock nets are kept on M5 to M7, whose resistance the tree was built for. Routed from M4 up, the long branches
# of the sparse south-east quarter arrived about 40 ps after the rest.
set_routing_layers -clock M5-M7

# Wide clock wires
# The trunk, the top buffer's net and the nets of the two quarter levels below it carry branches of 55 to 111 um.
# On full-13's extraction at SS their wires took 64 ps of the latest sink's 351.5 ps, the top buffer's branch to
# the north-west quarter alone 28.8 ps. They get double width and double spacing on M5 to M7, which halves their
# resistance; the box and leaf nets below them are short and keep the default rule. The router's estimate
# ignores the width of a rule, so the gain shows only after extraction.
create_ndr -name clock_wide -width {M5:M7 *2} -spacing {M5:M7 *2}
set ::fhc_wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_(trunk_[0-9]+|tree(_[0-3]){0,2})_net$} [$net getName]]} {
    assign_ndr -ndr clock_wide -net [$net getName]
    lappend ::fhc_wide_nets [$net getName]
  }
}
foreach pattern {clock_trunk_1_net clock_tree_net clock_tree_?_net clock_tree_?_?_net} {
  if {![llength [lsearch -all -glob $::fhc_wide_nets $pattern]]} {
    error "clock wires: no net $pattern of the clk tree for the wide rule"
  }
}
puts "clock wires: [llength $::fhc_wide_nets] nets at double width and spacing on M5 to M7: [lsort $::fhc_wide_nets]"

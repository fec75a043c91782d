proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# ingress on the west edge, egress on the east edge
set_io_pin_constraint -region left:* -pin_names [port_names {s_axis_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {m_axis_*}]

# clocks, resets, register and test ports at the south-west corner
# The region ends 2 um short of 70 um because it bounds pin centres, not pin edges.
set_io_pin_constraint -region bottom:0-68 -pin_names [port_names {clk pclk rst_n presetn apb_* scan_*}]

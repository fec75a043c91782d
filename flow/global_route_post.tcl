# Slew repair after timing repair
# The stock global route stage repairs slew and capacitance before setup and hold repair, and not after. In run
# full-11 that first repair mended 18 slew misses, but the stage's database, after setup repair (which also removes
# buffers) and 1,171 hold buffers, had a scan enable leaf net of one BUFx5 with 87 loads (107 fF) at up to 472.7 ps
# on the router's estimate at SS, against the 320 ps limit; sign-off found 82 pins over the limit after the ECO's
# SLVT swap (up to 381.8 ps). So slew is repaired again here, on the final global route, with a margin of 20% for
# the gap between the router's estimate and extraction. Hold is repaired again after it, since upsized drivers and
# split nets make some paths faster. The stage's metrics, reference SDC and route.guide are written before this
# hook; detailed routing takes its guides from the database, which is written after it.
# The clock wire spacing rule of the hook ahead of global routing must still stand on every net that it was given.
set unspaced {}
foreach name $::fhc_spaced_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_spaced"} {
    lappend unspaced $name
  }
}
if {[llength $unspaced]} {
  error "clock wire spacing: [llength $unspaced] tree nets lost their rule at global routing: [lrange $unspaced 0 9]"
}

puts "Timing before the second repair"
report_worst_slack -max
report_worst_slack -min

puts "Repair slew after timing repair..."
log_cmd repair_design -slew_margin 20 -verbose
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

log_cmd estimate_parasitics -global_routing
repair_timing_helper -hold
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

log_cmd estimate_parasitics -global_routing
puts "Timing after the second repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

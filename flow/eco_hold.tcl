# Hold of the ECO's database under the sign-off constraints of one mode, for the ECO report (flow/eco.tcl).
# The ECO itself times the implementation constraints, whose hold margins on the scan inputs and the SRAM clock
# pins sign-off does not have, so its own hold figures are no sign-off figures.
#
# FHC_ECO_ODB, FHC_ECO_SPEF: the database and its extraction; FHC_SDC: the mode's sign-off constraints
# FHC_MODE: the mode's name; SS_LIB_FILES, FF_LIB_FILES: the Liberty files of each corner

define_corners ss ff
foreach corner {ss ff} {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $::env(FHC_ECO_ODB)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FHC_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FHC_SDC)
set_propagated_clock [all_clocks]

foreach corner {ss ff} {
  set paths [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0]
  set worst [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    error "no hold path in $::env(FHC_MODE) at $corner"
  }
  set path [lindex $worst 0]
  puts [format "sign-off hold %-5s at %s: WNS %7.1f ps (%d endpoints below zero), at %s" $::env(FHC_MODE) $corner \
    [get_property $path slack] [llength $paths] [get_full_name [get_property $path endpoint]]]
}

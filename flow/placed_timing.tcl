foreach lib_file $::env(FHC_LIBS) {
  read_liberty $lib_file
}
read_db $::env(FHC_ODB)
read_sdc $::env(FHC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min

# failing paths grouped by start and end register
proc bus_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$.*} $name {} name
  return $name
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    break
  }
  set key "[bus_name [get_full_name [get_property $path startpoint]]] -> [bus_name [get_full_name [get_property $path endpoint]]]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
dict for {key value} $groups {
  puts [format "group %8.1f ps %5d endpoints  %s" [lindex $value 1] [lindex $value 0] $key]
}

report_checks -path_delay max -group_path_count 3 -format full -fields {fanout} -digits 1

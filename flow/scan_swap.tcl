set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net to drive the scan enables"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# every register must be a plain DFFHQN before the swap
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([RLS]L?)$} $name -> drive vt]} {
    lappend flops [list [$inst getName] $drive $vt]
  } elseif {![string match ICG* $name] && ![$master isBlock]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}

# swap to SDFH
# SI is tied low in groups of 32 neighbours by name until the chains are stitched after placement.
set group 0
set tie_net NULL
foreach flop [lsort -index 0 $flops] {
  lassign $flop name drive vt
  if {$group % 32 == 0} {
    set tie_index [expr {$group / 32}]
    set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
    set tie [odb::dbInst_create $block $tie_master scan_tie_cell_$tie_index]
    [$tie findITerm L] connect $tie_net
  }
  incr group

  set inst [$block findInst $name]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
}
puts "scan swap: [llength $flops] registers on SDFH"

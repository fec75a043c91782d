# Extraction for the ECO after routing (flow/eco.tcl), in a session of its own.
# OpenRCX reorders every wire of the database that it extracts into connected paths, and the reordered wires
# lose the router's patch rectangles: written back by the ECO of run full-9, they gave 29,395 stacked V1/V2
# vias without their M2 patches (38,010 V1.M2.EN.2 markers) and 14 wire ends that the GDS drew shorter than the
# database. So the ECO session never extracts; this one reads the database, extracts and writes the SPEF only.
#
# FHC_ECO_ODB: the database; FHC_ECO_SPEF: the SPEF to write; RCX_RULES: the platform's extraction rules
read_db $::env(FHC_ECO_ODB)
# The platform gives via resistance in kohm for the estimates; OpenRCX reads it from the technology in ohm.
set tech [ord::get_db_tech]
foreach {via kohm} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.20e-3 V7 8.20e-3
                    V8 6.30e-3 V9 6.30e-3} {
  [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FHC_ECO_SPEF)

if {![file readable $::env(FHC_ODB)]} {
  puts stderr "database $::env(FHC_ODB) is missing"
  exit 1
}
read_db $::env(FHC_ODB)
file mkdir [file dirname $::env(FHC_DEF)]
write_def $::env(FHC_DEF)

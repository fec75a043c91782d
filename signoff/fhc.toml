include = "signoff/fhc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fhc_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fhc_top/base/6_final.odb"
gds = "build/flow/results/asap7/fhc_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/fhc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_shift.sdc"]

[power]
mode = "func"
workload = "test=workload"

# Sign-off configuration of sse_engine
include = "signoff/sse_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sse_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sse_engine/base/6_final.odb"
gds = "build/flow/results/asap7/sse_engine/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"

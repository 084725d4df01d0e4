# Sign-off configuration of sse_engine, release 1.0
include = ["signoff/sse_engine.limits.toml", "signoff/power_sources.toml", "signoff/sse_engine_common.toml"]

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/results/asap7/sse_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sse_engine/base/6_final.odb"
gds = "build/flow/results/asap7/sse_engine/base/6_final.gds"

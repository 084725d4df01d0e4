# Sign-off configuration of the dual-stream derivative, sse_engine_dual (release 2.0)
include = ["signoff/sse_engine_dual.limits.toml", "signoff/sse_engine_dual_power_sources.toml", "signoff/sse_engine_common.toml"]

design = "dual/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/dual/flow/results/asap7/sse_engine/dual/1_2_yosys.v"
odb = "build/dual/flow/results/asap7/sse_engine/dual/6_final.odb"
gds = "build/dual/flow/results/asap7/sse_engine/dual/6_final.gds"

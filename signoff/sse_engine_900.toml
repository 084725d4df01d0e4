# Sign-off configuration of sse_engine's 900 MHz grade (release 1.2)
include = ["signoff/sse_engine_900.limits.toml", "signoff/power_sources.toml", "signoff/sse_engine_common.toml"]

design = "g900/design.json"

[[mode]]
name = "func"
sdc = ["g900/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["g900/constraints/shift.sdc"]

[files]
synth = "build/g900/flow/results/asap7/sse_engine/g900/1_2_yosys.v"
odb = "build/g900/flow/results/asap7/sse_engine/g900_slew/6_final.odb"
gds = "build/g900/flow/results/asap7/sse_engine/g900_slew/6_final.gds"

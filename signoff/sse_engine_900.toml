# Sign-off configuration of sse_engine's 900 MHz grade (release 1.2)
include = ["signoff/sse_engine_900.limits.toml", "signoff/power_sources.toml", "signoff/sse_engine_common.toml"]

design = "g900/design.json"

# func is judged with fabric_clk at 2.22 ns, the locked testbench's fabric period at the grade's
# core period, so that its bench and workload apply the mode's clocks; the limits' 2.5 ns is the
# longest fabric period, and the flow and the hand-off SDC keep it (g900/README.md)
[[mode]]
name = "func"
sdc = ["g900/constraints/func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["g900/constraints/shift.sdc"]

[files]
synth = "build/g900/flow/results/asap7/sse_engine/g900/1_2_yosys.v"
odb = "build/g900/flow/results/asap7/sse_engine/g900_slew/6_final.odb"
gds = "build/g900/flow/results/asap7/sse_engine/g900_slew/6_final.gds"

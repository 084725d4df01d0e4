# Sign-off configuration of ECO 1 (release 1.1) on the 1.0 database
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
odb = "build/flow/results/asap7/sse_engine/eco1/6_final.odb"
gds = "build/flow/results/asap7/sse_engine/eco1/6_final.gds"

# The ECO changes connections and adds delay cells (eco1_*) ahead of output port buffers.
# New cells break no placement rule, since no cell of 1.0 moves or goes, so nothing is
# excepted. Fill and decap are not counted as cells, so the fill taken out around the port
# buffers and put back afterwards counts neither.
[frozen]
start = "build/flow/results/asap7/sse_engine/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# bounds from the plan of the change: four read-back ports and a few thin port holds
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 400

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

[[coverage.exclude]]
module = "gather_sched"
text = ["if ({1'b0, tag_stalls[tag]} + 14'(stall_add) > 14'd8191)"]
reason = "the stall count of one query saturates only after 8191 conflict stall cycles, far beyond any query of a short run"

[[coverage.exclude]]
module = "gather_sched"
text = ["if (stream_free[stream] && !pick_valid[stream] && |left)", "end else if (stall_add != 2'd0 && stall_tag == tag[0]) begin"]
reason = "with one gather stream a free stream always finds a pending row, so no conflict stall arises"

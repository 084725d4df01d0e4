# Sign-off configuration of the dual-stream derivative, sse_engine_dual (release 2.0)
include = ["signoff/sse_engine_dual.limits.toml", "signoff/sse_engine_dual_power_sources.toml"]

design = "dual/design.json"
patience = 4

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

# The settings of signoff/sse_engine_common.toml, without its one-stream coverage exclusion:
# at two streams the conflict stall is reachable, so its branches stay counted.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[power]
mode = "func"
workload = "test=workload"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched by the layout flow; the RTL ties scan_out low"

[[coverage.exclude]]
module = "gather_sched"
text = ["if ({1'b0, tag_stalls[tag]} + 14'(stall_add) > 14'd8191)"]
reason = "the stall count of one query saturates only after 8191 conflict stall cycles, far beyond any query of a short run"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.error_acknowledge", "u_config_crossing.acknowledge", "u_config_crossing.request", "u_core_control.error_level", "u_status_crossing.acknowledge", "u_status_crossing.request"]
reason = "request, acknowledge and error levels are held until the other side answers, and each enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_immediate_first", "u_core_reset_sync.u_immediate_second", "u_core_reset_sync.sync_first", "u_core_reset_to_fabric.first_stage"]
reason = "core_rst_n is asynchronous; it reaches only the core reset synchronizer and the fabric side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_reset_n_registered"]
reason = "the fabric reset, registered on fabric_clk, enters a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.destination_data"]
to = ["u_core_control.hold_queries", "u_core_control.seed", "u_core_control.seed_pending"]
reason = "configuration words are held by the fabric side until acknowledged and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.destination_data"]
to = ["u_ahb_regs.core_ready", "u_ahb_regs.idle", "u_ahb_regs.masked_count", "u_ahb_regs.query_count", "u_ahb_regs.refill_active", "u_ahb_regs.stall_count"]
reason = "the status snapshot is held by the core side until acknowledged and taken on the synchronized request"

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file has no wait states and no error response: HREADYOUT is always high and HRESP always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "refill_tuser[11]"]
reason = "burst type, protection and lock carry no meaning for single-word register accesses; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY; refill_tuser bit 11 is reserved and ignored"

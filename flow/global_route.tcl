# global route on M2 to M7, with repair at SS and FF on the routed parasitics

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source flow/settings.tcl
source flow/stage_report.tcl

# Clock nets stay on M5 to M7, where their parasitics were estimated.
set_routing_layers -signal M2-M7 -clock M5-M7
# At the platform's flat 0.25, M2 and M3 took 27% and 38% of their tracks and M4 to M7 at
# most 12%, and the detailed router crowded the pins. Less room on M2 and M3 moves the longer
# wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2

# pin_access is left out: on 86,000 cells it had not finished in ten minutes.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
report_stage global_route_before_repair

# repair on the routed parasitics
# Extraction found up to 38% more slew than this estimate on 100 um nets from x1 drivers, where
# coupling takes most of the capacitance (run signoff-1: 9 pins over 320 ps, worst 408.5 ps
# from 296 ps here), so repair aims 30% under the limit.
set_placement_padding -global -left 0 -right 0
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_hold 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
check_placement -verbose

# supply pins of new cells
global_connect

estimate_parasitics -global_routing
report_stage global_route
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb

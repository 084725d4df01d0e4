# detailed route on M2 to M7, from the guides of the global route

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/settings.tcl

# decap
# Decap has M1 shapes of its own, so it goes into the gaps before routing.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R}
global_connect

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb

# detailed route on M2 to M7, from the guides of the global route

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/settings.tcl

# decap and fill
# Decap has M1 shapes of its own, so it goes in before routing, with fillers in the gaps it
# can't take. Each Vt implant needs its own flavour beside it.
set fill_cells {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb

# final database, netlist and parasitics

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_3_eco.odb
source flow/settings.tcl

# Decap and fillers went in before detailed routing.
check_placement -verbose
global_connect

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef

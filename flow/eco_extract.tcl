# parasitics of the routed database, for the ECO's timing

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef

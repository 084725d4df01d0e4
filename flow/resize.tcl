# repair after stitching: slew, capacitance, the scan_en fan-out and setup

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
source flow/settings.tcl
read_sdc constraints/flow.sdc

estimate_parasitics -placement
report_design_area
repair_design
report_design_area

# setup repair on the placed netlist; hold waits for the clock tree
report_worst_slack -max
repair_timing -setup -setup_margin 0
report_worst_slack -max
report_design_area


# supply pins of new cells
global_connect

write_db $::env(RESULTS_DIR)/3_3_resize.odb

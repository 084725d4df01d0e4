# detailed placement

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/3_3_resize.odb
source flow/settings.tcl

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose


# supply pins of new cells
global_connect

write_db $::env(RESULTS_DIR)/3_4_detail_place.odb

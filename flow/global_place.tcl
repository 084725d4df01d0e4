# global placement, with the pins placed again once the cells have a first position

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/2_4_pdn.odb
source flow/settings.tcl
read_sdc constraints/flow.sdc

source flow/port_buffers.tcl
puts "port buffers: [add_port_buffers 1]"

global_placement -skip_io -density 0.60
source flow/pins.tcl
# Timing-driven mode is left off. Its virtual repair took about ten minutes at each of its
# five reweighting points on 100,000 cells, and the repair after stitching does that work once.
global_placement -density 0.60 -routability_driven


# supply pins of new cells
global_connect

write_db $::env(RESULTS_DIR)/3_1_global_place.odb

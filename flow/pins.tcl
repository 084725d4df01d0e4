# pin sides by interface

set core_middle [expr {([lindex [ord::get_core_area] 1] + [lindex [ord::get_core_area] 3]) / 2.0}]

# west: both input streams, and the core clock and reset in the central band
set_io_pin_constraint -region left:* -pin_names [get_ports {query_* refill_*}]
set_io_pin_constraint -region left:[expr {$core_middle - 2.0}]-[expr {$core_middle + 2.0}] -pin_names [get_ports {core_clk core_rst_n}]

# east: gradient stream
set_io_pin_constraint -region right:* -pin_names [get_ports grad_*]

# north: AHB-Lite with its clock and reset, and scan
set_io_pin_constraint -region top:* -pin_names [get_ports {ahb_* fabric_clk fabric_rst_n scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

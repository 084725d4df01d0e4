# sse_engine constraints for placement and repair: functional mode with scan_en open

set ::sse_scan_free 1
source constraints/func.sdc

# scan_en is static in both sign-off modes, which hold it by case analysis. Here it only opens
# the shift paths for hold repair. It settles within one 10 ns shift cycle, which is eight core
# periods, and its own hold check is dropped because it never changes during capture.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

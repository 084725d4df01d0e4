# worst hold slack of the routed database at one corner (STA_CORNER), timed as sign-off times it

source scripts/own_corner.tcl
load_design
puts [format "eco hold %s %.2f" $corner [worst_slack -min]]

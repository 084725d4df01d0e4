# placement report at SS: functional mode with scan flops, clock gates, derates and uncertainty

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/3_4_detail_place.odb
source flow/settings.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

file mkdir $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/placed_hold.rpt
report_checks -unconstrained -path_delay max -group_path_count 1 -digits 1 > /dev/null
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
check_setup -verbose > $::env(REPORTS_DIR)/placed_check_setup.rpt

# cells and area
set counts [dict create total 0 slvt 0 rvt 0 lvt 0 flops 0 scan 0 buffers 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts total
    switch -glob $name {
        *_SL { dict incr counts slvt }
        *_R { dict incr counts rvt }
        *_L { dict incr counts lvt }
    }
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[$master isSequential] && ![string match ICG* $name]} { dict incr counts flops }
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $::env(REPORTS_DIR)/placed_summary.txt w]
puts $summary [format "core: %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary [format "utilization: %.1f%% (cells and taps %.1f um2, macros %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
puts $summary [format "cells: %d placed (without taps), %d flops, %d scan, %d buffers, %d taps" \
    [dict get $counts total] [dict get $counts flops] [dict get $counts scan] [dict get $counts buffers] [dict get $counts taps]]
puts $summary [format "Vt: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts lvt] [dict get $counts rvt] \
    [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $summary [format "setup: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
close $summary

# power at the functional clocks, default activity
report_power > $::env(REPORTS_DIR)/placed_power.rpt

puts [exec cat $::env(REPORTS_DIR)/placed_summary.txt]

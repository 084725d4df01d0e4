# threshold voltage shares, cell count and placed utilization of the routed database

source scripts/own_corner.tcl

set slvt_cap 32.0
set floorplan_utilization 54.0

proc share {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

run_checks "cell share" {
    read_database
    note "database $database"
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # census
    # Taps, fillers and decaps are physical only and stay out of the count and the shares. Taps
    # still take core area, so they count in the utilization, which fillers and decaps would
    # raise to nearly 100% once the rows are filled.
    set counts [dict create SL 0 L 0 R 0 other 0]
    set areas [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
    set excluded {}
    set others {}
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
            dict incr excluded $name
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
            dict incr excluded $name
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
            set vt other
            dict incr others $name
        }
        dict incr counts $vt
        dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
        error "no standard cell found"
    }

    # SLVT cap
    set slvt_count [share [dict get $counts SL] $total]
    set slvt_area [share [dict get $areas SL] $cell_area]
    verdict [expr {$slvt_count <= $slvt_cap}] \
        [format "SLVT share by count %.1f%% (%d of %d cells, cap %.0f%%)" $slvt_count [dict get $counts SL] $total $slvt_cap]
    verdict [expr {$slvt_area <= $slvt_cap}] \
        [format "SLVT share by area %.1f%% (%.1f of %.1f um2, cap %.0f%%)" $slvt_area [dict get $areas SL] $cell_area $slvt_cap]
    foreach {vt label} {L LVT R RVT} {
        note [format "%s share %.1f%% by count (%d cells), %.1f%% by area" $label [share [dict get $counts $vt] $total] \
            [dict get $counts $vt] [share [dict get $areas $vt] $cell_area]]
    }
    if {[dict get $counts other]} {
        note "cells of no threshold voltage class: $others"
    }

    # count and utilization
    set kept [lmap {name count} $excluded {string cat "$name $count"}]
    note "$total cells, not counting taps, fillers and decaps ([join $kept {, }])"
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set utilization [share [expr {$cell_area + $tap_area + $macro_area}] $core_area]
    note [format "placed utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2 of core), %.0f%% at floorplan" \
        $utilization $cell_area $tap_area $macro_area $core_area $floorplan_utilization]
}

# ECO on the routed database: a buffer at each port that meets logic, slew and hold repair,
# and the changed nets routed again. With nothing to repair, the database passes unchanged.

# Extraction drops the router's patches, so it runs in a session of its own.
exec openroad -no_init -threads 8 -exit flow/eco_extract.tcl >@ stdout 2>@ stderr

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source flow/settings.tcl
read_spef -corner ss $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner ff $::env(RESULTS_DIR)/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Hold is judged one corner a session with the functional SDC, as sign-off judges it. This
# session applies the SS neighbour offset at FF too and leaves scan_en open, and in the clean
# rebuild it read -17.3 ps where each corner alone met hold.
proc corner_hold {corner} {
    set text [exec env STA_CORNER=$corner STA_DB=$::env(RESULTS_DIR)/5_2_route.odb \
        STA_SPEF=$::env(RESULTS_DIR)/5_2_route.spef openroad -no_init -threads 4 -exit flow/eco_hold.tcl]
    if {![regexp {eco hold \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no hold slack at $corner"
    }
    return $slack
}

# Hold repair after placement puts HB delay cells, which are buffers too, between a port and
# its BUFx4, so they count as port buffers here.
source flow/port_buffers.tcl
proc is_buffer_or_register {master} {
    return [expr {[$master isSequential] || [regexp {^(BUF|HB)} [$master getName]]}]
}
set bare [llength [unbuffered_ports]]
set slews [sta::max_slew_violation_count]
set hold [expr {min([corner_hold ss], [corner_hold ff])}]
set setup [worst_slack -max]
puts [format "before the ECO: %d ports meet logic, %d slew pins, hold %.1f ps, setup %.1f ps" \
    $bare $slews $hold $setup]
if {$bare == 0 && $slews == 0 && $hold >= 0} {
    puts "nothing to repair"
    write_db $::env(RESULTS_DIR)/5_3_eco.odb
    exit
}

# Cells that legalization moves, and new and resized cells, get their nets routed again.
# Locking the rest left the detailed placer unable to place any new cell (DPL-0036).
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

puts "port buffers: [add_port_buffers]"
puts "scan output buffers: [buffer_scan_outputs]"

# slew, and hold on the nets that the buffers split
repair_design
repair_hold 5

detailed_placement
check_placement -verbose

# Their nets lose their wires, so that the router takes them afresh.
set touched {}
set changed_insts {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}]
    if {!$changed && [dict get $locations $name] ne [$inst getLocation]} {
        set changed 1
        incr moved
    }
    if {$changed} {
        lappend changed_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# An untouched cell beside a changed one keeps its old wires, and the router then found no
# access point on its pin (DRT-1231, run eco-1). Its nets are routed again as well.
set rows {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
}
set neighbours 0
foreach inst $changed_insts {
    set box [$inst getBBox]
    set reach [expr {$dbu / 4}]
    foreach other [dict get $rows [lindex [$inst getLocation] 1]] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                incr neighbours
            }
        }
    }
}
puts "nets of neighbouring cells routed again: $neighbours"

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "cells moved: $moved, nets routed again: [dict size $touched]"
global_route -end_incremental

# decap and fill as before routing
set fill_cells {}
foreach vt {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

write_db $::env(RESULTS_DIR)/5_3_eco.odb

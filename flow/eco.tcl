# ECO on the routed database: a buffer at each port that meets logic, slew repair, and the
# changed nets routed again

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

# port buffers
# Sign-off wants a buffer or a register at every port. Inputs that fan out into logic, and
# outputs that logic drives, get a BUFx4 just inside the core beside the pin.
proc is_buffer_or_register {master} {
    return [expr {[$master isSequential] || [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

proc port_location {bterm} {
    global dbu block
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {2 * $dbu}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {core_clk fabric_clk}} {
        continue
    }
    set needs 0
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![is_buffer_or_register [[$iterm getInst] getMaster]]} {
                set needs 1
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![is_buffer_or_register [[$driver getInst] getMaster]]} {
            set needs 1
        }
    }
    if {$needs} {
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [port_location $bterm] \
            -buffer_name port_buffer_$name
        incr buffered
    }
}
puts "port buffers: $buffered"

# slew, and hold on the nets that the buffers split
repair_design
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose

# Their nets lose their wires, so that the router takes them afresh.
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}]
    if {!$changed && [dict get $locations $name] ne [$inst getLocation]} {
        set changed 1
        incr moved
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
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

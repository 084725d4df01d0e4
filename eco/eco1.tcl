# ECO 1 on the release 1.0 database (RESULTS_DIR): the read-back outputs' loads move to the
# register side of their port buffers, and delay cells go ahead of the buffers of output ports
# with less than ECO_HOLD_TARGET of neighbour hold at SS or FF. Writes ECO_DIR/5_3_eco.odb.

set base $::env(RESULTS_DIR)
set eco $::env(ECO_DIR)
file mkdir $eco
set database $base/6_final.odb

# plans
# Each corner is timed in a session of its own on the extracted 1.0 database. The first pair
# of sessions finds the cells that each corner needs, the second times the joined plan.
proc plan_sessions {tag plan} {
    global database eco
    set commands {}
    foreach corner {ss ff} {
        lappend commands "env STA_CORNER=$corner STA_DB=$database STA_SPEF=[file rootname $database].spef\
            STA_OUT=$eco/$tag ECO_PLAN=$plan openroad -no_init -threads 4 -exit eco/eco1_plan.tcl\
            > $eco/${tag}_$corner.log 2>&1"
    }
    file mkdir $eco/$tag
    exec sh -c "[lindex $commands 0] & first=\$!; [lindex $commands 1]; second=\$?; wait \$first; echo \$? \$second" \
        >@ stdout
    foreach corner {ss ff} {
        puts "$tag $corner: [exec tail -1 $eco/${tag}_$corner.log]"
        if {![file exists $eco/$tag/ports_$corner.tsv]} {
            error "the $tag session at $corner wrote no table, see $eco/${tag}_$corner.log"
        }
    }
}

plan_sessions plan ""
set plan {}
foreach corner {ss ff} {
    set source [open $eco/plan/plan_$corner.tsv]
    foreach line [split [string trim [read $source]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] port masters
        set masters [split $masters ,]
        if {![dict exists $plan $port] || [llength $masters] > [llength [dict get $plan $port]]} {
            dict set plan $port $masters
        }
    }
    close $source
}
set sink [open $eco/plan.tsv w]
dict for {port masters} $plan {
    puts $sink "$port\t[join $masters ,]"
    puts "plan: $port gets [join $masters {, }]"
}
close $sink

plan_sessions check $eco/plan.tsv
foreach corner {ss ff} {
    if {[exec tail -1 $eco/check_$corner.log] ne "PASS  eco1 plan $corner"} {
        error "the joined plan misses at $corner, see $eco/check_$corner.log"
    }
}

# edits
source flow/libraries.tcl
read_db $database
source flow/settings.tcl
source eco/eco1_edits.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

set touched {}
foreach entry [readback_ports] {
    lassign $entry bterm buffer loads
    dict set touched [[$bterm getNet] getName] 1
    dict set touched [[source_net $buffer] getName] 1
}
foreach move [move_readback_loads] {
    puts "moved: [lindex $move 1]/[lindex $move 2] of [lindex $move 0] to net [lindex $move 3]"
}

set added {}
dict for {port masters} $plan {
    set buffer [port_buffer [$block findBTerm $port]]
    dict set touched [[[$buffer findITerm A] getNet] getName] 1
    add_delay_cells $port $masters
    dict set touched [[[$buffer findITerm A] getNet] getName] 1
    lappend added $buffer
}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        dict set touched [[[$inst findITerm Y] getNet] getName] 1
    }
}

# Fill within a few microns of each port buffer goes, so that the new cells find sites; every
# cell of 1.0 is locked while they are placed.
set freed 0
foreach buffer $added {
    set box [$buffer getBBox]
    set reach [expr {3 * $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach
            && [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
            odb::dbInst_destroy $inst
            incr freed
        }
    }
}
puts "fill cells taken out: $freed"

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [lindex [dict get $locations $name] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [lindex [dict get $locations $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "$moved cells of 1.0 moved"
}

# An untouched cell beside a new one keeps its old wires, and the router may then find no
# access point on its pin (DRT-1231). Its nets are routed again as well.
set neighbours 0
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set reach [expr {$dbu / 4}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]
            || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr neighbours
            }
        }
    }
}
puts "nets of neighbouring cells routed again: $neighbours"

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# fill and routing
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
detailed_route -output_drc $eco/eco1_drc.rpt -verbose 1
check_antennas -report_file $eco/eco1_antennas.rpt

write_db $eco/5_3_eco.odb

# Slew ECO of a grade on its final database, timed on the extracted parasitics that sign-off
# reads. The ECO stage's repair_design judges slew on estimated wires, and in run clean-4 it
# left 12 scan-enable pins in u_sampler at 330.9 ps against 320 at FF: one BUFx24 drove 83
# loads over about 14 by 10 um of M2 and M3, and the far loads saw the wire's resistance.
# Each net with a pin over the limit at SS or FF is split along the wider spread of its loads:
# the half away from the driver goes to a copy of the driving buffer, fed from the same input
# and placed among them. The changed nets are then routed again.
# RESULTS_DIR: the grade's results (6_final.odb, 6_final.spef); ECO_DIR: this variant's.

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source flow/settings.tcl
read_spef -corner ss $::env(RESULTS_DIR)/6_final.spef
read_spef -corner ff $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -max
report_worst_slack -min

# pins over the slew limit at either corner, from the report; a line that is not read stops the run
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "slew report line not read: $line"
        }
        lappend pins $pin
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "slew report lists [llength $pins] pins, and sta counts [sta::max_slew_violation_count]"
    }
    return $pins
}

set violators [slew_violators]
puts "before the ECO: [llength $violators] pins over the slew limit"
file mkdir $::env(ECO_DIR)
if {[llength $violators] == 0} {
    puts "nothing to repair"
    write_db $::env(ECO_DIR)/5_3_eco.odb
    exit
}

# the nets of those pins
set nets {}
foreach name $violators {
    set net [get_nets -of_objects [get_pins $name]]
    dict set nets [get_full_name $net] 1
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

set count 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        error "net $name: no driver or fewer than two loads"
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if {![regexp {^BUF} [$driver_master getName]]} {
        error "net $name is driven by [$driver_master getName], not a buffer"
    }
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }

    # axis of the wider spread, and the half of the loads away from the driver
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [iterm_xy $iterm] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near [lrange $keyed 0 [expr {$half - 1}]]
    set far [lrange $keyed $half end]
    if {[lindex [iterm_xy $driver] $axis] > [lindex [lindex $keyed $half] 0]} {
        set far [lrange $keyed 0 [expr {$half - 1}]]
    }

    # a copy of the driver among the far loads, fed from the driver's input
    incr count
    set new_net_name "slew_split_net_$count"
    set new_name "slew_split_$count"
    set new_net [odb::dbNet_create $block $new_net_name]
    set inst [odb::dbInst_create $block $driver_master $new_name]
    set sx 0
    set sy 0
    foreach pair $far {
        set iterm [lindex $pair 1]
        lassign [iterm_xy $iterm] x y
        incr sx $x
        incr sy $y
        $iterm disconnect
        $iterm connect $new_net
    }
    set sx [expr {$sx / [llength $far]}]
    set sy [expr {$sy / [llength $far]}]
    $inst setLocation [expr {$sx - [[$inst getMaster] getWidth] / 2}] $sy
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $input_net
        }
    }
    puts [format "net %s: %d loads, %d moved to %s (%s) at %.1f %.1f um, fed from %s" $name \
        [llength $loads] [llength $far] $new_name [$driver_master getName] [expr {double($sx) / $dbu}] \
        [expr {double($sy) / $dbu}] [$input_net getName]]
}

detailed_placement
check_placement -verbose

# Changed and moved cells, and their neighbours in the row, get their nets routed again, as in
# the ECO stage (an untouched neighbour's pin found no access point otherwise, DRT-1231).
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
foreach name [dict keys $nets] {
    dict set touched $name [$block findNet $name]
}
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets split: $count, cells moved: $moved, neighbours' nets: $neighbours, nets routed again: [dict size $touched]"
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
file mkdir $::env(REPORTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_slew_antennas.rpt

write_db $::env(ECO_DIR)/5_3_eco.odb

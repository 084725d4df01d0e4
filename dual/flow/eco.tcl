# ECO on the routed database: port buffers, slew, setup and hold in one incremental reroute

# Extraction drops the router's patches, so it runs in a session of its own.
exec openroad -no_init -threads [thread_count] -exit flow/eco_extract.tcl >@ stdout 2>@ stderr

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source flow/settings.tcl
read_spef -corner ss $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner ff $::env(RESULTS_DIR)/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set setup_margin 5
report_worst_slack -max
report_worst_slack -min

# Hold is judged one corner a session with the functional SDC, as sign-off judges it. This
# session applies the SS neighbour offset at FF too and leaves scan_en open, so its own hold
# figure is the harder one that repair_hold works to.
proc corner_hold {corner} {
    set text [exec env STA_CORNER=$corner STA_DB=$::env(RESULTS_DIR)/5_2_route.odb \
        STA_SPEF=$::env(RESULTS_DIR)/5_2_route.spef openroad -no_init -threads [thread_count] -exit flow/eco_hold.tcl]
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

# ports that meet logic, and outputs whose buffer drives other loads as well
proc loose_ports {} {
    set count [llength [unbuffered_ports]]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set master [[[$net getFirstOutput] getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]] && [llength [$net getITerms]] > 1} {
            incr count
        }
    }
    return $count
}

# pins over the slew limit at either corner, from the report (flow/eco_slew.tcl); a line that
# is not read stops the run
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

proc setup_short {margin} {
    set count 0
    foreach pin [sta::endpoints] {
        if {[get_property $pin slack_max] < $margin} {
            incr count
        }
    }
    return $count
}

proc report_counts {when} {
    puts [format "%s the ECO: %d ports off their own buffer, %d slew pins" $when [loose_ports] \
        [sta::max_slew_violation_count]]
    puts [format "%s the ECO: hold in this session %.1f ps at SS and %.1f ps at FF, %d endpoints below 0" \
        $when [worst_slack -min -corner ss] [worst_slack -min -corner ff] [sta::endpoint_violation_count min]]
    puts [format "%s the ECO: setup %.1f ps at SS and %.1f ps at FF, %d endpoints below 0, %d below %g ps" \
        $when [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
        [sta::endpoint_violation_count max] [setup_short $::setup_margin] $::setup_margin]
}

# counts before the ECO
set violators [slew_violators]
set bare [loose_ports]
set hold [expr {min([corner_hold ss], [corner_hold ff])}]
set setup [worst_slack -max]
report_counts before
puts [format "before the ECO: hold %.1f ps in the corner sessions" $hold]
if {$bare == 0 && [llength $violators] == 0 && $hold >= 0 && $setup >= 0} {
    puts "nothing to repair"
    write_db $::env(RESULTS_DIR)/5_3_eco.odb
    exit
}

# Master, location and nets of every cell, to find the nets that are routed again.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

# Nets that changed since the states were taken, by name: those of new, resized and moved cells,
# old and new, and those that gained or lost a pin of a cell that stayed. Returns them, then the
# new, resized and moved cells and the count of moved ones.
proc changes {states} {
    set block [ord::get_db_block]
    set cells {}
    set moved 0
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {[dict exists $states $name]} {
            lassign [dict get $states $name] master location old_nets
            if {$master eq [[$inst getMaster] getName]} {
                if {$location eq [$inst getLocation]} {
                    foreach old $old_nets net $nets {
                        if {$old ne $net} {
                            dict set names $old 1
                            dict set names $net 1
                        }
                    }
                    continue
                }
                incr moved
            }
            foreach net $old_nets {
                dict set names $net 1
            }
        }
        lappend cells $inst
        foreach net $nets {
            dict set names $net 1
        }
    }
    dict for {name state} $states {
        if {[$block findInst $name] eq "NULL"} {
            foreach net [lindex $state 2] {
                dict set names $net 1
            }
        }
    }
    set found {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            dict set found $name $net
        }
    }
    return [list $found $cells $moved]
}

remove_fillers
set states [cell_states]
global_route -start_incremental

# Nets that the repairs change are estimated from their Steiner trees, and the rest keep their
# extracted parasitics. On global-route estimates repair_design stopped at an untouched net
# whose stored guide reached one of its two pins (RSZ-0074).
est::set_parasitics_src placement

# insert_buffer legalizes each buffer through the detailed placer, which crashed (SIGFPE in
# pointOffMacro) until check_placement had read the rows.
check_placement

puts "port buffers: [add_port_buffers]"
puts "scan output buffers: [buffer_scan_outputs]"

# tie cells
# One TIEHI drives the set and reset pins of 40 flops across the die, and on its routed wire
# 39 of them were over the slew limit (run dual-1). repair_design leaves a constant net alone,
# so every load gets a tie cell of its own beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# slew, split as in flow/eco_slew.tcl
# Each net with a pin over the limit is split along the wider spread of its loads, and the half
# away from the driver goes to a copy of the driving buffer or inverter, fed from the same input
# and placed among them. Other drivers are left to repair_design.
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set nets {}
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    } else {
        dict set nets [[[$block findBTerm $name] getNet] getName] 1
    }
}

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
    if {$driver eq "" || [llength $loads] < 2 || [$net getSigType] eq "CLOCK"
        || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        puts "net $name: not split, left to repair_design"
        continue
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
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
    set far [lrange $keyed $half end]
    if {[lindex [iterm_xy $driver] $axis] > [lindex [lindex $keyed $half] 0]} {
        set far [lrange $keyed 0 [expr {$half - 1}]]
    }

    # a copy of the driver among the far loads, fed from the driver's input
    incr count
    set new_net [odb::dbNet_create $block slew_split_net_$count]
    set inst [odb::dbInst_create $block $driver_master slew_split_$count]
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
    $inst setLocation [expr {$sx - [$driver_master getWidth] / 2}] $sy
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $input_net
        }
    }
    puts [format "net %s: %d loads, %d moved to slew_split_%d (%s) at %.1f %.1f um, fed from %s" $name \
        [llength $loads] [llength $far] $count [$driver_master getName] [expr {double($sx) / $dbu}] \
        [expr {double($sy) / $dbu}] [$input_net getName]]
}
puts "nets split: $count"

# A net edited through odb keeps what is left of its extracted parasitics, which lack the pins
# that it gained, and is estimated again only once its driver has lost its parasitic node.
# Each driver is therefore connected again.
dict for {name net} [lindex [changes $states] 0] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        $driver disconnect
        $driver connect $net
    } else {
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
    }
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold 5

report_parasitic_annotation
report_counts after

detailed_placement
check_placement -verbose

# Their nets lose their wires, so that the router takes them afresh.
lassign [changes $states] touched changed_insts moved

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
puts "cells changed: [llength $changed_insts], of which moved: $moved, nets routed again: [dict size $touched]"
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

# A pin of an untouched cell can lose its access point in the reroute (DRT-1231, run dual-2,
# with no cell moved within 2 um of it). The router names the pin, so its nets lose their
# wires too and the route runs again, at most twice more.
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        continue
    }
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins]} {
        error "detailed route failed: $message"
    }
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "detailed route: no cell for pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "route attempt $attempt: pin $pin had no access point, its cell's nets are routed again"
    }
}
if {!$routed} {
    error "detailed route failed three times"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

write_db $::env(RESULTS_DIR)/5_3_eco.odb

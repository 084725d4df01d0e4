# hold buffers of a routed database by endpoint class, from the netlist alone

source scripts/own_corner.tcl

set database [setting HOLD_DB $results/6_final.odb]
set report [setting HOLD_OUT build/own/hold_buffers.txt]

set classes {sram scan port crossing reset other}
set class_titles {
    sram "SRAM inputs"
    scan "scan shift (SI)"
    port "port paths"
    crossing "clock crossings"
    reset "reset release"
    other "other D pins"
}

# repair_timing -hold names every buffer it inserts hold<N>. A hold<N> that is not a buffer
# breaks that rule and fails the run.
proc is_hold_name {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_buffer_master {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_hold_buffer {inst} {
    return [expr {[is_hold_name $inst] && [is_buffer_master [$inst getMaster]]}]
}

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc input_iterms {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_iterms {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

# clock domain
# The clock pin is traced back through the tree's buffers, inverters and gates to its port.
# Nets are remembered, since every register of a leaf shares its walk.
set net_domain {}

proc net_domain {net} {
    global net_domain
    if {$net eq "NULL"} {
        return none
    }
    set name [$net getName]
    if {[dict exists $net_domain $name]} {
        return [dict get $net_domain $name]
    }
    set domain none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set domain [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$domain eq "none" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        set inputs [input_iterms $inst]
        if {$clock_input ne "NULL"} {
            set domain [net_domain [$clock_input getNet]]
        } elseif {[llength $inputs] == 1} {
            set domain [net_domain [[lindex $inputs 0] getNet]]
        }
    }
    dict set net_domain $name $domain
    return $domain
}

proc register_domain {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return [net_domain [$iterm getNet]]
        }
    }
    return none
}

# launching domains of a net
# The fan-in cone is walked back through combinational cells to registers and ports, and the
# set of register clocks found is remembered per net.
set net_sources {}

proc net_sources {net} {
    global net_sources
    if {$net eq "NULL"} {
        return {}
    }
    set name [$net getName]
    if {[dict exists $net_sources $name]} {
        return [dict get $net_sources $name]
    }
    dict set net_sources $name {}
    set sources {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend sources [register_domain $inst]
        } else {
            foreach iterm [input_iterms $inst] {
                lappend sources {*}[net_sources [$iterm getNet]]
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set net_sources $name $sources
    return $sources
}

# class of one pin past the hold buffers
# Registers and macros end the walk. A combinational cell passes the walk on to every pin its
# outputs reach, so a hold buffer in front of logic takes the classes of the registers behind it.
set net_classes {}

proc sequential_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* [$master getName]] ? "sram" : "unknown"}]
    }
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
        return scan
    }
    if {$pin in {RESETN SETN}} {
        return reset
    }
    if {$pin ne "D"} {
        return unknown
    }
    set domain [register_domain $inst]
    set others [lmap source [net_sources [$iterm getNet]] {expr {$source ne $domain ? $source : [continue]}}]
    return [expr {[llength $others] ? "crossing" : "other"}]
}

proc pin_classes {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return [list [sequential_class $iterm]]
    }
    set classes {}
    foreach output [output_iterms [$iterm getInst]] {
        lappend classes {*}[net_classes [$output getNet]]
    }
    return [lsort -unique $classes]
}

# Logic that feeds ends of several classes counts in the class whose hold is the hardest to
# meet: an SRAM input (50 ps), an output port (its budget carries the neighbour offset), then a
# scan input (QN to SI has no logic), the reset release and a crossing.
proc end_class {classes} {
    if {"unknown" in $classes || ![llength $classes]} {
        return unknown
    }
    foreach class {sram port scan reset crossing other} {
        if {$class in $classes} {
            return $class
        }
    }
    return unknown
}

proc net_classes {net} {
    global net_classes
    if {$net eq "NULL"} {
        return unknown
    }
    set name [$net getName]
    if {[dict exists $net_classes $name]} {
        return [dict get $net_classes $name]
    }
    dict set net_classes $name {}
    set classes {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend classes port
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend classes {*}[pin_classes $iterm]
        }
    }
    if {![llength $classes]} {
        set classes unknown
    }
    set classes [lsort -unique $classes]
    dict set net_classes $name $classes
    return $classes
}

# chains
# A chain starts at a hold buffer whose input net is driven by anything else and takes in every
# hold buffer that it feeds. Its ends are the pins on its nets that are not hold buffers.
proc chain_head {inst} {
    set seen {}
    while {1} {
        dict set seen [$inst getName] 1
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]] || [dict exists $seen [[$driver getInst] getName]]} {
            return $inst
        }
        set inst [$driver getInst]
    }
}

# chain source: input port, register or logic
proc chain_source {head} {
    set net [[$head findITerm A] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return none
    }
    return "cell [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# buffers below a chain head in walk order, with the hold buffers and the end pins that each drives
proc chain_walk {head} {
    set order {}
    set children {}
    set ends {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set name [$inst getName]
        lappend order $inst
        dict set children $name {}
        dict set ends $name {}
        set net [[$inst findITerm Y] getNet]
        foreach bterm [$net getBTerms] {
            dict lappend ends $name [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                dict lappend children $name $load
                lappend queue $load
            } else {
                dict lappend ends $name [list pin $iterm]
            }
        }
    }
    return [list $order $children $ends]
}

proc end_name {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        return $object
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc end_classes {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        return port
    }
    return [pin_classes $object]
}

proc table_line {title buffers ends area total_buffers depths} {
    set share [expr {$total_buffers ? 100.0 * $buffers / $total_buffers : 0.0}]
    set mean [expr {$ends ? double($buffers) / $ends : 0.0}]
    set deepest [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
    return [format "%-18s %8d %6.1f%% %10d %9.2f %11.2f %8d" $title $buffers $share $ends $area $mean $deepest]
}

run_checks "hold buffers" {
    read_database
    note "database $database"
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # hold buffers by name
    set holds {}
    set misnamed {}
    foreach inst [$block getInsts] {
        if {[is_hold_buffer $inst]} {
            lappend holds $inst
        } elseif {[is_hold_name $inst]} {
            lappend misnamed "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    verdict [expr {[llength $holds] > 0}] "[llength $holds] hold buffers (instances hold<N> of a BUF or HB cell)"
    verdict [expr {![llength $misnamed]}] \
        [string trim "[llength $misnamed] instances named hold<N> that are no buffer [join [lrange $misnamed 0 4] {, }]"]

    set heads {}
    foreach inst $holds {
        set head [chain_head $inst]
        dict set heads [$head getName] $head
    }

    # classes
    # Every chain end gets exactly one class. A chain from an input port is a port path whatever
    # it ends at, since its hold comes from the port budget. An end whose logic reaches several
    # classes (other than with an SRAM input) or none is unclassified.
    foreach class [concat $classes unknown] {
        dict set buffer_count $class 0
        dict set end_count $class 0
        dict set area $class 0.0
        dict set depths $class {}
    }
    set masters {}
    set unknown_ends {}
    set mixed_buffers 0
    set mixed_ends 0
    set port_scan_ends 0
    set sources {}
    set chain_lengths {}
    dict for {name head} $heads {
        lassign [chain_walk $head] order children ends
        set source [chain_source $head]
        dict incr sources [lindex $source 0]
        lappend chain_lengths [llength $order]

        # ends, with their depth in buffers
        set depth [dict create $name 1]
        set below {}
        foreach inst $order {
            set buffer [$inst getName]
            foreach child [dict get $children $buffer] {
                dict set depth [$child getName] [expr {[dict get $depth $buffer] + 1}]
            }
            dict set below $buffer {}
            foreach end [dict get $ends $buffer] {
                set found [end_classes $end]
                if {[lindex $source 0] eq "port"} {
                    if {$found eq "scan"} {
                        incr port_scan_ends
                    }
                    set found port
                }
                set class [end_class $found]
                if {$class eq "unknown"} {
                    lappend unknown_ends "[end_name $end] ([join $found {, }])"
                } elseif {[llength $found] > 1} {
                    incr mixed_ends
                }
                dict incr end_count $class
                dict lappend depths $class [dict get $depth $buffer]
                dict lappend below $buffer $class
            }
        }

        # Each buffer goes to the classes of the ends below it, and to the first of them in
        # table order where there are several.
        foreach inst [lreverse $order] {
            set buffer [$inst getName]
            set found [dict get $below $buffer]
            foreach child [dict get $children $buffer] {
                lappend found {*}[dict get $below [$child getName]]
            }
            set found [lsort -unique $found]
            dict set below $buffer $found
            set class unknown
            foreach candidate $classes {
                if {$candidate in $found} {
                    set class $candidate
                    break
                }
            }
            if {[llength $found] > 1} {
                incr mixed_buffers
            }
            set master [$inst getMaster]
            dict incr buffer_count $class
            dict set area $class [expr {[dict get $area $class] + [master_area $master]}]
            dict incr masters [$master getName]
        }
    }

    # table
    set total_buffers [llength $holds]
    set lines {}
    lappend lines "Hold buffers of $database"
    lappend lines "Generated by scripts/hold_buffers.tcl."
    lappend lines ""
    lappend lines [format "%-18s %8s %7s %10s %9s %11s %8s" class buffers share endpoints "area um2" "buffers/end" deepest]
    set total_ends 0
    set total_area 0.0
    set all_depths {}
    foreach class [concat $classes unknown] {
        if {$class eq "unknown" && ![dict get $buffer_count unknown] && ![dict get $end_count unknown]} {
            continue
        }
        set title [expr {$class eq "unknown" ? "unclassified" : [dict get $class_titles $class]}]
        lappend lines [table_line $title [dict get $buffer_count $class] [dict get $end_count $class] \
            [dict get $area $class] $total_buffers [dict get $depths $class]]
        incr total_ends [dict get $end_count $class]
        set total_area [expr {$total_area + [dict get $area $class]}]
        lappend all_depths {*}[dict get $depths $class]
    }
    lappend lines [table_line total $total_buffers $total_ends $total_area $total_buffers $all_depths]
    lappend lines ""
    lappend lines [format "%d chains, %.2f buffers each on average, longest %d" [dict size $heads] \
        [expr {[dict size $heads] ? double($total_buffers) / [dict size $heads] : 0.0}] \
        [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]]
    lappend lines "chain sources: [join [lmap {kind count} $sources {string cat "$kind $count"}] {, }]"
    lappend lines "masters: [join [lmap {name count} $masters {string cat "$name $count"}] {, }]"
    lappend lines "port chains that end at an SI pin (counted as port paths): $port_scan_ends"
    lappend lines "buffers that feed ends of several classes (counted in the first): $mixed_buffers"
    lappend lines "ends in logic that feeds pins of several classes (counted in the first of SRAM, port, scan): $mixed_ends"
    foreach item [lrange $unknown_ends 0 19] {
        lappend lines "unclassified end: $item"
    }

    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    note "table written to $report"

    verdict [expr {![llength $unknown_ends]}] "[llength $unknown_ends] chain ends of no single class"
    verdict [expr {![dict get $buffer_count unknown]}] "[dict get $buffer_count unknown] hold buffers of no class"
}

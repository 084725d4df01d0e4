# neighbour clocks of the core_clk port groups, for scripts/clock_insertion.tcl and the ECO

set port_groups {query refill grad}

# The neighbours' port-register latency: 350 ps at SS, and at FF scaled by our own tree's FF to
# SS ratio of run signoff-1 (0.641), as in constraints/func.sdc.
set neighbour_latency {ss 350.0 ff 224.0}

proc group_ports {group direction} {
    return [get_ports -quiet -filter "direction == $direction" ${group}_*]
}

# neighbour clocks
# Each port group gets a virtual clock with the neighbours' latency and the budgets that the SDC
# gave its ports, read back from the SDC as loaded. sse_locked_budgets keeps the neighbour offset
# out of the SDC's own delays, so that it is not counted twice. The delays are added to the ones against our
# own mean, since the sdc.tcl of signoff refuses to replace an input delay that has a reference pin.
proc add_neighbour_clocks {latency} {
    global out corner port_groups
    set written [file join $out func_as_read_$corner.sdc]
    file mkdir $out
    write_sdc -no_timestamp $written
    set channel [open $written]
    set lines [split [read $channel] "\n"]
    close $channel

    set period [get_property [get_clocks core_clk] period]
    set uncertainty {}
    foreach line $lines {
        if {[regexp {^set_clock_uncertainty (-setup|-hold) ([-0-9.e]+) (core_clk|\[get_clocks \{core_clk\}\])$} $line -> side value]} {
            dict set uncertainty $side $value
        }
    }
    if {[dict size $uncertainty] != 2} {
        error "core_clk setup and hold uncertainty not found in the SDC"
    }

    set ports {}
    foreach group $port_groups {
        create_clock -name neighbour_$group -period $period
        set_clock_latency $latency [get_clocks neighbour_$group]
        dict for {side value} $uncertainty {
            set_clock_uncertainty $side $value [get_clocks neighbour_$group]
        }
        foreach port [concat [group_ports $group input] [group_ports $group output]] {
            dict set ports [get_full_name $port] $group
        }
    }

    set budgets 0
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{core_clk\}\] (.*) \[get_ports \{(.+)\}\]$} \
                $line -> direction value options port]} {
            continue
        }
        if {![dict exists $ports $port]} {
            continue
        }
        set flags [lmap word [split $options " "] {expr {$word in {-min -max -rise -fall} ? $word : [continue]}}]
        set_${direction}_delay -clock neighbour_[dict get $ports $port] -add_delay {*}$flags $value [get_ports $port]
        incr budgets
    }
    if {$budgets == 0} {
        error "no core_clk port budgets found in the SDC"
    }
    return $budgets
}

# worst path over every path group, as {slack start end}
proc worst_slack {options side} {
    set worst ""
    foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return ""
    }
    return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# neighbour setup and hold slack of every port of the groups, as {port direction setup hold}
# One search a group and side: outputs end at the neighbour clock, inputs start from it.
proc port_slacks {} {
    global port_groups
    set worst {}
    foreach group $port_groups {
        set clock [get_clocks neighbour_$group]
        foreach side {max min} {
            foreach {option property count} {-to endpoint 1 -from startpoint 4} {
                foreach end [find_timing_paths $option $clock -path_delay $side -group_path_count 1000000 \
                        -endpoint_path_count $count] {
                    set port [get_full_name [get_property $end $property]]
                    set slack [get_property $end slack]
                    if {![dict exists $worst $port $side] || $slack < [dict get $worst $port $side]} {
                        dict set worst $port $side $slack
                    }
                }
            }
        }
    }
    set rows {}
    foreach group $port_groups {
        foreach direction {input output} {
            foreach port [group_ports $group $direction] {
                set name [get_full_name $port]
                set row [list $name $direction]
                foreach side {max min} {
                    lappend row [expr {[dict exists $worst $name $side] ? [dict get $worst $name $side] : ""}]
                }
                lappend rows $row
            }
        }
    }
    return $rows
}

# core_clk insertion delay, port register arrival and neighbour clock timing at one corner

source scripts/own_corner.tcl

set insertion_cap 350.0
# The neighbours' port-register latency: 350 ps at SS, and at FF scaled by our own tree's FF to
# SS ratio of run signoff-1 (0.641), as in constraints/func.sdc.
set neighbour_latency {ss 350.0 ff 224.0}
set port_groups {query refill grad}

proc spread {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc is_macro_pin {pin} {
    return [string match fakeram* [get_name [[$pin instance] cell]]]
}

proc register_arrivals {clock_name} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[is_macro_pin $pin]} {
            continue
        }
        set arrival [arrival_at $pin $clock_name]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc macro_arrivals {clock_name} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [arrival_at [get_pins [$inst getName]/clk] $clock_name]
        if {$arrival ne ""} {
            dict set arrivals [$inst getName] $arrival
        }
    }
    return $arrivals
}

proc group_ports {group direction} {
    return [get_ports -quiet -filter "direction == $direction" ${group}_*]
}

# clock pins of the registers that the core_clk port paths end at or start from
proc port_register_pins {arrivals {groups ""}} {
    global port_groups
    if {$groups eq ""} {
        set groups $port_groups
    }
    set inputs {}
    set outputs {}
    foreach group $groups {
        lappend inputs {*}[group_ports $group input]
        lappend outputs {*}[group_ports $group output]
    }
    set pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [regsub {/[^/]+$} [get_full_name [get_property $end endpoint]] /CLK]
        if {[dict exists $arrivals $pin]} {
            dict set pins $pin 1
        }
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
        set pin [get_full_name [get_property $end startpoint]]
        if {[dict exists $arrivals $pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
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

set ::sse_locked_budgets 1

run_checks "clock insertion $corner" {
    load_design
    describe_run

    # registers and macros
    set arrivals [register_arrivals core_clk]
    if {![dict size $arrivals]} {
        error "core_clk reaches no register"
    }
    lassign [spread [dict values $arrivals]] count low mean high
    verdict [expr {$high <= $insertion_cap}] \
        [format "core_clk %s: %d registers, arrival min %.1f, mean %.1f, max %.1f ps (cap %.0f ps)" \
            $corner $count $low $mean $high $insertion_cap]

    set macros [macro_arrivals core_clk]
    dict for {name arrival} $macros {
        note [format "core_clk %s: SRAM %s clk at %.1f ps" $corner $name $arrival]
    }
    verdict [expr {[dict size $macros] == 10}] "core_clk reaches [dict size $macros] SRAM clock pins (10)"
    if {[dict size $macros]} {
        lassign [spread [dict values $macros]] macro_count macro_low macro_mean macro_high
        note [format "core_clk %s: SRAM clock pins min %.1f, mean %.1f, max %.1f ps, %.1f to %.1f ps from the register mean" \
            $corner $macro_low $macro_mean $macro_high [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
    }

    # port registers
    set port_times [lmap pin [port_register_pins $arrivals] {dict get $arrivals $pin}]
    if {![llength $port_times]} {
        error "no port register found"
    }
    lassign [spread $port_times] port_count port_low port_mean port_high
    set text [format "core_clk %s: %d port registers, mean %.1f ps, %.1f to %.1f ps" \
        $corner $port_count $port_mean $port_low $port_high]
    note $text
    foreach group $port_groups {
        set group_times [lmap pin [port_register_pins $arrivals $group] {dict get $arrivals $pin}]
        if {![llength $group_times]} {
            error "no $group port register found"
        }
        lassign [spread $group_times] group_count group_low group_mean group_high
        note [format "core_clk %s: %d %s port registers, min %.1f, mean %.1f, max %.1f ps" \
            $corner $group_count $group $group_low $group_mean $group_high]
    }

    # The spread of the port registers around the mean is judged by the clocks check of signoff,
    # so it is only printed here.
    set window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
    note [format "core_clk %s: port registers %.1f to %.1f ps from the register mean (plan %.1f ps)" \
        $corner [expr {$port_low - $mean}] [expr {$port_high - $mean}] $window]

    # ports against the neighbours
    set latency [dict get $neighbour_latency $corner]
    set budgets [add_neighbour_clocks $latency]
    note [format "neighbour clocks at %.1f ps latency, %d port budgets from %s" $latency $budgets $constraints]
    foreach group $port_groups {
        foreach {side check} {max setup min hold} {
            set slacks {}
            set found {}
            foreach {direction option} {inputs -from outputs -to} {
                set result [worst_slack [list $option [get_clocks neighbour_$group]] $side]
                if {$result eq ""} {
                    lappend found "$direction none"
                    continue
                }
                lassign $result slack start end
                lappend slacks $slack
                lappend found [format "%s %.1f ps (%s to %s)" $direction $slack $start $end]
            }
            verdict [expr {[llength $slacks] == 2 && [tcl::mathfunc::min {*}$slacks] >= 0}] \
                "$group ports $check against the neighbour clock at $corner: [join $found {, }]"
        }
    }
}

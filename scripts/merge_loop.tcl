# worst setup and hold slack of the LSE exponent merge loop at one corner

source scripts/own_corner.tcl

set loop_groups {state_sum u_lse.state_sum* running_exponent u_lse.running_exponent*}

proc loop_registers {} {
    global loop_groups
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }
    set found {}
    foreach {group pattern} $loop_groups {
        dict set found $group {}
        foreach inst [get_cells -quiet $pattern] {
            if {[dict exists $registers [get_full_name $inst]]} {
                dict lappend found $group $inst
            }
        }
    }
    return $found
}

# register pin by its Liberty name, by object because the names hold brackets
proc register_pin {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "[get_full_name $inst] has no pin $name"
}

# Capture edge in cycles after the launch edge. The required time less the capture clock path
# and the library margin leaves the edge, off only by uncertainty and pessimism removal, which
# are far below a period. A single-cycle check gives 1 for setup and 0 for hold.
proc capture_cycle {end side} {
    set period [ps [[$end target_clk] period]]
    set edge [expr {[ps [$end data_required_time]] - [ps [[$end target_clk_path] arrival]]}]
    if {$side eq "max"} {
        set edge [expr {$edge + [ps [$end margin]]}]
    } else {
        set edge [expr {$edge - [ps [$end margin]]}]
    }
    return [expr {round($edge / $period)}]
}

proc describe_end {end} {
    return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

run_checks "merge loop $corner" {
    load_design
    describe_run
    sta::worst_slack_cmd max

    # registers
    set groups [loop_registers]
    set registers {}
    set counts {}
    dict for {group members} $groups {
        lappend registers {*}$members
        lappend counts "[llength $members] $group"
    }
    verdict [expr {[llength [dict get $groups state_sum]] && [llength [dict get $groups running_exponent]]}] \
        "loop registers: [join $counts {, }]"
    if {![llength $registers]} {
        error "no loop register found"
    }
    # Only D pins count as ends, so the scan paths from one loop flop into the SI of the next
    # stay out.
    set clock_pins [lmap inst $registers {register_pin $inst CLK}]
    set data_pins [lmap inst $registers {register_pin $inst D}]

    foreach {side check expected} {max setup 1 min hold 0} {
        set ends [find_timing_paths -from $clock_pins -to $data_pins -path_delay $side -unconstrained \
            -group_path_count 10000 -endpoint_path_count 1]

        # worst slack
        set worst ""
        set bad {}
        set reached {}
        foreach end $ends {
            dict set reached [get_full_name [get_property $end endpoint]] 1
            if {[$end is_unconstrained]} {
                lappend bad "unconstrained [describe_end $end]"
                continue
            }
            if {[$end is_path_delay] || ![$end is_check]} {
                lappend bad "exception [describe_end $end]"
            } elseif {[capture_cycle $end $side] != $expected} {
                lappend bad "capture edge [capture_cycle $end $side] cycles after launch, [describe_end $end]"
            }
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            verdict 0 "$check at $corner: no constrained loop path"
        } else {
            verdict [expr {[get_property $worst slack] >= 0}] \
                [format "%s at %s: worst slack %.1f ps, %s" $check $corner [get_property $worst slack] [describe_end $worst]]
        }

        # exceptions and reach
        verdict [expr {![llength $bad]}] \
            "$check at $corner: [llength $ends] loop ends checked in one cycle with no exception [lrange $bad 0 4]"
        verdict [expr {[dict size $reached] == [llength $registers]}] \
            "$check at $corner: [dict size $reached] of [llength $registers] loop registers end a loop path"
        set silent {}
        foreach inst $registers pin $clock_pins {
            if {![llength [find_timing_paths -from $pin -to $data_pins -path_delay $side]]} {
                lappend silent [get_full_name $inst]
            }
        }
        verdict [expr {![llength $silent]}] \
            "$check at $corner: [expr {[llength $registers] - [llength $silent]}] of [llength $registers] loop registers start a loop path [lrange $silent 0 4]"
    }
}

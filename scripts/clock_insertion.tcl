# core_clk insertion delay, port register arrival and neighbour clock timing at one corner

source scripts/own_corner.tcl
source scripts/neighbour_clocks.tcl

set insertion_cap 350.0
set port_hold_floor 5.0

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
    # Flat timing at the top can take a few ps from a block's hold, so each port keeps 5 ps.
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
            set floor [expr {$check eq "hold" ? $port_hold_floor : 0.0}]
            verdict [expr {[llength $slacks] == 2 && [tcl::mathfunc::min {*}$slacks] >= $floor}] \
                "$group ports $check against the neighbour clock at $corner: [join $found {, }]"
        }
    }

    # every port's margins, for the records
    set table [file join $out neighbour_ports_$corner.tsv]
    set sink [open $table w]
    puts $sink "port\tdirection\tsetup_ps\thold_ps"
    foreach row [port_slacks] {
        puts $sink [join $row \t]
    }
    close $sink
    note "every port's neighbour setup and hold in $table"
}

# ECO 1 at one corner (STA_CORNER) of the 1.0 database: the port margins before and after the
# edits, and, without a plan (ECO_PLAN), the delay cells that each output port needs

source scripts/own_corner.tcl
source scripts/neighbour_clocks.tcl
source eco/eco1_edits.tcl

set plan_file [setting ECO_PLAN ""]
set hold_target [setting ECO_HOLD_TARGET 10.0]
set delay_cell [setting ECO_DELAY_CELL HB2xp67_ASAP7_75t_R]
set most_cells 4

proc slack_through {options side} {
    set ends [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc neighbour_hold {port} {
    set group [lindex [split $port _] 0]
    return [slack_through [list -through [get_ports $port] -to [get_clocks neighbour_$group]] min]
}

proc neighbour_setup {port} {
    set group [lindex [split $port _] 0]
    return [slack_through [list -through [get_ports $port] -to [get_clocks neighbour_$group]] max]
}

# worst hold and setup through the pins that the moved loads feed
proc load_slacks {loads} {
    set rows {}
    foreach load $loads {
        lassign $load port inst pin
        set through [list -through [get_pins $inst/$pin]]
        lappend rows [list $port $inst/$pin [slack_through $through max] [slack_through $through min]]
    }
    return $rows
}

# Changed nets lose their extracted parasitics and are timed with pin loads only. That makes
# the moved paths a little fast, which errs on the side of hold.
set ::sse_locked_budgets 1
run_checks "eco1 plan $corner" {
    load_design
    describe_run
    add_neighbour_clocks [dict get $neighbour_latency $corner]

    set loads {}
    foreach entry [readback_ports] {
        lassign $entry bterm buffer iterms
        foreach iterm $iterms {
            lappend loads [list [$bterm getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set loads_before [load_slacks $loads]
    set before [port_slacks]

    set moved [move_readback_loads]
    note "[llength $moved] loads moved to the register side"
    set loads_after [load_slacks $loads]
    set after_move [port_slacks]

    # delay cells
    set plan {}
    if {$plan_file ne ""} {
        set source [open $plan_file]
        foreach line [split [string trim [read $source]] "\n"] {
            lassign [split $line \t] port masters
            dict set plan $port [split $masters ,]
        }
        close $source
    } else {
        foreach row $after_move {
            lassign $row port direction setup hold
            if {$direction ne "output" || $hold eq "" || $hold >= $hold_target} {
                continue
            }
            set masters {}
            while {$hold < $hold_target && [llength $masters] < $most_cells} {
                lappend masters $delay_cell
                add_delay_cells $port [list $delay_cell]
                set hold [neighbour_hold $port]
            }
            dict set plan $port $masters
        }
        # the database in memory is thrown away, so the plan is applied afresh below
    }
    if {$plan_file ne ""} {
        dict for {port masters} $plan {
            add_delay_cells $port $masters
        }
    }
    set after [port_slacks]

    # tables
    set sink [open [file join $out plan_$corner.tsv] w]
    dict for {port masters} $plan {
        puts $sink "$port\t[join $masters ,]"
    }
    close $sink
    set sink [open [file join $out ports_$corner.tsv] w]
    puts $sink "port\tdirection\tsetup_before\thold_before\tsetup_moved\thold_moved\tsetup_after\thold_after\tcells"
    foreach row_before $before row_move $after_move row_after $after {
        lassign $row_before port direction setup hold
        set cells [expr {[dict exists $plan $port] ? [llength [dict get $plan $port]] : 0}]
        puts $sink [join [list $port $direction $setup $hold {*}[lrange $row_move 2 3] {*}[lrange $row_after 2 3] $cells] \t]
    }
    close $sink
    set sink [open [file join $out loads_$corner.tsv] w]
    puts $sink "port\tpin\tsetup_before\thold_before\tsetup_after\thold_after"
    foreach row_before $loads_before row_after $loads_after {
        puts $sink [join [concat $row_before [lrange $row_after 2 3]] \t]
    }
    close $sink

    # verdicts
    foreach row $after {
        lassign $row port direction setup hold
        if {$hold ne "" && $hold < $hold_target} {
            verdict 0 [format "%s neighbour hold at %s %.1f ps after the ECO (target %.1f)" $port $corner $hold $hold_target]
        }
        if {$setup ne "" && $setup < 0} {
            verdict 0 [format "%s neighbour setup at %s %.1f ps after the ECO" $port $corner $setup]
        }
    }
    foreach row $loads_after {
        lassign $row port pin setup hold
        verdict [expr {$hold >= 0 && $setup >= 0}] \
            [format "%s load %s at %s: setup %.1f, hold %.1f ps" $port $pin $corner $setup $hold]
    }
    note [format "worst setup %.1f ps, worst hold %.1f ps at %s, neighbour clocks included" \
        [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]] $corner]
}

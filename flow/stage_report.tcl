# clock, slack and cell figures at SS and FF, for the stages after the clock tree

# The SS and FF arrival (ps) of each register's clock pin on a clock, midway between early and
# late as the port budgets count it. Macros are left out, as they are from the mean.
proc clock_arrivals {clock_name} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[is_macro_pin $pin]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ (\\S+) \\S+ $clock_name \\^ \\(clock prop\\)" [$path tag] -> corner]} {
                    dict lappend times $corner [expr {[$path arrival] * 1e12}]
                }
            }
            $paths finish
        }
        dict for {corner values} $times {
            dict set arrivals $corner [sta::get_full_name $pin] \
                [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        }
    }
    return $arrivals
}

proc is_macro_pin {pin} {
    return [string match fakeram* [[[$pin instance] cell] name]]
}

proc spread {values} {
    set n [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    return [list $n $mean [expr {sqrt($square / $n)}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# clock pins of the registers that the core_clk ports start from or end at
proc port_register_pins {} {
    set inputs [get_ports {query_tdata[*] query_tuser[*] query_tlast query_tvalid refill_tdata[*] refill_tuser[*]
        refill_tlast refill_tvalid grad_tready}]
    set outputs [get_ports {query_tready refill_tready grad_tdata[*] grad_tuser[*] grad_tlast grad_tvalid}]
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property [get_property $path endpoint] full_name]
        dict set pins [regsub {/[^/]+$} $pin /CLK] 1
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
        set pin [get_property [get_property $path startpoint] full_name]
        dict set pins $pin 1
    }
    return [dict keys $pins]
}

proc slack_line {scene side} {
    set wns [sta::worst_slack_scene $scene $side]
    set tns [sta::total_negative_slack_scene_cmd $scene $side]
    return [format "WNS %.1f ps, TNS %.1f ps" [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
}

# worst slack of the LSE merge loop, from and to its state registers
proc merge_loop_slack {scene side} {
    set loop {u_lse.state_sum* u_lse.running_exponent*}
    set paths [find_timing_paths -from [get_cells $loop] -to [get_cells $loop] -scenes $scene -path_delay $side]
    if {![llength $paths]} {
        return "no path"
    }
    return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

# The summary goes to REPORTS_DIR/STAGE_summary.txt and to the log.
proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}

    # clock arrival
    set arrivals [clock_arrivals core_clk]
    set port_pins [port_register_pins]
    foreach scene {ss ff} {
        lassign [spread [dict values [dict get $arrivals $scene]]] n mean sigma low high
        lappend lines [format "core_clk %s: %d registers, arrival mean %.1f ps, sigma %.1f, min %.1f, max %.1f" \
            $scene $n $mean $sigma $low $high]
        set port_times {}
        foreach pin $port_pins {
            if {[dict exists $arrivals $scene $pin]} {
                lappend port_times [dict get $arrivals $scene $pin]
            }
        }
        lassign [spread $port_times] n port_mean sigma low high
        lappend lines [format "core_clk %s: %d port registers, mean %.1f ps, %.1f to %.1f, off the mean by %.1f to %.1f" \
            $scene $n $port_mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
    }
    set fabric [clock_arrivals fabric_clk]
    foreach scene {ss ff} {
        lassign [spread [dict values [dict get $fabric $scene]]] n mean sigma low high
        lappend lines [format "fabric_clk %s: %d registers, arrival mean %.1f ps, sigma %.1f, min %.1f, max %.1f" \
            $scene $n $mean $sigma $low $high]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            lappend lines [format "SRAM %s clk: SS late %.1f ps, FF early %.1f ps" [$inst getName] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }

    # slack
    foreach scene {ss ff} {
        lappend lines "setup $scene: [slack_line $scene max]"
        lappend lines "hold $scene: [slack_line $scene min]"
    }
    foreach scene {ss ff} {
        lappend lines "merge loop $scene: setup [merge_loop_slack $scene max], hold [merge_loop_slack $scene min]"
    }

    # cells
    set counts [dict create cells 0 clock 0 dummy 0 hold 0 repair 0 buffers 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            continue
        }
        dict incr counts cells
        set inst_name [$inst getName]
        set buffer [expr {[string match BUF* $name] || [string match HB* $name]}]
        dict incr counts buffers $buffer
        if {[string match clkload* $inst_name]} {
            dict incr counts dummy
        } elseif {[regexp {^(clkbuf|delaybuf)} $inst_name]} {
            dict incr counts clock
        } elseif {$buffer && [string match hold* $inst_name]} {
            dict incr counts hold
        } elseif {$buffer} {
            dict incr counts repair
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    lappend lines [format "cells: %d without taps; %d buffers; clock tree %d, dummy loads %d, hold buffers %d, other buffers %d" \
        [dict get $counts cells] [dict get $counts buffers] [dict get $counts clock] [dict get $counts dummy] \
        [dict get $counts hold] [dict get $counts repair]]
    lappend lines [format "utilization: %.1f%% (cells and taps %.1f um2, macros %.1f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

    file mkdir $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_setup.rpt
    report_checks -path_delay max -digits 1 >> $::env(REPORTS_DIR)/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_hold.rpt
    report_checks -path_delay min -digits 1 >> $::env(REPORTS_DIR)/${stage}_hold.rpt
    set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
    puts $out [join $lines "\n"]
    close $out
    puts [join $lines "\n"]
}

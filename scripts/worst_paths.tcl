# worst setup paths of one corner, with their slack at a target core period

source scripts/own_corner.tcl
source scripts/neighbour_clocks.tcl

set out [setting WORST_OUT build/worst_paths]
set target_period [setting WORST_PERIOD_PS ""]
set placed [expr {[info exists ::env(STA_SPEF)] && $::env(STA_SPEF) eq ""}]
set annotation_limit 3.0
set band_edges {-100 -50 0 50}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return (port)
    }
    if {[regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return (top)
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc clock_of {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

# The target grade changes only the core period and the one-period bounds, so paths timed
# against fabric_clk alone keep their slack and every other path loses the period difference.
proc projected {slack start_clock end_clock path_delay} {
    global shift
    if {!$path_delay && $start_clock eq "fabric_clk" && $end_clock eq "fabric_clk"} {
        return $slack
    }
    return [expr {$slack - $shift}]
}

# worst path to every endpoint, one row a path group
# Rows are copied out at once, because the next search frees the path ends.
proc worst_paths {args} {
    set rows {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set start_clock [clock_of [get_property $end startpoint_clock]]
        set end_clock [clock_of [get_property $end endpoint_clock]]
        set path_delay [$end is_path_delay]
        if {$path_delay} {
            set group "path delay"
        } elseif {[$end check_role] eq "recovery"} {
            set group asynchronous
        } else {
            set group $end_clock
        }
        set slack [get_property $end slack]
        lappend rows [dict create slack $slack projected [projected $slack $start_clock $end_clock $path_delay] \
            start [get_property $end startpoint] end [get_property $end endpoint] \
            start_clock $start_clock end_clock $end_clock group $group]
    }
    return $rows
}

proc by_projected {rows} {
    set keyed [lsort -real -index 1 [lmap row $rows {list $row [dict get $row projected]}]]
    return [lmap item $keyed {lindex $item 0}]
}

# worst row of every endpoint
proc per_endpoint {rows} {
    set worst {}
    foreach row $rows {
        set name [get_full_name [dict get $row end]]
        if {![dict exists $worst $name] || [dict get $row projected] < [dict get $worst $name projected]} {
            dict set worst $name $row
        }
    }
    return [dict values $worst]
}

proc describe {row} {
    return "[get_full_name [dict get $row start]] -> [get_full_name [dict get $row end]]"
}

# one line of the class table, or none
proc class_line {label rows} {
    if {![llength $rows]} {
        return [format "%-40s %7s" $label none]
    }
    set ends [per_endpoint $rows]
    set failing [llength [lmap row $ends {expr {[dict get $row projected] < 0 ? 1 : [continue]}}]]
    set worst [lindex [by_projected $ends] 0]
    return [format "%-40s %7d %7d %9.1f %9.1f  %s" $label [llength $ends] $failing [dict get $worst slack] \
        [dict get $worst projected] [describe $worst]]
}

# full report of one row's path, picked by its slack from the paths of every group
proc report_row {title row} {
    global paths_file
    set start [dict get $row start]
    if {[string match neighbour_* [dict get $row start_clock]]} {
        set from [get_clocks [dict get $row start_clock]]
    } elseif {[is_port $start]} {
        set from [get_ports [get_full_name $start]]
    } else {
        set from [$start instance]
    }
    # A start port given to -through finds no path, so neighbour rows are reported from their clock.
    sta::redirect_string_begin
    report_checks -path_delay max -from $from -to [dict get $row end] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    set text [sta::redirect_string_end]
    set found ""
    foreach path [regexp -all -inline {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text] {
        regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $path -> slack
        if {abs($slack - [dict get $row slack]) <= 0.1} {
            set found $path
            break
        }
    }
    if {$found eq ""} {
        error "the report of $title does not show its path [describe $row]: [string range $text 0 400]"
    }
    set sink [open $paths_file a]
    puts $sink "==== $title"
    puts $sink $found
    puts $sink ""
    close $sink
}

if {[catch {
    file mkdir $out

    # design and parasitics
    # The neighbour clocks carry the offset to the neighbours, so the SDC's own budgets leave it out.
    set ::sse_locked_budgets 1
    if {$placed} {
        read_corner
        read_database
        source flow/settings.tcl
        read_sdc $constraints
        estimate_parasitics -placement
        set parasitics "placement estimate"
    } else {
        load_design
    }
    describe_run

    # annotation
    if {$placed} {
        set annotation "clocks ideal"
        note "no SPEF, so the annotation is not checked and every clock is ideal"
    } else {
        sta::redirect_string_begin
        report_parasitic_annotation
        set text [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
                || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            error "no annotation count in: $text"
        }
        set drivers [llength [get_nets *]]
        set share [expr {100.0 * ($unannotated + $partial) / $drivers}]
        set annotation [format "%d unannotated and %d partially annotated of %d nets (%.1f %%)" \
            $unannotated $partial $drivers $share]
        verdict [expr {$share <= $annotation_limit}] "SPEF annotation: $annotation, limit $annotation_limit %"
    }

    # neighbour clocks
    # Ideal clocks have no tree to be late against, so the neighbours are taken at zero latency,
    # as the SDC does before the tree.
    if {$placed} {
        set latency 0.0
    } else {
        set latency [dict get $neighbour_latency $corner]
    }
    set budgets [add_neighbour_clocks $latency]
    note [format "neighbour clocks at %.1f ps latency, %d port budgets" $latency $budgets]

    # period shift
    set period [get_property [get_clocks core_clk] period]
    if {$target_period eq ""} {
        set target_period $period
    }
    set shift [expr {$period - $target_period}]

    # every endpoint
    set every [worst_paths]
    set all [per_endpoint $every]
    verdict [expr {[llength $all] > 0}] "[llength $all] setup endpoints timed"

    # worst core_clk endpoints
    set top [lmap row $every {
        expr {[dict get $row group] eq "core_clk" ? [list $row [dict get $row slack]] : [continue]}
    }]
    set top [lmap item [lrange [lsort -real -index 1 $top] 0 19] {lindex $item 0}]
    verdict [expr {[llength $top] == 20}] "[llength $top] worst core_clk setup endpoints"

    # register to register
    set macros [get_cells -filter {ref_name =~ fakeram*} *]
    set macro_clocks [get_pins -of_objects $macros -filter {lib_pin_name == clk}]
    set register_clocks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
            lappend register_clocks $pin
        }
    }
    set register_rows [lmap row [worst_paths -from $register_clocks -to [get_clocks core_clk]] {
        expr {[is_port [dict get $row end]] ? [continue] : $row}
    }]
    set pairs {}
    foreach row $register_rows {
        dict lappend pairs "[unit_of [dict get $row start]] -> [unit_of [dict get $row end]]" $row
    }

    # SRAM read
    set sram_rows [worst_paths -from $macro_clocks]

    # ports
    set input_rows [lmap row [worst_paths -from [all_inputs -no_clocks]] {
        expr {[is_port [dict get $row end]] || [dict get $row start_clock] eq "fabric_clk" ? [continue] : $row}
    }]
    set output_rows [lmap row [worst_paths -to [all_outputs]] {
        expr {[is_port [dict get $row start]] || [dict get $row start_clock] ne "core_clk" ? [continue] : $row}
    }]

    # merge loop
    # The loop registers are found as in scripts/merge_loop.tcl, and only their D pins end the
    # loop, so that the scan paths into SI stay out.
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }
    set loop_clocks {}
    set loop_data {}
    foreach inst [get_cells -quiet {u_lse.state_sum* u_lse.running_exponent*}] {
        if {![dict exists $registers [get_full_name $inst]]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst] {
            switch -- [get_property $pin lib_pin_name] {
                CLK { lappend loop_clocks $pin }
                D { lappend loop_data $pin }
            }
        }
    }
    if {[llength $loop_clocks] && [llength $loop_data]} {
        set loop_rows [worst_paths -from $loop_clocks -to $loop_data]
    } else {
        set loop_rows {}
    }

    # grad_tready against the gradient writer
    set ready_rows [lmap row [worst_paths -from [get_clocks neighbour_grad]] {
        expr {[is_port [dict get $row end]] ? [continue] : $row}
    }]

    # fabric_clk and crossings
    set fabric_rows [worst_paths -from [get_clocks fabric_clk] -to [get_clocks fabric_clk]]
    set to_fabric_rows [lmap row [worst_paths -from [get_clocks core_clk] -to [get_clocks fabric_clk]] {
        expr {[is_port [dict get $row start]] ? [continue] : $row}
    }]
    set to_core_rows [lmap row [worst_paths -from [get_clocks fabric_clk] -to [get_clocks core_clk]] {
        expr {[is_port [dict get $row start]] ? [continue] : $row}
    }]

    # classes
    # Crossings are the only class that may be empty.
    set classes [list \
        "register -> register" $register_rows 1 \
        "SRAM read" $sram_rows 1 \
        "input port -> register" $input_rows 1 \
        "register -> output port" $output_rows 1 \
        "merge loop" $loop_rows 1 \
        "grad_tready (neighbour_grad)" $ready_rows 1 \
        "fabric_clk" $fabric_rows 1 \
        "crossing core_clk -> fabric_clk" $to_fabric_rows 0 \
        "crossing fabric_clk -> core_clk" $to_core_rows 0]
    foreach {label rows required} $classes {
        if {[llength $rows]} {
            verdict 1 "$label: [llength [per_endpoint $rows]] endpoints"
        } elseif {$required} {
            verdict 0 "$label: no path found"
        } else {
            note "$label: none"
        }
    }

    # summary
    set sink [open [file join $out summary.txt] w]
    puts $sink "sse_engine worst setup paths, corner $corner, func mode"
    puts $sink "database     $database"
    puts $sink "parasitics   $parasitics, $annotation"
    puts $sink "constraints  $constraints, neighbour clocks at [format %.1f $latency] ps"
    puts $sink [format "core_clk     %.1f ps now, %.1f ps target, projected slack = slack - %.1f ps" \
        $period $target_period $shift]
    puts $sink "             (paths timed against fabric_clk alone keep their slack)"
    puts $sink ""

    puts $sink "20 worst core_clk setup endpoints (ps)"
    puts $sink [format "%3s %9s %9s  %-16s %-16s  %s" # slack projected "start unit" "end unit" "startpoint -> endpoint"]
    set rank 0
    foreach row $top {
        puts $sink [format "%3d %9.1f %9.1f  %-16s %-16s  %s" [incr rank] [dict get $row slack] \
            [dict get $row projected] [unit_of [dict get $row start]] [unit_of [dict get $row end]] [describe $row]]
    }
    puts $sink ""

    puts $sink "worst path of each class by projected slack (ps), failing endpoints have a projected slack below 0"
    puts $sink "Unit pairs follow the worst register path of each endpoint."
    puts $sink [format "%-40s %7s %7s %9s %9s  %s" class endpoints failing slack projected "worst path"]
    foreach {label rows required} $classes {
        puts $sink [class_line $label $rows]
        if {$label eq "register -> register"} {
            set order {}
            dict for {pair members} $pairs {
                lappend order [list $pair [dict get [lindex [by_projected $members] 0] projected]]
            }
            set rest {}
            foreach item [lsort -real -index 1 $order] {
                lassign $item pair worst
                if {$worst < [lindex $band_edges end]} {
                    puts $sink [class_line "  $pair" [dict get $pairs $pair]]
                } else {
                    lappend rest $worst
                }
            }
            if {[llength $rest]} {
                puts $sink [format "  %d more unit pairs, projected slack %.1f ps and above" \
                    [llength $rest] [lindex $rest 0]]
            }
        }
    }
    puts $sink ""

    # histogram
    set labels [list "< [lindex $band_edges 0]"]
    foreach low [lrange $band_edges 0 end-1] high [lrange $band_edges 1 end] {
        lappend labels "$low..$high"
    }
    lappend labels "> [lindex $band_edges end]"
    set counts {}
    foreach row $all {
        set band [llength [lmap edge $band_edges {expr {[dict get $row projected] >= $edge ? 1 : [continue]}}]]
        dict incr counts [unit_of [dict get $row end]],$band
        dict incr counts total,$band
    }
    puts $sink "endpoints by projected slack (ps) and end unit, every setup endpoint at its worst path"
    puts $sink [format "%-24s%s" "end unit" [join [lmap label $labels {format %10s $label}] ""]]
    set units [lsort -unique [lmap row $all {unit_of [dict get $row end]}]]
    foreach unit [concat $units total] {
        set line [format "%-24s" $unit]
        for {set band 0} {$band < [llength $labels]} {incr band} {
            append line [format %10d [expr {[dict exists $counts $unit,$band] ? [dict get $counts $unit,$band] : 0}]]
        }
        puts $sink $line
    }
    close $sink

    # path reports
    set paths_file [file join $out paths.txt]
    close [open $paths_file w]
    foreach {label rows required} $classes {
        if {[llength $rows]} {
            report_row $label [lindex [by_projected $rows] 0]
        }
    }
    set rank 0
    foreach row [lrange [by_projected $all] 0 4] {
        report_row "worst overall [incr rank]" $row
    }
    note "summary in [file join $out summary.txt], paths in $paths_file"
} message]} {
    verdict 0 "worst paths could not run: $message"
}

if {$misses} {
    puts "FAIL worst paths: $misses misses"
    exit 1
}
puts "PASS worst paths: [expr {[llength $classes] / 3}] classes reported"

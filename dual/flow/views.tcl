# hand-off views of the routed block, one session each: the raw Liberty timing model and the
# Written by scripts/dual_files.py from flow/views.tcl with the cell named sse_engine_dual.
# block's port figures of one corner, which flow/complete_model.py turns into the model
# (VIEW_CORNER ss, tt or ff, with the LEF abstract at ss), or the SDC of one mode (VIEW_MODE
# func or shift, timed at SS as sign-off reads it)

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    if {$mode ni {func shift}} {
        error "VIEW_MODE must be func or shift, not $mode"
    }
    set corner ss
    set ::env(VIEW_CORNER) ss
} else {
    set mode ""
    set corner [string tolower $::env(VIEW_CORNER)]
    if {$corner ni {ss tt ff}} {
        error "VIEW_CORNER must be ss, tt or ff, not $corner"
    }
}

# Exactly one corner is loaded. With several, write_timing_model gives every view the slow
# clock-to-output.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_2*] {
            if {![string match *_250407.* $file]} {
                read_liberty $file
            }
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $results/6_final.odb
read_spef $results/6_final.spef

# The mode's SDC as sign-off reads it, with its port budgets written out against the reference
# register that it chose.
if {$mode ne ""} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $results/6_final_$mode.sdc
    exit
}

# write_timing_model adds the clock port's driving cell to every arc and our port load to
# every output table, so the top would count both twice. The view's SDC leaves
# set_driving_cell and set_load out. Each corner writes its own copy, because the sessions can
# run side by side.
set view_sdc $results/6_final_view_$corner.sdc
set source [open constraints/func.sdc]
set text [read $source]
close $source
set sink [open $view_sdc w]
puts $sink [regsub -all -line {^set_(driving_cell|load) .*$} $text {}]
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc

# The raw model stays beside the completed one, as the views check's broken input.
write_timing_model -library_name sse_engine_dual_$corner $results/sse_engine_dual_${corner}_raw.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/sse_engine_dual.lef
}

# block figures
# write_timing_model times the block without the SDC's derates, and it writes one table an
# edge from the late paths, which the top reads for the early clock-to-output too. The early
# paths are faster, because OpenSTA gives every ASAP7 input pin the low end of its
# capacitance range there. We measure each port here with and without the derates, in the
# terms of scripts/check_views.tcl, so that complete_model.py can add what the raw model lacks.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc clock_port {clock} {
    return [get_full_name [get_property $clock sources]]
}

# worst setup and hold of the paths from a set of inputs, by input and capture clock
proc input_figures {ports} {
    set figures {}
    set ends [find_timing_paths -from $ports -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1]
    foreach end $ends {
        if {[$end target_clk] eq "NULL"} {
            continue
        }
        set path [$end path]
        set start [$path start_path]
        set data [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        if {[$end min_max] eq "max"} {
            set kind setup
            set figure [expr {$data + $margin - $latency}]
        } else {
            set kind hold
            set figure [expr {$latency + $margin - $data}]
        }
        set key [list $kind [get_full_name [$start pin]] [clock_port [$end target_clk]] both]
        if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
            dict set figures $key $figure
        }
    }
    return $figures
}

# latest or earliest arrival at an output after the launching edge
proc output_figure {port clock kind edge} {
    set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay [expr {$kind eq "late" ? "max" : "min"}]]
    foreach end $ends {
        return [ps [$end data_arrival_time]]
    }
    return ""
}

# The top derates the model's clock-to-output arcs as its own cells, by our cell derate.
set derates {}
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side (\\S+) -cell_delay\$" $text -> factor]} {
        error "constraints/func.sdc has no $side cell derate for the whole design"
    }
    dict set derates $side $factor
}

# The outputs are measured at the SDC's port load. A load set after the parasitics is timed
# wrongly until they are read again.
foreach line [regexp -all -inline -line {^set_load .*$} $text] {
    eval $line
}
read_spef $results/6_final.spef

# Inputs that share no endpoint are timed together in one search. Each endpoint's worst path
# then starts at the one input of the set that reaches it, so no input's figure is lost. The
# fanout is traced through every arc, disabled ones too, so that no shared endpoint is missed.
set clock_ports [lmap clock [all_clocks] {clock_port $clock}]
set batches {}
set batch_ends {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set ends [lmap pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {get_full_name $pin}]
    set index 0
    foreach taken $batch_ends {
        set clash 0
        foreach end $ends {
            if {[dict exists $taken $end]} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            break
        }
        incr index
    }
    if {$index == [llength $batches]} {
        lappend batches {}
        lappend batch_ends {}
    }
    lset batches $index [concat [lindex $batches $index] [list $port]]
    set taken [lindex $batch_ends $index]
    foreach end $ends {
        dict set taken $end 1
    }
    lset batch_ends $index $taken
}
puts "inputs in [llength $batches] sets of [join [lmap batch $batches {llength $batch}] {, }]"

set figures {}
foreach state {derated plain} {
    if {$state eq "plain"} {
        unset_timing_derate
    }
    foreach batch $batches {
        dict for {key figure} [input_figures $batch] {
            dict set figures $key $state $figure
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            foreach kind {late early} {
                foreach edge {rise fall} {
                    set figure [output_figure $port $clock $kind $edge]
                    if {$figure ne ""} {
                        dict set figures [list $kind $name [clock_port $clock] $edge] $state $figure
                    }
                }
            }
        }
    }
}

set sink [open $results/sse_engine_dual_${corner}_block.txt w]
puts $sink "corner $corner"
dict for {side factor} $derates {
    puts $sink "derate $side $factor"
}
foreach port [all_outputs] {
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    puts $sink [format "load %s %.4f" [get_full_name $port] $load]
}
dict for {key states} $figures {
    if {[dict size $states] != 2} {
        error "[join $key] has a figure only [dict keys $states]"
    }
    puts $sink [format "%s %.4f %.4f" [join $key] [dict get $states derated] [dict get $states plain]]
}
puts $sink complete
close $sink

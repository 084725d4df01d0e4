# hand-off views against the routed block, run from the repository root after the views are written
# Written by scripts/dual_files.py from scripts/check_views.tcl with the cell named sse_engine_dual.

source scripts/own_corner.tcl

set results [setting RESULTS_DIR $results]
set abstract [setting CHECK_LEF $results/sse_engine_dual.lef]
set layout [setting CHECK_DEF $results/6_final.def]
set netlist [setting CHECK_NETLIST $results/6_final.v]
set parasitics [setting CHECK_SPEF $results/6_final.spef]
set constraints [setting CHECK_SDC constraints/func.sdc]
set view_corners [string tolower [setting CHECK_CORNERS "ss tt ff"]]
set out [setting CHECK_OUT build/views_check]
set threads [setting CHECK_THREADS 4]
set step [setting CHECK_STEP ""]
set platform $::env(FLOW_HOME)/platforms/asap7
set self [info script]

proc model_file {corner} {
    global results
    return [setting CHECK_MODEL_[string toupper $corner] $results/sse_engine_dual_$corner.lib]
}

# interface arcs: label, kind, port, clock
set arcs {
    {query_tdata[0] setup} setup query_tdata[0] core_clk
    {query_tdata[0] hold} hold query_tdata[0] core_clk
    {grad_tready setup} setup grad_tready core_clk
    {grad_tdata[0] clock to output} output grad_tdata[0] core_clk
    {grad_tdata[0] clock to output, min} output_min grad_tdata[0] core_clk
    {ahb_haddr[0] setup} setup ahb_haddr[0] fabric_clk
    {ahb_haddr[0] hold} hold ahb_haddr[0] fabric_clk
    {ahb_hrdata[0] clock to output} output ahb_hrdata[0] fabric_clk
    {ahb_hrdata[0] clock to output, min} output_min ahb_hrdata[0] fabric_clk
}

# Timed with our derates, a model arc must never be optimistic: its setup, hold and late
# clock-to-output must not lie below the block's, nor its early clock-to-output above. It may
# be pessimistic by 5 ps or 2 % of the block's figure, whichever is larger. The model is
# completed from the same database and parasitics, so the margin covers table interpolation
# only, and a larger gap means a wrong corner, stale views or a derate counted twice.
set tolerance_ps 5.0
set tolerance_share 0.02

set routed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# technology and cells
proc read_physical {with_cells} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    if {$with_cells} {
        foreach vt {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeram_256x64.lef
    }
}

# Exactly one corner is loaded, as in flow/views.tcl.
proc read_cell_corner {corner} {
    global platform
    source $platform/liberty_suppressions.tcl
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] {
                if {![string match *_250407.* $file]} {
                    read_liberty $file
                }
            }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# Port delays count from the clock edge at the port (-clock), not from the mean register
# arrival, and the neighbour offset is left out, so the model and the block see the same
# budgets. Driving cells are dropped as in the views. In the model's session the SRAM derates
# find no cells and are skipped.
proc interface_constraints {name} {
    global constraints out
    set source [open $constraints]
    set text [read $source]
    close $source
    set file $out/$name.sdc
    set sink [open $file w]
    puts $sink [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $sink
    proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    set ::sse_locked_budgets 1
    set ::clock_tree_built 1
    read_sdc $file
}

# records
# Every step writes its findings as lines of words and a last line 'complete'.
proc write_record {name lines} {
    global out
    set sink [open $out/$name.txt w]
    foreach line $lines {
        puts $sink $line
    }
    puts $sink complete
    close $sink
}

proc read_record {name} {
    global out
    set file $out/$name.txt
    if {![file exists $file]} {
        return ""
    }
    set source [open $file]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    if {[lindex $lines end] ne "complete"} {
        return ""
    }
    return [lrange $lines 0 end-1]
}

proc box_words {box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_words {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# abstract LEF with the technology alone
proc step_abstract {} {
    global abstract
    read_physical 0
    read_lef $abstract
    set master [[ord::get_db] findMaster sse_engine_dual]
    if {$master eq "NULL"} {
        error "$abstract has no macro sse_engine_dual"
    }
    set lines [list "class [$master getType]" "size [$master getWidth] [$master getHeight]"]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend lines [list pin $name [$mterm getIoType] [$mterm getSigType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend lines [list shape $name {*}[box_words $box]]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend lines [list obs {*}[box_words $box]]
    }

    # The reader keeps one pin for each name, so repeated PIN statements are counted in the text.
    set source [open $abstract]
    set statements {}
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            dict incr statements $name
        }
    }
    close $source
    dict for {name count} $statements {
        lappend lines [list statement $name $count]
    }
    write_record abstract $lines
}

# final DEF with the technology and cell LEFs
proc step_layout {} {
    global layout
    read_physical 1
    read_def $layout
    set block [ord::get_db_block]
    set lines [list "die [rect_words [$block getDieArea]]" "core [rect_words [$block getCoreArea]]" \
        "extent [rect_words [$block getBBox]]"]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lappend lines [list pin $name [$bterm getIoType] [$bterm getSigType]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend lines [list shape $name {*}[box_words $box]]
            }
        }
    }
    write_record layout $lines
}

# worst path of one interface arc and its figure in ps
# setup: data path from the port plus the register's setup, less the capture clock latency
# hold: capture clock latency plus the register's hold, less the data path
# output: arrival at the port after the launching edge at 0
proc arc_figure {kind port clock} {
    set from [get_ports $port]
    switch $kind {
        setup {
            set ends [find_timing_paths -from $from -to [get_clocks $clock] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1]
        }
        hold {
            set ends [find_timing_paths -from $from -to [get_clocks $clock] -path_delay min \
                -group_path_count 1000 -endpoint_path_count 1]
        }
        output {
            set ends [find_timing_paths -from [get_clocks $clock] -to $from -path_delay max]
        }
        output_min {
            set ends [find_timing_paths -from [get_clocks $clock] -to $from -path_delay min]
        }
    }
    foreach end $ends {
        set path [$end path]
        set arrival [ps [$end data_arrival_time]]
        if {$kind in {setup hold}} {
            if {![$end is_check]} {
                continue
            }
            set data [expr {$arrival - [ps [[$path start_path] arrival]]}]
            set latency [ps [$end target_clk_delay]]
            set margin [ps [$end margin]]
            if {$kind eq "setup"} {
                set figure [expr {$data + $margin - $latency}]
            } else {
                set figure [expr {$latency + $margin - $data}]
            }
        } else {
            if {![$end is_output_delay]} {
                continue
            }
            set figure $arrival
        }

        # The report starts a new search, which frees the path ends found above.
        set endpoint [$path pin]
        set start [expr {$kind in {setup hold} ? $from : [get_clocks $clock]}]
        report_checks -path_delay [expr {$kind in {setup output} ? "max" : "min"}] -from $start \
            -to $endpoint -format full_clock_expanded -fields {slew cap} -digits 2
        return [list $figure [get_full_name $endpoint]]
    }
    error "no $kind path between $port and $clock"
}

proc arc_lines {tag} {
    global arcs
    set lines {}
    foreach {label kind port clock} $arcs {
        lassign [arc_figure $kind $port $clock] figure endpoint
        lappend lines [list $tag $label $figure $endpoint]
    }
    return $lines
}

# the model of one corner in a wrapper of the same ports
proc step_model {corner} {
    global out abstract
    set model [model_file $corner]
    read_physical 0
    read_lef $abstract
    read_liberty $model
    set cell [get_lib_cells -quiet */sse_engine_dual]
    if {[llength $cell] != 1} {
        error "$model has no single cell sse_engine_dual"
    }
    set lines [list "library [get_full_name [get_libs *]]"]

    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set direction [get_property $port direction]
        set name [get_full_name $port]
        if {[$port is_bus]} {
            regexp {\[(\d+):(\d+)\]} [$port bus_name] -> high low
            lappend declarations "$direction \[$high:$low\] $name;"
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend lines [list port [get_full_name [$members next]] $direction]
            }
            $members finish
        } else {
            lappend declarations "$direction $name;"
            lappend lines [list port $name $direction]
        }
        lappend names $name
        lappend connections ".$name\($name\)"
    }
    $ports finish

    set wrapper $out/model_$corner.v
    set sink [open $wrapper w]
    puts $sink "// generated by scripts/check_views.tcl"
    puts $sink "module sse_engine_dual_top ([join $names {, }]);"
    foreach line $declarations {
        puts $sink "    $line"
    }
    puts $sink "    sse_engine_dual u_block ([join $connections {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $wrapper
    link_design sse_engine_dual_top

    interface_constraints model_$corner
    set lines [concat $lines [arc_lines arc]]
    unset_timing_derate
    write_record model_$corner [concat $lines [arc_lines plain]]
}

# the routed netlist with parasitics at one corner
proc step_block {corner} {
    global netlist parasitics
    read_physical 1
    read_cell_corner $corner
    read_verilog $netlist
    link_design sse_engine_dual
    set lines {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend lines [list port [$bterm getName] [string tolower [$bterm getIoType]]]
    }

    # The loads are set before the parasitics are read, since a load set after them is timed
    # wrongly until they are read again.
    interface_constraints block_$corner
    read_spef $parasitics
    set lines [concat $lines [arc_lines arc]]
    unset_timing_derate
    write_record block_$corner [concat $lines [arc_lines plain]]
}

# one fresh session for each step
proc run_step {name {corner ""}} {
    global out threads self
    set label [string trim "$name $corner"]
    set log $out/[join $label _].log
    set ::env(CHECK_STEP) $name
    set ::env(CHECK_CORNER) $corner
    set started [clock seconds]
    set failed [catch {exec {*}[auto_execok openroad] -no_init -threads $threads -exit $self > $log 2>@1}]
    unset ::env(CHECK_STEP) ::env(CHECK_CORNER)
    note "$label: [expr {[clock seconds] - $started}] s, log $log"
    if {$failed} {
        verdict 0 "$label session failed, see $log"
    }
}

# Coordinates are in database units, the same for both reads since the technology LEF sets them.
proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    return [expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}]
}

# whether the union of rectangles covers the target, on a grid of their edges
proc covered {target rects} {
    lassign $target x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect u0 v0 u1 v1
        foreach x [list $u0 $u1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $v0 $v1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set hit 0
            foreach rect $rects {
                lassign $rect u0 v0 u1 v1
                if {$x > $u0 && $x < $u1 && $y > $v0 && $y < $v1} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                return 0
            }
        }
    }
    return 1
}

# side of the macro that a shape touches, in macro coordinates
proc edge_of {rect width height} {
    lassign $rect x0 y0 x1 y1
    set sides {}
    if {$x0 <= 0} {
        lappend sides W
    }
    if {$x1 >= $width} {
        lappend sides E
    }
    if {$y0 <= 0} {
        lappend sides S
    }
    if {$y1 >= $height} {
        lappend sides N
    }
    return $sides
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# pins: name -> {direction use}, shapes: name -> {layer x0 y0 x1 y1} ...
proc parse_pins {lines} {
    set pins {}
    set shapes {}
    foreach line $lines {
        switch [lindex $line 0] {
            pin {
                dict set pins [lindex $line 1] [lrange $line 2 3]
            }
            shape {
                dict lappend shapes [lindex $line 1] [lrange $line 2 6]
            }
        }
    }
    return [list $pins $shapes]
}

proc check_abstract {} {
    global routed_layers supply_layers
    set lef [read_record abstract]
    set def [read_record layout]
    if {$lef eq "" || $def eq ""} {
        verdict 0 "abstract LEF against the DEF: no record of the LEF or of the DEF"
        return
    }
    lassign [parse_pins $lef] lef_pins lef_shapes
    lassign [parse_pins $def] def_pins def_shapes
    set obstructions {}
    foreach line $lef {
        switch [lindex $line 0] {
            class {
                set class [lindex $line 1]
            }
            size {
                lassign [lrange $line 1 2] width height
            }
            obs {
                dict lappend obstructions [lindex $line 1] [lrange $line 2 5]
            }
            statement {
                if {[lindex $line 2] != 1} {
                    verdict 0 "LEF pin [lindex $line 1] has [lindex $line 2] PIN statements"
                }
            }
        }
    }
    foreach line $def {
        if {[lindex $line 0] in {die core extent}} {
            set [lindex $line 0] [lrange $line 1 4]
        }
    }
    lassign $die die_x die_y die_x1 die_y1

    verdict [expr {$class eq "BLOCK"}] "LEF macro class $class"
    verdict [expr {$width == $die_x1 - $die_x && $height == $die_y1 - $die_y}] \
        "LEF size [microns $width] x [microns $height] um, DEF die [microns [expr {$die_x1 - $die_x}]] x [microns [expr {$die_y1 - $die_y}]] um"

    # ports
    set lef_only {}
    foreach name [dict keys $lef_pins] {
        if {![dict exists $def_pins $name]} {
            lappend lef_only $name
        }
    }
    set def_only {}
    foreach name [dict keys $def_pins] {
        if {![dict exists $lef_pins $name]} {
            lappend def_only $name
        }
    }
    verdict [expr {![llength $lef_only] && ![llength $def_only]}] \
        "LEF and DEF pins: [dict size $lef_pins] and [dict size $def_pins], only in the LEF: [lrange $lef_only 0 9], only in the DEF: [lrange $def_only 0 9]"

    set wrong_type {}
    set wrong_layer {}
    set outside {}
    set wrong_edge {}
    set off_edge {}
    set sides {}
    dict for {name type} $def_pins {
        if {![dict exists $lef_pins $name]} {
            continue
        }
        if {[dict get $lef_pins $name] ne $type} {
            lappend wrong_type "$name ([dict get $lef_pins $name] against $type)"
        }
        set lef_boxes [expr {[dict exists $lef_shapes $name] ? [dict get $lef_shapes $name] : {}}]
        set def_boxes [expr {[dict exists $def_shapes $name] ? [dict get $def_shapes $name] : {}}]
        set lef_layers [lsort -unique [lmap box $lef_boxes {lindex $box 0}]]
        set def_layers [lsort -unique [lmap box $def_boxes {lindex $box 0}]]
        if {$lef_layers ne $def_layers || ![llength $def_layers]} {
            lappend wrong_layer "$name ($lef_layers against $def_layers)"
        }
        set lef_edges {}
        foreach box $lef_boxes {
            lappend lef_edges {*}[edge_of [lrange $box 1 4] $width $height]
        }
        set def_edges {}
        foreach box $def_boxes {
            lassign $box layer x0 y0 x1 y1
            set moved [list [expr {$x0 - $die_x}] [expr {$y0 - $die_y}] [expr {$x1 - $die_x}] [expr {$y1 - $die_y}]]
            lappend def_edges {*}[edge_of $moved $width $height]
            set hit 0
            foreach shape $lef_boxes {
                if {[lindex $shape 0] eq $layer && [inside $moved [lrange $shape 1 4]]} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                lappend outside "$name $layer ([join [lmap value $moved {microns $value}]])"
            }
        }
        if {[lindex $type 1] eq "SIGNAL"} {
            set lef_edges [lsort -unique $lef_edges]
            set def_edges [lsort -unique $def_edges]
            if {![llength $lef_edges]} {
                lappend off_edge $name
            } elseif {$lef_edges ne $def_edges} {
                lappend wrong_edge "$name ($lef_edges against $def_edges)"
            }
            dict incr sides [join $lef_edges]
        }
    }
    verdict [expr {![llength $wrong_type]}] "pin direction and use the same in LEF and DEF: [llength $wrong_type] differ [lrange $wrong_type 0 9]"
    verdict [expr {![llength $wrong_layer]}] "pin layers the same in LEF and DEF: [llength $wrong_layer] differ [lrange $wrong_layer 0 9]"
    verdict [expr {![llength $outside]}] "every DEF pin box inside a LEF shape of its pin: [llength $outside] outside [lrange $outside 0 9]"
    verdict [expr {![llength $off_edge]}] "every LEF signal pin on the macro edge: [llength $off_edge] inside [lrange $off_edge 0 9]"
    verdict [expr {![llength $wrong_edge]}] "signal pins on the same edge in LEF and DEF: [llength $wrong_edge] differ [lrange $wrong_edge 0 9]"
    note "signal pins by edge: [join [lmap {side count} $sides {string cat "$side $count"}] {, }]"

    # supplies
    foreach {name use} {VDD POWER VSS GROUND} {
        set layers {}
        if {[dict exists $lef_shapes $name]} {
            set layers [lsort -unique [lmap box [dict get $lef_shapes $name] {lindex $box 0}]]
        }
        set type missing
        if {[dict exists $lef_pins $name]} {
            set type [dict get $lef_pins $name]
        }
        set ok [expr {[lindex $type 1] eq $use}]
        foreach layer $supply_layers {
            if {$layer ni $layers} {
                set ok 0
            }
        }
        verdict $ok "LEF supply pin $name: $type on [join $layers {, }]"
    }

    # obstructions
    # The top routes over the block only where the abstract keeps a layer free, so every
    # routed layer must be blocked over the core and over every shape the DEF holds.
    set moved_extent [list [expr {[lindex $extent 0] - $die_x}] [expr {[lindex $extent 1] - $die_y}] \
        [expr {[lindex $extent 2] - $die_x}] [expr {[lindex $extent 3] - $die_y}]]
    set moved_core [list [expr {[lindex $core 0] - $die_x}] [expr {[lindex $core 1] - $die_y}] \
        [expr {[lindex $core 2] - $die_x}] [expr {[lindex $core 3] - $die_y}]]
    foreach layer [concat $routed_layers $supply_layers] {
        set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set ok [expr {[covered $moved_core $rects] && [covered $moved_extent $rects]}]
        if {$layer in $routed_layers} {
            verdict $ok "LEF obstruction on $layer covers the core and the DEF's shapes ([llength $rects] rectangles)"
        } else {
            note "LEF obstruction on $layer: [llength $rects] rectangles, [expr {$ok ? "covering" : "not covering"}] the core"
        }
    }
    note "DEF shapes span ([join [lmap value $moved_extent {microns $value}]]) um of the macro"
}

proc port_list {lines} {
    set ports {}
    foreach line $lines {
        if {[lindex $line 0] eq "port"} {
            dict set ports [lindex $line 1] [string tolower [lindex $line 2]]
        }
    }
    return $ports
}

# netlist ports against the DEF, and the model's pins against the netlist
proc check_ports {} {
    global view_corners
    set def [read_record layout]
    set block [read_record block_[lindex $view_corners 0]]
    if {$def eq "" || $block eq ""} {
        verdict 0 "netlist ports against the DEF: no record of the netlist or of the DEF"
        return
    }
    set netlist_ports [port_list $block]
    set def_ports {}
    foreach line $def {
        if {[lindex $line 0] eq "pin" && [lindex $line 3] eq "SIGNAL"} {
            dict set def_ports [lindex $line 1] [string tolower [lindex $line 2]]
        }
    }
    compare_ports "netlist" $netlist_ports "DEF" $def_ports
    # write_timing_model lists the supplies as plain input pins. They are left out here, since
    # the netlist has no supply ports.
    foreach corner $view_corners {
        set model [read_record model_$corner]
        if {$model eq ""} {
            continue
        }
        set model_ports [port_list $model]
        foreach supply {VDD VSS} {
            if {[dict exists $model_ports $supply]} {
                note "$corner model has $supply as an [dict get $model_ports $supply] pin"
                dict unset model_ports $supply
            }
        }
        compare_ports "$corner model" $model_ports "netlist" $netlist_ports
    }
}

proc compare_ports {name ports other_name other} {
    set missing {}
    set extra {}
    set wrong {}
    dict for {port direction} $other {
        if {![dict exists $ports $port]} {
            lappend missing $port
        } elseif {[dict get $ports $port] ne $direction} {
            lappend wrong "$port ([dict get $ports $port] against $direction)"
        }
    }
    dict for {port direction} $ports {
        if {![dict exists $other $port]} {
            lappend extra $port
        }
    }
    verdict [expr {![llength $missing] && ![llength $extra] && ![llength $wrong]}] \
        "$name ports against the $other_name: [dict size $ports] and [dict size $other], missing [lrange $missing 0 9], extra [lrange $extra 0 9], direction [lrange $wrong 0 9]"
}

# model figures against the block's, one table for all corners
# Both are timed with the derates of our constraints, as the top and the sign-off time them,
# and again without. The model's setup and hold carry the derate's share of our own paths,
# so without derates they lie above the block's by that share. Those rows must still not be
# optimistic, since a top may time without derates, but they have no upper limit.
proc check_models {} {
    global view_corners arcs
    puts [format "%-6s %-36s %8s %8s %8s   %8s %8s %8s" "" "" derated "" "" "no derate" "" ""]
    puts [format "%-6s %-36s %8s %8s %8s   %8s %8s %8s" corner arc model block diff model block diff]
    set rows {}
    foreach corner $view_corners {
        set model [read_record model_$corner]
        set block [read_record block_$corner]
        if {$model eq "" || $block eq ""} {
            verdict 0 "$corner model against the block: no record of the model or of the block"
            continue
        }
        set library ""
        set figures {}
        foreach line $model {
            switch [lindex $line 0] {
                library {
                    set library [lindex $line 1]
                }
                arc - plain {
                    dict set figures model_[lindex $line 0] [lindex $line 1] [lindex $line 2]
                }
            }
        }
        foreach line $block {
            if {[lindex $line 0] in {arc plain}} {
                dict set figures block_[lindex $line 0] [lindex $line 1] [lrange $line 2 3]
            }
        }
        lappend rows [list [expr {$library eq "sse_engine_dual_$corner"}] "$corner model library name $library"]
        foreach {label kind port clock} $arcs {
            set found 1
            foreach key {model_arc model_plain block_arc block_plain} {
                if {![dict exists $figures $key $label]} {
                    set found 0
                }
            }
            if {!$found} {
                lappend rows [list 0 "$corner $label: no figure"]
                continue
            }
            set model_arc [dict get $figures model_arc $label]
            set model_plain [dict get $figures model_plain $label]
            lassign [dict get $figures block_arc $label] block_arc endpoint
            set block_plain [lindex [dict get $figures block_plain $label] 0]
            puts [format "%-6s %-36s %8.1f %8.1f %+8.1f   %8.1f %8.1f %+8.1f" $corner $label \
                $model_arc $block_arc [expr {$model_arc - $block_arc}] \
                $model_plain $block_plain [expr {$model_plain - $block_plain}]]
            set early [expr {$kind eq "output_min"}]
            lappend rows [arc_row "$corner $label, block at $endpoint" $model_arc $block_arc $early 1]
            lappend rows [arc_row "$corner $label without derates" $model_plain $block_plain $early 0]
        }
    }
    foreach row $rows {
        verdict {*}$row
    }
}

# An early clock-to-output is safe when the model's is no later than the block's, every other
# arc when the model's is no smaller.
proc arc_row {text figure own early bounded} {
    global tolerance_ps tolerance_share
    set difference [expr {$figure - $own}]
    set pessimism [expr {$early ? -$difference : $difference}]
    if {$bounded} {
        set allowed [expr {max($tolerance_ps, $tolerance_share * abs($own))}]
        set ok [expr {$pessimism >= 0 && $pessimism <= $allowed}]
        set limit [format "allowed 0 to %.1f ps on the safe side" $allowed]
    } else {
        set ok [expr {$pessimism >= 0}]
        set limit "allowed on the safe side only"
    }
    set side [expr {$pessimism >= 0 ? "safe" : "optimistic"}]
    return [list $ok [format "%s: model %.2f ps, block %.2f ps, %.2f ps %s, %s" $text $figure $own \
        [expr {abs($difference)}] $side $limit]]
}

if {$step ne ""} {
    set corner [setting CHECK_CORNER ""]
    if {[catch {step_$step {*}[expr {$corner eq "" ? {} : [list $corner]}]} message]} {
        puts "ERROR $message"
        exit 1
    }
    exit 0
}

file mkdir $out
run_checks "hand-off views" {
    note "views $results, abstract $abstract, layout $layout, netlist $netlist, parasitics $parasitics"
    note "models [join [lmap corner $view_corners {model_file $corner}] {, }]"
    foreach name {abstract layout} {
        file delete $out/$name.txt
        run_step $name
    }
    foreach corner $view_corners {
        foreach name {model block} {
            file delete $out/${name}_$corner.txt
            run_step $name $corner
        }
    }
    check_abstract
    check_ports
    check_models
}

# static IR-drop estimate of a placed database at TT, run from the repository root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {name {default ""}} {
    set file_name [setting $name $default]
    if {$file_name eq ""} {
        error "$name is not set"
    }
    if {![file readable $file_name]} {
        error "$name: no file $file_name"
    }
    return $file_name
}

proc note {text} {
    puts "info  $text"
}

# activities of the workload, keyed by pin or port name with dots for the hierarchy
# The file is Tcl that ends in a loop over get_pins and get_ports. It is evaluated in a safe
# interpreter where those commands return nothing, so only its table is kept.
proc read_activities {file_name} {
    set reader [interp create -safe]
    $reader eval {
        namespace eval ::so {}
        proc get_pins {args} {}
        proc get_ports {args} {}
    }
    set stream [open $file_name]
    set text [read $stream]
    close $stream
    $reader eval $text
    set table [$reader eval {array get ::so::activity}]
    interp delete $reader
    set bad {}
    dict for {name value} $table {
        lassign $value density duty
        if {[llength $value] != 2 || ![string is double -strict $density] || ![string is double -strict $duty]
            || $density < 0 || $duty < 0 || $duty > 1} {
            lappend bad $name
        }
    }
    if {[llength $bad]} {
        error "[llength $bad] activities are not a density and a duty, such as [lindex $bad 0]"
    }
    if {![dict size $table]} {
        error "no activity in $file_name"
    }
    return $table
}

proc activity_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

# bump points {layer x y} per rail from the [power.sources] table
# The table holds plain arrays of ["layer", x, y], so brackets and commas map straight onto a
# Tcl list.
proc read_sources {file_name} {
    set stream [open $file_name]
    set lines [split [read $stream] \n]
    close $stream
    set table ""
    set body {}
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[regexp {^\[([^\[\]]+)\]$} $line -> table]} {
            continue
        }
        if {$table eq "power.sources" && $line ne ""} {
            lappend body $line
        }
    }
    set items [string map {\[ \{ \] \} , { } \" {}} [join $body " "]]
    if {[catch {llength $items} count] || $count % 3} {
        error "$file_name: \[power.sources\] is not a list of rail = \[\[\"layer\", x, y\], ...\]"
    }
    set sources {}
    foreach {rail equals points} $items {
        if {$equals ne "="} {
            error "$file_name: no '=' after $rail"
        }
        foreach point $points {
            lassign $point layer x y
            if {[llength $point] != 3 || ![string is double -strict $x] || ![string is double -strict $y]} {
                error "$file_name: $rail point '$point' is not \[\"layer\", x, y\]"
            }
            dict lappend sources $rail $point
        }
    }
    return $sources
}

# the drop limit and the SRAM power that sign-off adds to each macro instance (mW per master),
# from the [limits] and [power] tables
proc read_limits {file_name} {
    set stream [open $file_name]
    set lines [split [read $stream] \n]
    close $stream
    set table ""
    set limits {macro_mw {}}
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[regexp {^\[([^\[\]]+)\]$} $line -> table]} {
            continue
        }
        if {$table eq "limits" && [regexp {^ir_drop_pct\s*=\s*(\S+)$} $line -> value]} {
            if {![string is double -strict $value]} {
                error "$file_name: unparsed line $line"
            }
            dict set limits ir_drop_pct $value
        } elseif {$table ne "power" || ![string match macro_mw* $line]} {
            continue
        } elseif {[regexp {^macro_mw\s*=\s*\{(.*)\}$} $line -> items]} {
            foreach item [split $items ,] {
                if {![regexp {^\s*"?([\w.]+)"?\s*=\s*(\S+)\s*$} $item -> master value]
                    || ![string is double -strict $value]} {
                    error "$file_name: unparsed macro_mw entry '$item'"
                }
                dict set limits macro_mw $master $value
            }
        } elseif {[regexp {^macro_mw\.("?)([\w.]+)\1\s*=\s*(\S+)$} $line -> quote master value]
                  && [string is double -strict $value]} {
            dict set limits macro_mw $master $value
        } else {
            error "$file_name: unparsed line $line"
        }
    }
    if {![dict exists $limits ir_drop_pct]} {
        error "$file_name has no ir_drop_pct in \[limits\]"
    }
    return $limits
}

proc distance_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

proc estimate {} {
    global out supply
    set started [clock seconds]

    set database [input_file IR_DB]
    set activity_file [input_file IR_ACTIVITY]
    set sources_file [input_file IR_SOURCES]
    set limits_file [input_file IR_LIMITS signoff/sse_engine_dual.limits.toml]
    set constraints [setting IR_SDC constraints/func.sdc]
    file mkdir $out
    note "database $database"
    note "activity $activity_file"
    note "sources $sources_file"
    note "limits $limits_file"

    # TT views
    set platform $::env(FLOW_HOME)/platforms/asap7
    source $platform/liberty_suppressions.tcl
    define_corners tt
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]
            if {![llength $files]} {
                error "no TT Liberty for $group $vt"
            }
            foreach file $files {
                read_liberty $file
            }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib

    # placed design, ideal clocks
    read_db $database
    uplevel #0 {source flow/settings.tcl}
    set ::clock_tree_built 0
    uplevel #0 [list read_sdc $constraints]
    estimate_parasitics -placement

    # workload activity on every net's drivers
    # A clock port takes its activity from its clock, and set_power_activity refuses it, so the
    # file's figure for it is only compared.
    set activities [read_activities $activity_file]
    note "[dict size $activities] activities read"
    set seconds_per_unit [sta::time_ui_sta 1.0]
    set nets 0
    set matched 0
    set unmatched {}
    set driven_pins {}
    foreach net [get_nets *] {
        if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} {
            continue
        }
        incr nets
        set found 0
        set drivers [sta::net_driver_pins $net]
        foreach pin $drivers {
            set name [activity_name $pin]
            if {![dict exists $activities $name]} {
                set name [activity_name $net]
            }
            if {![dict exists $activities $name]} {
                continue
            }
            set found 1
            lassign [dict get $activities $name] density duty
            if {[$pin is_top_level_port]} {
                if {[sta::is_clock_src $pin]} {
                    foreach clock [all_clocks] {
                        if {[get_full_name $pin] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                            set clock_density [expr {2.0 / [sta::time_ui_sta [get_property $clock period]]}]
                            note [format "clock %s toggles %.4g/s in the workload and %.4g/s by its clock" \
                                [get_full_name $clock] $density $clock_density]
                        }
                    }
                    continue
                }
                set_power_activity -input_ports [$pin port] -density [expr {$density * $seconds_per_unit}] -duty $duty
            } else {
                set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
            }
            lappend driven_pins $pin $density
        }
        if {$found} {
            incr matched
        } else {
            lappend unmatched [get_full_name $net]
        }
    }
    if {!$nets} {
        error "no signal net in $database"
    }
    set share [expr {100.0 * $matched / $nets}]
    note [format "activity matched on %d of %d signal nets (%.2f%%)" $matched $nets $share]
    if {[llength $unmatched]} {
        note "unmatched nets such as [join [lrange $unmatched 0 4] {, }]"
    }
    if {$share < 95.0} {
        error [format "activity matched on only %.2f%% of the signal nets, fewer than 95%%" $share]
    }

    # what STA made of it
    # STA gives no activity to the logic behind the SRAM outputs, whose arcs start at a clock
    # pin, and keeps its own rate on gated clocks that reach registers. Both are counted here.
    set origins {}
    set differ {idle {} other {}}
    foreach {pin wanted} $driven_pins {
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {abs($density - $wanted) > 0.02 * $wanted} {
            dict lappend differ [expr {$density == 0 ? "idle" : "other"}] \
                [format "%s %.3g/s (workload %.3g/s)" [get_full_name $pin] $density $wanted]
        }
    }
    note "activity origin of the [expr {[llength $driven_pins] / 2}] driver pins set: $origins"
    dict for {kind lines} $differ {
        if {[llength $lines]} {
            note "[llength $lines] driver pins at [expr {$kind eq "idle" ? "no" : "another"}] rate in STA, such as"
            foreach line [lrange $lines 0 3] {
                note "  $line"
            }
        }
    }

    # power
    report_power > $out/power.rpt
    set stream [open $out/power.rpt]
    set report [read $stream]
    close $stream
    puts -nonewline $report
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]
        || ![string is double -strict $total]} {
        error "no total in $out/power.rpt"
    }
    note [format "report_power total %.2f mW at TT" [expr {$total * 1e3}]]

    # SRAM power as in sign-off
    # The fakeram views state little power, so sign-off adds a figure per macro instance. The
    # solver takes an instance's power as given, so each macro gets its Liberty power plus it.
    set limits [read_limits $limits_file]
    set macro_power [dict get $limits macro_mw]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    set added 0.0
    set counts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
        }]]
        if {![dict exists $macro_power $master]} {
            note "no macro_mw for $master, so [$inst getName] has its Liberty power only"
            continue
        }
        set extra [expr {[dict get $macro_power $master] * 1e-3}]
        set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $extra}] -corner tt
        set added [expr {$added + $extra}]
        dict incr counts $master
    }
    dict for {master count} $counts {
        note [format "%d %s at %.2f mW each added" $count $master [dict get $macro_power $master]]
    }
    set total_mw [expr {($total + $added) * 1e3}]
    note [format "total power %.2f mW at TT, %.2f mW of it added for the SRAMs" $total_mw [expr {$added * 1e3}]]

    # bump sources on the rails' M9 straps
    # Each point gets a square as wide as the strap under it, so the solver finds grid nodes
    # in it.
    source flow/bumps.tcl
    set sources [read_sources $sources_file]
    set volts [dict create VDD $supply VSS 0.0]
    dict for {rail voltage} $volts {
        if {![dict exists $sources $rail]} {
            error "$sources_file has no $rail points"
        }
        set straps [top_straps $rail]
        set stream [open $out/$rail.source w]
        foreach point [dict get $sources $rail] {
            lassign $point layer x y
            if {$layer ne "M9"} {
                close $stream
                error "$rail source at $x, $y is on $layer, and only M9 points are fed"
            }
            set width ""
            foreach box $straps {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set width [expr {min($x1 - $x0, $y1 - $y0)}]
                    break
                }
            }
            if {$width eq ""} {
                close $stream
                error "$rail source at $x, $y um lies on no $rail strap of M9"
            }
            puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
        }
        close $stream
        note "$rail fed at [llength [dict get $sources $rail]] points, $out/$rail.source"
        set_pdnsim_net_voltage -net $rail -voltage $voltage
    }

    # static solve per rail
    set cells [llength [$block getInsts]]
    set macro_names [lmap macro $macros {string map {\\ {}} [lindex $macro 0]}]
    set limit [dict get $limits ir_drop_pct]
    set figures {}
    dict for {rail voltage} $volts {
        set voltage_file $out/$rail.voltage.csv
        file delete $voltage_file
        tee -variable solver_log [list analyze_power_grid -net $rail -corner tt -vsrc $out/$rail.source \
            -voltage_file $voltage_file]
        if {![file exists $voltage_file]} {
            error "analyze_power_grid wrote no $voltage_file"
        }
        set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-.*$} $solver_log]
        if {[llength $warnings]} {
            error "analyze_power_grid on $rail: [lindex $warnings 0]"
        }
        if {![regexp -line {^Total power\s*:\s*(\S+) W} $solver_log -> solver_power]
            || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $solver_log -> solver_drop]} {
            error "no IR report from analyze_power_grid on $rail"
        }
        if {abs($solver_power * 1e3 - $total_mw) > 0.01 * $total_mw} {
            error [format "analyze_power_grid drew %.2f mW on %s, not the %.2f mW reported" \
                [expr {$solver_power * 1e3}] $rail $total_mw]
        }
        set stream [open $voltage_file]
        set header [gets $stream]
        if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
            close $stream
            error "$voltage_file: unknown header $header"
        }
        set rows 0
        set worst ""
        set worst_cell ""
        while {[gets $stream line] >= 0} {
            set fields [split $line ,]
            lassign [lrange $fields end-3 end] layer x y node_voltage
            if {[llength $fields] < 6 || ![string is double -strict $node_voltage]} {
                close $stream
                error "$voltage_file: unparsed line $line"
            }
            incr rows
            set drop [expr {abs($voltage - $node_voltage)}]
            set instance [string map {\\ {}} [join [lrange $fields 0 end-5] ,]]
            if {$worst eq "" || $drop > [lindex $worst 0]} {
                set worst [list $drop $instance $x $y]
            }
            if {$instance ni $macro_names && ($worst_cell eq "" || $drop > [lindex $worst_cell 0])} {
                set worst_cell [list $drop $instance $x $y]
            }
        }
        close $stream
        if {!$rows} {
            error "$voltage_file has no instance"
        }
        note "$rail voltages of $rows instance terminals ($cells instances), $voltage_file"
        note [format "%s worst drop on any grid node %.2f mV" $rail [expr {$solver_drop * 1e3}]]
        if {$worst_cell ne ""} {
            lassign $worst_cell drop instance x y
            note [format "%s worst drop at a standard cell %.2f mV (%.2f%%), at %.2f, %.2f um, instance %s" \
                $rail [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y $instance]
        }
        lassign $worst drop instance x y
        set near ""
        foreach macro $macros {
            lassign $macro name box
            set distance [distance_to_box $x $y $box]
            if {$near eq "" || $distance < [lindex $near 1]} {
                set near [list $name $distance]
            }
        }
        set where [format "at %.2f, %.2f um, instance %s" $x $y $instance]
        if {[regexp {^([^./]+)\.} $instance -> unit]} {
            append where " in $unit"
        }
        if {$near ne ""} {
            append where [format ", %.1f um from %s" [lindex $near 1] [lindex $near 0]]
        }
        set percent [expr {100.0 * $drop / $supply}]
        puts [format "%s  worst drop %.2f mV, %.2f%% of %.2f V (limit %g%%), %s" \
            $rail [expr {$drop * 1e3}] $percent $supply $limit $where]
        dict set figures $rail $percent
    }

    note [format "total power %.2f mW, run time %d s" $total_mw [expr {[clock seconds] - $started}]]
    return $figures
}

set out [setting IR_OUT build/ir_placed]
set supply 0.7

if {[catch {estimate} figures]} {
    puts "FAIL ir estimate: $figures"
    exit 1
}
puts [format "PASS ir estimate: VDD %.2f%%, VSS %.2f%%" [dict get $figures VDD] [dict get $figures VSS]]
exit 0

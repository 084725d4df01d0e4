# one corner (STA_CORNER) of the routed design (STA_DB, STA_SPEF, STA_SDC) for the own sign-off
# scripts, run from the repository root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results build/flow/results/asap7/sse_engine/base
set corner [string tolower [setting STA_CORNER ss]]
set database [setting STA_DB $results/6_final.odb]
set parasitics [setting STA_SPEF $results/6_final.spef]
set constraints [setting STA_SDC constraints/func.sdc]
set out [setting STA_OUT build/own_sta]

# verdicts
set misses 0

proc verdict {ok text} {
    global misses
    puts "[expr {$ok ? "pass" : "MISS"}]  $text"
    if {!$ok} {
        incr misses
    }
}

proc note {text} {
    puts "info  $text"
}

# A Tcl error anywhere in the checks counts as a miss, so a check that can't run fails.
proc run_checks {title body} {
    global misses
    if {[catch {uplevel #0 $body} message]} {
        verdict 0 "$title could not run: $message"
    }
    if {$misses} {
        puts "FAIL  $title: $misses misses"
        exit 1
    }
    puts "PASS  $title"
    exit 0
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# rising clock arrival in ps, midway between early and late
proc arrival_at {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock_name \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [ps [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc read_database {} {
    global database
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
}

# Liberty of one corner
# Several corners in one session can mix one corner's clock latencies into another's, so every
# session loads exactly one. The second SIMPLE_RVT FF view (250407) is skipped as in the flow.
proc read_corner {} {
    global corner
    if {$corner ni {ss ff}} {
        error "STA_CORNER must be ss or ff, not $corner"
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    uplevel #0 [list source $platform/liberty_suppressions.tcl]
    define_corners $corner
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] {
                if {[string match *_250407.* $file]} {
                    continue
                }
                read_liberty $file
            }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# STA_SPEF=estimate needs a database written after global routing.
proc read_parasitics {} {
    global parasitics
    if {$parasitics eq "estimate"} {
        estimate_parasitics -global_routing
    } elseif {[file exists $parasitics]} {
        read_spef $parasitics
    } else {
        error "no parasitics $parasitics"
    }
}

# Parasitics go in before the SDC, since its port budgets count from the mean clock arrival.
# They are read again after it, because a load set after the parasitics is timed wrongly
# until then.
proc load_design {} {
    global constraints
    read_corner
    read_database
    uplevel #0 {source flow/settings.tcl}
    read_parasitics
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $constraints]
    read_parasitics
}

proc describe_run {} {
    global corner database parasitics constraints
    note "corner $corner, database $database, parasitics $parasitics, constraints $constraints"
}

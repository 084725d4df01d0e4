# hand-off views of the routed block, one session each: the Liberty timing model of one corner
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

# write_timing_model times the block without the SDC's derates, so the model's setup and hold
# at the ports lack the 5% of their paths' delay that sign-off adds. scripts/check_views.tcl
# measures the gap.
write_timing_model -library_name sse_engine_$corner $results/sse_engine_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/sse_engine.lef
}

# hand-off views of the routed block: LEF abstract, SDC and, one corner a session
# (VIEW_CORNER ss or ff), the Liberty timing model

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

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

# The model's arcs must not carry the driving cell of our own constraints, or the top reads
# its delay twice, so the view's SDC leaves set_driving_cell out.
set view_sdc $results/6_final_view.sdc
set source [open constraints/func.sdc]
set text [read $source]
close $source
set sink [open $view_sdc w]
puts $sink [regsub -all -line {^set_driving_cell .*$} $text {}]
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc

write_timing_model -library_name sse_engine_$corner $results/sse_engine_$corner.lib
if {$corner eq "ss"} {
    write_sdc -no_timestamp $results/6_final.sdc
    write_abstract_lef -bloat_occupied_layers $results/sse_engine.lef
}

# ASAP7 views at SS and FF, for the stages that repair and report both corners

set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl

define_corners ss ff

# SIMPLE_RVT has a second FF view (250407); we keep the release that the other groups share.
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] {
                if {[string match *_250407.* $file]} {
                    continue
                }
                read_liberty -corner $corner $file
            }
        }
    }
    # The fakerams have one typical view, which serves both corners under the SDC's derates.
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

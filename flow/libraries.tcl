# ASAP7 views at SS for every stage

set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl

# Vt order matters: LVT first, as in synthesis
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

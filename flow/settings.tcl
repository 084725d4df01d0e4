# settings after the design is loaded

# cells kept out of synthesis and repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform's clock estimate is 51 ohm/um. The tree will run on M5 and above, so we
# estimate clock wires with M5's figures.
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal M2-M7 -clock M4-M7

# hold repair with delay cells
# Port and scan paths need 30 to 50 ps of hold delay at FF, which took five BUFx2 an endpoint
# on port paths in run route-2. The platform keeps its HB delay cells out with every *xp*
# cell, so they are let in for hold repair alone.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

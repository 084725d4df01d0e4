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

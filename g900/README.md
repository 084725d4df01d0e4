# 900 MHz grade

The grade builds in `build/g900/root`, a tree of links to the committed files in which the
files here take the place of those at the same path. The flow's scripts then run unchanged,
and the 800 MHz builds never see these files.

| file | what it changes |
|---|---|
| constraints/func.sdc, constraints/shift.sdc | core period and one-period bounds at 1111 ps, written by `scripts/grade_files.py` (their second line names the script by its former name, scripts/grade_sdc.py; the line stays, since the flow's stages hash these files) |
| constraints/func_signoff.sdc | func.sdc with fabric_clk at 2220 ps, for sign-off alone, written by `scripts/grade_files.py` |
| design.json | core_clk at 1.111 ns and fabric_clk at 2.22 ns for sign-off, written by `scripts/grade_files.py` |
| flow/config.mk | synthesis maps for delay at 1111 ps |
| flow/pins.tcl | every signal pin where 1.1 has it, from runs/lef_pins_1_1.txt |
| flow/port_buffers.tcl | each output's port buffer drives its port alone |

## The fabric clock in sign-off

The locked testbench runs fabric_clk at 2.0037 core periods: 2.226 ns at the grade's 1.111 ns, faster
than the 2.5 ns (400 MHz) of the requirements. Sign-off's bench check applies the design
description's periods, and its power check runs the workload with no clock faster than the SDC's.
The grade is therefore signed off with fabric_clk at 2.22 ns (constraints/func_signoff.sdc and
design.json), a period that the limits allow, since theirs, 2.5 ns, is the longest. Against 2.5 ns
it only takes margin away: fabric_clk's paths are held to 280 ps less, the AHB ports' external
delays stay 1.1 ns, the crossings keep their 1.111 ns bounds, and the workload's power counts the
faster fabric clock. The flow, the own checks and the hand-off SDC keep func.sdc, at the required
2.5 ns, and `make grade-clocks` runs the locked bench in g900/bench/grade_clocks_tb.sv with fabric_clk
at 2.5 ns beside core_clk at 1.111 ns.

A file here reaches the 800 MHz file it extends through the link `base` at the tree's root.
`make g900-TARGET` runs any flow target in the tree, and `make signoff-900` the grade's whole
sign-off.

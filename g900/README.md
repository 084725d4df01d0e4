# 900 MHz grade

The grade builds in `build/g900/root`, a tree of links to the committed files in which the
files here take the place of those at the same path. The flow's scripts then run unchanged,
and the 800 MHz builds never see these files.

| file | what it changes |
|---|---|
| constraints/func.sdc, constraints/shift.sdc | core period and one-period bounds at 1111 ps, written by `scripts/grade_files.py` |
| design.json | core_clk at 1.111 ns for sign-off, written by `scripts/grade_files.py` |
| flow/config.mk | synthesis maps for delay at 1111 ps |
| flow/pins.tcl | every signal pin where 1.1 has it, from runs/lef_pins_1_1.txt |
| flow/port_buffers.tcl | each output's port buffer drives its port alone |

A file here reaches the 800 MHz file it extends through the link `base` at the tree's root.
`make g900-TARGET` runs any flow target in the tree, and `make signoff-900` the grade's whole
sign-off.

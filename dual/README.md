# Dual-stream derivative

The derivative, `sse_engine_dual`, is the frozen RTL with `GATHER_STREAMS` at 2. It builds in
`build/dual/root`, a tree of links to the committed files in which the files here take the place
of those at the same path, as the 900 MHz grade does. The 800 MHz builds and the grade never see
these files.

| file | what it is |
|---|---|
| rtl/sse_engine_dual.sv | rtl/sse_engine.sv under the name sse_engine_dual with two gather streams, written by `scripts/dual_files.py` |
| bench/sse_engine_shell.sv | a module sse_engine that holds sse_engine_dual, so that the locked testbench runs the derivative unchanged; never synthesized; written by `scripts/dual_files.py` |
| design.json | the derivative's top, sources and bench, written by `scripts/dual_files.py` |
| flow/config.mk | 1.0's synthesis settings, with the frozen top left out |
| flow/floorplan.tcl | the outline, a core of 189.756 x 247.320 um (916 rows), and the cell's name |
| flow/pins.tcl | 1.1's sides, layers and order, spread over the longer edges |
| flow/port_buffers.tcl | the grade's port buffering: each output's buffer drives its port alone, from global placement on |
| flow/eco.tcl | the one ECO stage on the routed database: port and scan-output buffers, slew splits on the extracted wires, then slew, setup and hold repair, in one incremental reroute |
| flow/views.tcl, scripts/check_views.tcl, tb/scan/scan_shift_tb.sv, tb/scan/reset_x_tb.sv | the 800 MHz views script, views check and gate-level benches with the cell named sse_engine_dual, written by `scripts/dual_files.py` |

The constraints, the clocks and modes, the port budgets and the rest of the flow are those of
1.1. `make dual-TARGET` runs any flow target in the tree, and `make signoff-dual` the
derivative's whole sign-off.

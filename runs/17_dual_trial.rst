Dual-stream derivative, trial 1
===============================

The derivative is the frozen RTL with ``GATHER_STREAMS`` at 2, under the name
``sse_engine_dual``, in an outline of its own: a core of 189.756 x 247.320 um (916 rows)
and a die of 191.916 x 249.480 um. It builds in ``build/dual/root`` with the files of
``dual/`` in place of the 800 MHz ones, and with 1.0's synthesis settings and 1.1's flow.
Trial 1 ran synthesis to global route with nothing changed beyond the outline, the name
and the pins, so that each path class could be judged before any fix. Every figure is at
SS unless the row says otherwise.

Synthesis and size
------------------

Synthesis gave 98,804 cells and 25,345.5 um2 of cells and macros (16.95% of it in flops),
the figures of the plan, in 312 s. The floorplan counts 12,274.1 um2 of cells and
13,342.6 um2 of macros, 54.6% of the core. The 271 um2 over the synthesis report are the
macros: their LEF outlines are that much larger than their Liberty areas, and 1.0's floorplan
shows the same difference. The outline was sized from the synthesis report, so the floorplan
reads 54.6% where 1.1's read 54.0%, within the floorplan check's 54 +/- 1%.

===================  ==========  ==========  ==========  ==========
stage                cells       util.       setup SS    hold SS/FF
===================  ==========  ==========  ==========  ==========
synthesis            98,804      54.0%       ..          ..
detailed placement   101,013     58.4%       -5.3 ps     +17.1 ps
clock tree           106,161     59.9%       +9.2 ps     +30.9 / +8.3 ps
global route         106,723     60.1%       +1.1 ps     +27.8 / +10.0 ps
===================  ==========  ==========  ==========  ==========

TNS was -19.7 ps at placement and 0 after the tree. FF setup stayed above +300 ps.

Paths by class
--------------

``scripts/worst_paths.tcl`` timed the placed database (ideal clocks) and the global-route
database (propagated clocks, global-route parasitics, neighbours at 350 ps). The tables
are in ``runs/dual_paths_trial1_3_4_detail_place.txt`` and
``runs/dual_paths_trial1_5_1_grt.txt``.

==============================  ==============  ==============
class                           placement (ps)  global route
==============================  ==============  ==============
g_stream[1] to g_stream[1]      -5.3 (13)       +1.1
g_stream[0] to g_stream[0]      +3.0            +4.0
u_logit_buffer                  +29.0           +5.3
u_grad_pass                     -1.6 (1)        +6.1
u_gather                        -1.1 (1)        +6.6
u_lse and the merge loop        +117.2 (loop)   +20.3, loop +76.5
grad_tready from the writer     +212.5          +133.0
register to output port         +324.4          +335.5
SRAM read into the bank mux     +672.6          +669.2
fabric_clk                      +754.2          +712.1
==============================  ==============  ==============

Failing endpoints are in brackets. As the plan expected, the worst paths are the dot
product's FP32 adders (the sticky bit of the second and third adder, and the rounding of
the beat sum), now in stream 1. The bank mux join and the query fan-out are not among them:
every endpoint in u_bank_mux and u_query_in has more than 50 ps, and the SRAM read path into
the join has 669 ps. The picture (``runs/dual_placed_trial1.png``) shows why stream 1 is
the slower one. Stream 0 sits in the middle of the central band, and stream 1 west of it,
with some of its cells in the channels between banks 0 and 1 and between banks 2 and 3 and
west of bank 0. Its adders are the longer for it, but the repair after the tree and at
global route met them, so no change was made for trial 2.

Congestion and clock tree
-------------------------

Global routing ended without overflow on any layer. Usage was 38% on M2, 48% on M3, 18%
on M4, 22% on M5 and 12% on M6, against 33%, 44%, 16%, 20% and 10% for the grade, with
840,246 um of estimated wire.

The tree reached the 14,421 core registers at 315.5 ps on average at SS (282.9 to
359.8 ps, estimated wires), 30 ps later than the grade's at the same stage. In the grade
the routed tree came out 32 ps earlier than this estimate (319 ps to 286.5 ps at the
latest register), so the derivative's latest register is expected near 327 ps against
the cap of 350 ps. The port registers lie -17.4 to +43.9 ps from their mean, within
62.5 ps. The SRAM clocks are 272 to 318 ps, no longer 45 to 70 ps ahead of the registers
as in 1.1, so the SRAM inputs carry more hold delay: 2,415 hold buffers, against 1,997 in
the grade.

Power and IR drop at placement
------------------------------

The flow's report of the placed database, at default activity, gives 65.2 mW. Sign-off's
power and IR checks need routed nets (``signoff run --only power,ir`` on the placed
database stopped with "extraction found no routed net"), so the drop at placement comes
from ``scripts/ir_placed.tcl``. It reads the placed database at TT with the workload's
activity from that sign-off run (103,000 of 103,000 signal nets matched), adds the limits'
2.0 mW for each 256x128 SRAM and 0.8 mW for the logit buffer, as sign-off does, and feeds
psm from the bump points of ``signoff/sse_engine_dual_power_sources.toml`` only. It fails
on an activity file with most nets renamed (18.39% matched) and on a source point moved off
its strap.

====================  ================================================
item                  trial 1, placed, TT
====================  ================================================
power                 52.60 mW (cells 33.80 with 1.44 of leakage; SRAMs
                      18.80 as the limits give them)
VDD                   1.31% (9.15 mV), at the logit buffer's supply pins
VSS                   1.39% (9.76 mV), at the same SRAM
worst standard cell   1.18% on VDD, 1.04% on VSS
====================  ================================================

This is a low estimate, not the budget. Clocks are ideal, so the tree's power (11.85 mW in
the grade) is missing, the wires are placement estimates, and OpenSTA keeps its own rate on
the four gated clocks of the dot streams, u_grad_pass and u_lse (6,198 flops) in place of
the workload's. The plan expects 90 to 105 mW and 2.2 to 2.6% once routed, so the grid was
left as in 1.1, and sign-off's IR check on the routed database decides it.

Trial 2
-------

With no overflow and every class met at global route, trial 1 went on to detailed route.
Its global placement had used the 800 MHz port buffering, in which an output's buffer
may also drive logic inside the block. The derivative is to have each output buffer drive
its port alone from the start, as the grade does, so the route was stopped ten minutes in,
and ``dual/flow/port_buffers.tcl`` (the grade's procedures) went in. Trial 2 reran from
global placement with that change alone.

Dual-stream derivative, first build and sign-off
================================================

Trial 2 (runs/17_dual_trial.rst) went on from global route to detailed route, the ECO
stage, the final database, the GDS and the views, all in ``build/dual`` on 8 threads.
The runs are named dual-1 (the first ECO stage, stopped) and dual-2 (the ECO stage with
tie cells, which failed in its reroute).

Detailed route
--------------

The route of 106,530 cells ended with no violation after its iterations, in 6,378 s (106
minutes), with a peak of 37.6 GB resident (sampled every 30 s from the process). It laid
664,020 um of wire and 1,042,494 vias, and the antenna check found no violation. Beside
it ran only jobs of 2 to 4 threads (the mutant check, a test of the derivative's CI target
and scratch sessions), under a guard that would have stopped the scratch sessions below
4 GB free. The lowest free memory seen was 10 GB.

ECO stage
---------

The ECO stage (``dual/flow/eco.tcl``) extracts the routed database, judges it, repairs it
in one session and routes the changed nets again in one detailed route. Before the ECO
the routed database had:

=====================================  =========================================
item                                   before the ECO
=====================================  =========================================
outputs off their own buffer           0
pins over the slew limit (SS or FF)    39
setup, flow constraints                +11.3 ps at SS, +282.3 ps at FF
hold, sign-off's corner sessions       -0.2 ps
=====================================  =========================================

The 39 slew pins were the set and reset pins of 40 flops on one TIEHI net, which spans the
die. The slew split of the grade takes only nets driven by a buffer or inverter, and
repair_design leaves a constant net alone, so run dual-1 ended its repairs with the same
39 pins, and it was stopped before its reroute. Run dual-2 gives each load of a tie net a
tie cell of its own (repair_tie_fanout, 40 TIEHI and 15 TIELO) before the other repairs.

=====================================  =========================================
item                                   after the repairs, before the reroute
=====================================  =========================================
outputs off their own buffer           0
pins over the slew limit               0
setup                                  +11.3 ps at SS, +282.3 ps at FF
hold, this session                     +23.5 ps at SS, +5.1 ps at FF (7 buffers)
cells changed                          88 (20 moved), 226 nets routed again
=====================================  =========================================

Run dual-2 then routed the changed nets again, as one detailed route over the whole die.
Pin access and the first two iterations ran (341 and then 106 violations left, about 50
minutes, up to 39.4 GB). In the third iteration the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_stream\[0\].u_dot_stream.u_beat_sum.lane_2\[360\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 381 DRT-1231

The stage took 76 minutes to that point and wrote no database. This is the same failure
that the 800 MHz ECO met (a pin of a cell beside a changed one loses its access point),
and the stage already reroutes the nets of cells next to a changed cell in its row. The
flop's scan enable net was not among them. A replay of the stage's repairs without the
route (a scratch session with detailed_route left out) shows that nothing moved near the
flop: the 76 cells within 2 um of it across and one row above and below, fillers and decap
included, have the same masters and places before and after the repairs. So the pin lost
its access to wiring, not to a new cell, and widening the reach of the neighbour rule would
not have caught it. The stage now reads the pins that the router names (the router's
messages are captured with utl::teeStringBegin), destroys the wires of their cells' nets
and routes again, at most three times in all. The capture and the pin pattern were tried
on a logged message of the same form; the retry itself has not run, since the next ECO
run would end after this session.

What was not run
----------------

With no ECO database there is no final database, GDS or views of the derivative yet, so
sign-off in full, the own scripts and their bad cases, the views check and the pin order
check have not run on it. Sign-off's design, bench, size, coverage and mutant checks ran on
its sources and synthesis, and its early run on the scan-stitched database:

===========================  =================================================
check                        result
===========================  =================================================
design, bench                pass, 14 of 14 each; 257.4 cycles a query, through
                             the shell as sse_engine_tb.dut.u_dual
size                         pass, 98,794 cells at synthesis
coverage                     pass, 816 of 816 counted points
mutants                      pass, 28 of 30 and 20 of 20
early (scan-stitched)        pass: placement, constrained, exceptions, sdc
===========================  =================================================

The two surviving mutants are listed in the README.

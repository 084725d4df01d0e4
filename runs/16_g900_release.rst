900 MHz grade: sign-off with fabric_clk at 2.22 ns, and release 1.2 (runs fabric-1, release-1.2, clean-5)
=========================================================================================================

After run slew-1 (``runs/15_g900_slew.rst``) three items stayed open, all for one cause: the
locked testbench runs fabric_clk at 2.0037 core periods, 2.226 ns at the grade's 1.111 ns,
while the grade's func mode timed fabric_clk at 2.5 ns. Sign-off's bench check wants some
run to apply each period of the design description within 1%, and its power check runs the
workload with no clock faster than the mode's SDC, so neither could pass, and the IR drop
had no power to work from.

What changed
------------

- ``g900/constraints/func_signoff.sdc``, written by ``scripts/grade_files.py``: the grade's
  func.sdc with fabric_clk at 2220 ps, every other line unchanged. The grade's sign-off
  configuration times the func mode from it, and ``g900/design.json`` states fabric_clk at
  2.22 ns. The limits' fabric period, 2.5 ns, is the longest allowed, so 2.22 ns lies within
  them. The bench's 2.2261 ns is 0.3% slower than 2.22 ns: within 1% for the bench check,
  and no faster than the SDC for the power check.
- The flow, the own scripts and the hand-off SDC keep ``g900/constraints/func.sdc`` at
  2500 ps, so no build stage of the grade changed (its stamps kept their hashes).
- ``scripts/grade_clocks.py`` takes both periods from the grade's limits (1.111 and 2.5 ns)
  and no longer from the design description. ``make grade-clocks`` and
  ``make grade-clocks-bad`` run as before.
- ``tb/pending`` lost the grade's three rows and now holds none.

What 2.22 ns costs
------------------

An own timing run (OpenROAD, the slew-1 database and its SPEF, ``scripts/own_corner.tcl``
at SS and FF, the grade's func.sdc with only the fabric period changed) gave the worst
fabric_clk path, ahb_haddr[10] into the AHB read data register
``u_ahb_regs.ahb_hrdata[23]``, +153.6 ps at SS and +631.1 ps at FF at 2220 ps. At 2500 ps
it has 280 ps more. The core paths do not change: the worst stays grad_tready into the
gradient skid register at +1.8 ps SS. The AHB ports keep their 1.1 ns external delays, so
their inside budget is 280 ps shorter than at 2.5 ns, and the crossings keep their 1.111 ns
bounds. The TT corner was not run in this own check; sign-off's slack check covers all
three corners.

Run fabric-1
------------

``signoff run signoff/sse_engine_900.toml -j 3`` on the slew-1 database with the new
configuration and an empty pending list: ``SIGNOFF FAIL sse_engine_900: 28 passed; failed:
record``. Bench 14 of 14, power 4 of 4 and ir 2 of 2 passed. The record check failed on one
item: ``power_mw`` was not in ``runs/signoff.csv``, since no earlier run of the grade had a
power figure. ``signoff run ... --only power --record`` then wrote that one row
(59.0627 mW).

Run release-1.2
---------------

``signoff run signoff/sse_engine_900.toml -j 4 --release`` at commit d21a723, on the same
database (the build of run clean-4 with the slew ECO of run slew-1), took 57 minutes while
run clean-5 routed beside it:

``SIGNOFF PASS sse_engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``

- Setup func +1.8 ps SS, +125.1 TT, +186.3 FF; shift +144.6, +451.1, +622.1; TNS 0.
- Hold +20.7 ps SS, +15.9 TT, +6.7 FF in both modes.
- Clock: mean insertion 255.9 ps SS, 196.1 TT, 163.6 FF (core_clk); fabric_clk 99.0 ps SS;
  skew 62.1 ps, port skew 31.7 ps, clock slew 28.2 ps.
- Power at TT on the workload (30.6 us): 59.06 mW; internal 27.61, switching 11.18, leakage
  1.47; SRAMs 24.65, clock 11.85, sequential 11.59, combinational 10.97.
- IR drop: VDD 1.67% (11.7 mV), VSS 1.34%, against 3%, static, fed at the 60 bump points of
  each rail in ``signoff/power_sources.toml``.
- 79,603 placed cells (68,148 logic), 12,658 registers, cell area 11,274.3 um2, 58.76%;
  506,077 um of wire, 768,720 vias; 0 router and DRC violations; LVS passes.
- Function: 514.4 cycles a query (goals 600 and 520), 100% of lines and branches, mutants
  96.7%, gate simulation 20 of 20, equivalence 6 of 6.
- Record: 17 of 17 figures within 2% of ``runs/signoff.csv``.

Run clean-5
-----------

``make signoff-900`` from a clean clone at commit e720c88 into an empty build folder, on 8
threads. During the grade's ECO stage, before the grade's checks and sign-off began, the
clone was moved to commit d21a723. Between the two commits no input of a build stage
changes (the changed files are the sign-off configuration, the design description, the new
sign-off SDC, ``tb/pending``, ``runs/signoff.csv``, ``scripts/grade_clocks.py``,
``scripts/grade_files.py`` and documents), so the build is that of a clean checkout at
d21a723, and its checks and sign-off ran at d21a723. Stage times (s): synthesis 113, floorplan to
detailed placement 244, clock tree 290, global routing 419, detailed routing 4,722, ECO stage
4,017 (3,644 in clean-4; a sign-off ran beside it), finish 86. Its final netlist and DEF are
byte-equal to run clean-4's, so the slew ECO starts from the same database as in run slew-1.
The slew ECO took 3,394 s, and the slew variant's netlist and DEF are byte-equal to run
slew-1's. The own scripts, their broken inputs, both views checks, the pin check and
``make grade-clocks-bad`` passed (status 0), and the grade's sign-off (``-j 7``) gave
``SIGNOFF PASS sse_engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. The whole ``make signoff-900`` took 17,483 s (291 minutes), of which the flow's
stages took 13,352 s; the rest is views, checks, the clock stand-in's bench build and the
sign-off run. That is over the four hours aimed at: the grade's ECO stage and the slew ECO
each reroute the whole die (about 60 minutes each).

Own scripts on the g900_slew database (run clean-5): insertion 224.4 to 286.5 ps at SS (mean
255.9), 144.9 to 195.2 ps at FF (mean 163.6); port registers -31.5 to +30.7 ps of the mean at
SS and -18.5 to +31.7 ps at FF; neighbour setup worst +20.6 ps (grad_tready, SS), hold worst
+29.6 ps (grad_tdata[46] output, FF); merge loop setup +156.4 ps SS and +603.8 ps FF, hold
+69.4 and +28.9 ps; SLVT 13.0% of cells and 10.4% of area; 1,997 hold buffers; port drive
126 of 126; scan shift and four-state reset pass.

900 MHz grade: slew ECO and clock stand-in (run slew-1)
=======================================================

Run clean-4 (``runs/14_g900.rst``) left 12 scan-enable pins of ``u_sampler`` at 330.9 ps
against the 320 ps limit at FF. The ECO stage's ``repair_design`` judges slew on estimated
wires (EST-0027, wire load models) and found nothing to change there. On the extracted
parasitics the net was ``net1848``: one BUFx24 driving 83 SE pins over about 14 by 10 um,
with 24 ps of slew at the driver and up to 331 ps at the far pins, so the wire's resistance
on M2 and M3 set it. A low-Vt copy of the driver gave 328 ps, so the net had to be split.

What changed
------------

- ``flow/eco_slew.tcl``: on the grade's final database and its extracted parasitics, each
  net with a pin over the limit at SS or FF is split along the wider spread of its loads;
  the half away from the driver goes to a copy of the driving buffer fed from the same
  input and placed among them. The changed nets, moved cells and their row neighbours are
  routed again. It runs in a flow variant of its own (``g900_slew``), after the grade's
  finish stage, so no earlier stage of the grade and no input of 1.0 or 1.1 changed.
- The grade's own scripts, views checks, pin check and sign-off configuration now judge
  ``g900_slew``.
- ``scripts/grade_clocks.py`` (``make grade-clocks``, ``make grade-clocks-bad``): the
  locked bench held in a top (``g900/bench/grade_clocks_tb.sv``) that sets fabric_clk to
  2.5 ns while core_clk runs at 1.111 ns.

Run slew-1
----------

``make signoff-900 RECORD=--record`` on the clean-4 build, incremental: only the slew ECO,
its finish, GDS and views, the own scripts and sign-off ran (on 8 threads; the slew ECO stage took 70
minutes, most of it in detailed routing, which took the whole die again).

- ECO: 12 pins over before; ``net1848``: 83 loads, 42 moved to ``slew_split_1``
  (BUFx24_ASAP7_75t_R) at 82.8, 144.4 um, fed from ``net1851``; 8 cells moved, 29 nets
  routed again; router 0 violations at the end.
- Sign-off: ``SIGNOFF FAIL sse_engine_900: 24 passed; failed: electrical; open: bench,
  power, ir``. The electrical check failed only because its two pending rows now matched
  nothing ("nothing fails under the pending row ... remove the row"): no slew or
  capacitance item failed. The rows are removed from ``tb/pending``, and
  ``signoff run signoff/sse_engine_900.toml --only electrical`` with the new list then gave
  ``PASS electrical 13 of 13 items passed``. The whole run was not repeated with the new
  list.
- Setup func +1.8 ps SS, +125.1 TT, +186.3 FF; shift +144.6, +451.1, +622.1; TNS 0.
  Hold +20.7 ps SS, +15.9 TT, +6.7 FF.
- 79,603 cells, 58.76%, cell area 11,274.3 um2; 506,077 um of wire, 768,720 vias; 0 router
  and DRC violations. Clock skew 62.1 ps, port skew 31.7 ps, insertion at SS 255.9 ps
  (mean).
- Own scripts (``make g900-own``, ``g900-own-bad``, both views checks, ``g900-lef-check``):
  all pass, status 0.

Clock stand-in
--------------

``make grade-clocks-bad`` in the main build: all ten runs of the locked bench pass with
core_clk measured at 1.112 ns and fabric_clk at 2.500 ns (the bench's clock steps are in
whole picoseconds). With ``--fabric-ns 2.2261``, the bench's own ratio, every run misses on
the fabric period alone and the check fails, as it must. Sign-off's bench item
``clock/fabric_clk`` and the power and IR items stay open in ``tb/pending``: sign-off takes
its runs from the locked bench, whose fabric clock follows the core clock.

1.0 and 1.1
-----------

Their sign-off configurations changed with the grade (design and modes moved out of the
common settings), and the Makefile's ECO rules are now shared with the grade; their build
inputs did not change (stamps kept their hashes). ``make signoff`` in the 800 MHz build was
rerun in this session: own scripts, bad cases and both views checks status 0,
``SIGNOFF PASS sse_engine: 29 passed`` and ``SIGNOFF PASS sse_engine_eco1: 30 passed``.
The Makefile change for the grade's slew variant came after that run; it leaves the base
stamps and the ECO 1 recipe's inputs as they were.

Closure
=======

The first full pass (runs route-2 and signoff-1) left four classes open: the static IR
drop, unbuffered ports and slew, the port registers' clocking against the neighbours, and
7,899 hold buffers. This record gives each cause, the fix, the trial runs that judged it at
global route, and the clean rebuild that carried all of them to GDS and sign-off. The RTL
is that of the freeze (commit bfc9378) throughout.

Causes
------

Static IR drop. The M9 pairs of route-2 repeated every 21.6 um, which does not divide the
50 um bump pitch, so the three VDD bumps of the column at x = 125 um had no VDD strap under
them and VDD dropped 4.07% (28.5 mV) at the logit buffer. The grid now takes its M8 and M9
straps from the bump array (flow/bumps.tcl): pairs of 1.6 um straps at a 10 um pitch, phased
from the core origin so that two pairs of each rail lie under every 16 um pad, and the stage
fails on a bump without a strap of its own rail. In the scratch power-grid run all 20 bumps
had two straps of their rail, and signoff/power_sources.toml now holds 120 source points
(51 before, on 17 bumps).

Port buffers. The flow buffered no port, so 58 ports met logic directly (signoff-1). Every
switching port now gets a BUFx4 beside its pin before global placement (flow/port_buffers.tcl,
869 buffers), so it is placed and timed through every later stage. flow/place_checks.tcl
fails on a port whose net meets logic.

Slew. The nine pins over 320 ps at SS sit on seven nets of about 100 um, mostly M5, driven
by x1 cells (NOR2x1 and one SDFHx1 output). The global-route estimate put them at 260 to
297 ps, under the limit, and repair ran without a margin. Extraction found 6% to 34% more
wire capacitance, 70% to 80% of it coupling, and the slew rose to as much as 1.38 times the
estimate (408.5 ps from 296 ps). Repair at global route now aims 30% under the limit
(repair_design -slew_margin 30).

Port clocking against the neighbours (review case R2-3). The neighbours clock their port
registers at 350 ps at SS, while our port budgets count from our own mean arrival (258.9 ps
in signoff-1). The functional SDC now adds the difference where it tightens a budget, which
is input setup and output hold (91.1 ps at SS and 58.0 ps at FF on route-2). The neighbours'
latency at TT and FF is 350 ps scaled by our own tree's ratios of signoff-1 (268 ps and
224 ps). A later tree was rejected: with every register at 350 ps or less and the port
registers within 62 ps of the mean it would have to span about 290 to 350 ps, against the
62 ps span at a mean near 260 ps that the SLVT tree gives.

Hold buffers. scripts/hold_buffers.tcl sorts the hold buffers of a database by the class of
the pins that they delay:

.. code-block:: text

   route-2, 6_final.odb
   class               buffers   share  endpoints  area um2 buffers/end  deepest
   SRAM inputs             155    2.0%        108     11.30        1.44        2
   scan shift (SI)        3760   47.6%       3169    274.10        1.19        5
   port paths             3819   48.3%        737    278.41        5.18        8
   clock crossings           0    0.0%          0      0.00        0.00        0
   reset release             1    0.0%          1      0.07        1.00        1
   other D pins            164    2.1%        229     11.96        0.72        3
   total                  7899  100.0%       4244    575.84        1.86        8

Two classes make up 96%. On the scan paths, 7,735 of the 12,612 QN-to-SI pairs crossed from
one clock leaf to another, because the chains were stitched by location before the tree
existed. The skew across those pairs is small (+1.2 ps on average at FF), but they get only
9.7 ps of reconvergence credit against 21.7 ps on one leaf, so the 5% derates leave about
13 ps more in the check at FF, and one buffer was added at 3,169 of them. The chains are
now reordered after the tree, leaf by leaf in the order in which the leaves first appear
along the chain, keeping the first and last flops (flow/scan_order.tcl). On the port paths
the input budget's -min 0 counts from the early arrival of the reference register, and at
FF each query input needed about 57 ps of delay (the reference's early-to-late spread of
21.6 ps, 9.9 ps of capture lateness, 10 ps of uncertainty, 5.6 ps of library hold and the
10 ps repair margin). BUFx2 gives about 13.5 ps at FF, hence 5.2 buffers an input. That delay
is set by the budgets, so hold repair now uses the platform's HB delay cells, which the
platform's dont-use list had kept out along with every *xp* cell. The SRAM inputs (155, all
on the logit buffer) were left as they are.

Trial runs
----------

cts-hb. The placement of the trial below, then the clock tree with HB delay cells allowed
in hold repair and the chains in their stitched order: 4,255 hold buffers at the tree
stage (all HB4xp67), against 7,704 in cts-5.

dev-1. ``make global_route`` from floorplan in a development build with every fix above.
Figures from flow/stage_report.tcl (both corners, placement or global-route parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - grt-2
     - dev-1 cts
     - dev-1 grt
   * - core_clk at SS: mean, range (ps)
     - 290.3, 267.3 to 334.2
     - 292.0, 266.6 to 325.7
     - 294.2, 264.3 to 323.3
   * - port registers at SS: off the mean (ps)
     - -16.4 to +36.7
     - -21.8 to +33.7
     - -23.6 to +29.1
   * - setup WNS at SS / FF (ps)
     - +12.8 / +357.5
     - +17.8 / +295.2
     - +12.9 / +285.4
   * - hold WNS at SS / FF (ps)
     - +23.8 / +9.5
     - +25.1 / +9.2
     - +27.3 / +10.0
   * - merge loop setup at SS / FF (ps)
     - +160.1 / +632.3
     - +186.1 / +644.1
     - +158.9 / +628.1
   * - hold buffers
     - 7,899
     - 1,730
     - 1,754
   * - cells without taps, utilization
     - 85,666, 60.0%
     - 80,028, 59.1%
     - 80,329, 59.2%

The scan order cut the leaf crossings from 7,940 to 1,492. At global route the hold
buffers were:

.. code-block:: text

   dev-1, 5_1_grt.odb
   class               buffers   share  endpoints  area um2 buffers/end  deepest
   SRAM inputs              56    3.2%         56      5.72        1.00        1
   scan shift (SI)         541   30.8%        540     55.21        1.00        2
   port paths              777   44.3%        778     79.30        1.00        1
   clock crossings           0    0.0%          0      0.00        0.00        0
   reset release             0    0.0%          0      0.00        0.00        0
   other D pins            379   21.6%        424     38.68        0.89        1
   total                  1754  100.0%       1799    179.01        0.97        2

Global route had no overflow (M2 33.8%, M3 43.1%, M4 to M7 at most 17.8%), and repair with
the slew margin found 188 slew violations, resized 38 cells and added 271 buffers.

eco-2. flow/eco.tcl on the route-2 database with the new SDC, stopped by hand in detailed
routing once its edits were seen: 170 ports met logic (our rule counts inverters as logic),
9 slew pins, hold -56.7 ps (the gradient outputs under the neighbour offset). It added 170
port buffers and 422 hold buffers, moved 348 cells, and routed 2,011 nets again, 700 of them
on cells beside a changed one.

ir-hyb. Sign-off's IR check needs routed nets (on the dev-1 global-route database it stopped
with "extraction found no routed net"), so the new grid was judged on the route-2 database
with its power grid taken up and built again by flow/pdn.tcl (pdngen -ripup first), and
``signoff run --only ir`` on that copy with the new sources:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1099 s
   drop/VDD: 1.3849 % (at most 3), 9.69 mV at clkload1 (40.392, 54.81)
   drop/VSS: 1.0526 % (at most 3), 7.37 mV at clkbuf_4_3__f_g_stream[0].u_dot_stream.stream_clock (92.664, 84.78)

The worst VDD drop moved from the logit buffer (4.07%) to the clock tree in the centre band,
and both rails keep more than half of the 3% limit.

Clean rebuild, run clean-1
--------------------------

``make signoff RECORD=--record`` from a clean checkout of commit d15552c with build/ empty.
Every stage up to global route repeated dev-1 exactly (same figures, same 1,754 hold
buffers). Detailed routing took 5,929 s on 8 threads (peak 29.7 GB) and ended with no
violation after seven iterations: 486,141 um of wire and 776,857 vias (route-2: 500,748 um
and 814,450).

The ECO stage then found, in the flow's two-corner session:

.. code-block:: text

   before the ECO: 697 ports meet logic, 0 slew pins, hold -17.3 ps, setup 50.1 ps
   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   nets of neighbouring cells routed again: 931
   cells moved: 1513, nets routed again: 4238

Both findings were wrong. Hold repair at the tree stage had put an HB delay cell between
697 ports and their BUFx4, and the port rule took only BUF cells for buffers. The hold miss
came from the two-corner session, which applies the SS neighbour offset at FF and leaves
scan_en open. Timed one corner a session with the functional SDC and the stage's own
extraction, as sign-off times it, the routed database met hold (+16.7 ps at SS, +3.1 ps at
FF) and setup (+50.1 ps at SS) and had no slew violation. Its incremental global route had
run 30 minutes on one thread when it was stopped. The ECO now judges hold that way and
counts HB cells at ports as buffers (commit 1a4ac58). Resumed at the ECO stage, which
changed no earlier stage, it found nothing to repair:

.. code-block:: text

   before the ECO: 0 ports meet logic, 0 slew pins, hold 3.1 ps, setup 50.1 ps
   nothing to repair

Two Makefile races showed with ``make -j 3``: the views and the stream-out depended on the
finish stage's stamp, not its database, and started before it was written (ORD-0007, and
KLayout unable to open 6_final.def). Both now depend on 6_final.odb.

Resumed at the ECO stage, the rebuild went on to the final database, the GDS, the views,
the own scripts and the whole sign-off run (``signoff run signoff/sse_engine.toml -j 8
--record``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 430 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   PASS  slack        45 of 45 items passed, 433 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  clocks       16 of 16 items passed, 1882 s
   SIGNOFF FAIL sse_engine (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-2)
     - clean-1
   * - setup WNS func at SS / TT / FF (ps)
     - +26.0 / +305.7 / +369.9
     - +50.1 / +222.2 / +300.2
   * - hold WNS at SS / TT / FF (ps), both modes
     - +23.4 / +12.3 / +4.4
     - +16.7 / +12.6 / +3.1
   * - setup WNS shift at SS / FF (ps)
     - +667.9 / +887.4
     - +559.7 / +872.9
   * - IR drop VDD / VSS
     - 4.07% / 2.09%
     - 1.32% (9.2 mV) / 1.25% (8.7 mV)
   * - slew pins over 320 ps; ports without a buffer
     - 9; 58
     - 0; 1 (scan_out[7])
   * - hold buffers
     - 7,899
     - 1,754
   * - insertion at SS: min, mean, max (ps)
     - 233.9, 258.9, 295.5
     - 235.7, 262.1, 289.7
   * - port registers' mean at SS / FF (ps)
     - 262.8 / not recorded
     - 266.0 / 173.5
   * - neighbour clock: worst hold at SS / FF (ps)
     - -31.6 / -34.8 (gradient outputs)
     - +18.8 / +3.6 (query_tready)
   * - merge loop setup SS / FF, hold SS / FF (ps)
     - +192.5 / +645.2, +98.1 / +42.0
     - +185.7 / +640.9, +93.9 / +40.0
   * - power (mW)
     - 54.8
     - 54.6
   * - cells, cell area, utilization
     - 85,666, 11,782.7 um2, 59.96%
     - 80,329, 11,449.1 um2, 59.17%
   * - SLVT share of cells
     - 11.6%
     - 12.5%
   * - clock skew, port skew, clock slew
     - 61.7 ps, 36.7 ps, 24.8 ps
     - 53.9 ps, 27.6 ps, 37.8 ps

All own scripts passed on the final database (``make own``). ``make own-bad`` caught five of
its seven cases; the clock case, whose port-register clocks are slowed by up to 75 ps,
broke only the insertion cap at SS and no longer the neighbour-clock hold. ``make
views-check`` failed as on route-2 (18 misses: no OCV derate in the models' setup and hold,
and a late-valued early clock-to-output).

scan_out[7] is driven by the fabric chain's last flop, u_ahb_regs.write_word[9], whose QN
also feeds two gates. The flow buffers every switching port except the scan ports, which
meet a flop, so this one met logic too. The fix is a buffer on the scan outputs once the
chains are ordered, and the item stands in signoff/pending until then.

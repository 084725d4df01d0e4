900 MHz grade and release 1.2
=============================

The grade is release 1.1's block closed at 1111 ps at SS: the frozen RTL, the ten SRAMs,
the die and core outline, every signal pin and the M8 and M9 straps that carry the supply
pins. It builds in a tree of its own (``build/g900/root``), where the files of ``g900/``
take the place of the 800 MHz ones, so the flow's scripts run unchanged and ``make``
still rebuilds 1.0 and 1.1 from unchanged inputs. Every figure below is at SS unless the
row says otherwise.

Where 1.1 binds
---------------

``scripts/worst_paths.tcl`` times the routed 1.1 database (run clean-3) and gives each
path its slack less 139 ps, the projected slack at 1111 ps (DR-18). 471 of 26,769 core_clk
endpoints project below zero. The full tables and path reports are in
``runs/g900_paths_1_1.txt``.

=================================  ===========  =========  =========  ==============================================
class                              endpoints    slack      projected  worst path
                                   below zero   (ps)       (ps)
=================================  ===========  =========  =========  ==============================================
g_stream[0] to g_stream[0]         120          +47.8      -91.2      dot product FP32 adder, add and leading zeros
u_grad_pass to u_logit_buffer      31           +49.0      -90.0      read_entry to the pending flags
u_core_control                     4            +70.5      -68.5      masked_count
u_logit_buffer to u_logit_buffer   130          +80.8      -58.2      queue_head to the pending flags
grad_tready, writer's clock        140          +90.8      -48.2      load enable of the skid and output registers
u_grad_pass to u_grad_pass         45           +93.1      -45.9      fixed_to_fp32 product
u_grad_pass to u_reorder           1            +130.8     -8.2       read_pointer
merge loop                         0            +183.4     +44.4      state_sum
SRAM read                          0            +685.5     +546.5     bank 2 to the bank mux
register to output port            0            +311.3     +172.3     grad_tdata[6]
=================================  ===========  =========  =========  ==============================================

The worst path of 1.1 is the second stage of the dot product's last FP32 adder. Its
28-bit add came out of synthesis as a chain of twenty MAJx2 cells, about 500 ps of a
1,000 ps path:

.. code-block:: text

     4   13.7455    0.1775    0.1335    0.4068 ^ ...u_add_2.minor_kept_1[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6928    0.0209    0.0385    0.4453 ^ _085969_/Y (AND3x1_ASAP7_75t_SL)
     7   14.8927    0.0833    0.0491    0.4944 ^ _085970_/Y (BUFx2_ASAP7_75t_SL)
     2    1.9441    0.0199    0.0317    0.5261 ^ _085971_/Y (MAJx2_ASAP7_75t_SL)
     1    1.2912    0.0147    0.0235    0.5496 ^ _085972_/Y (MAJx2_ASAP7_75t_SL)
    ...
     7    6.2342    0.0401    0.0356    1.0057 ^ _086002_/Y (MAJx2_ASAP7_75t_SL)

The pending-flag paths of the logit buffer are a 256-to-1 selection followed by a
256-way decode, and grad_tready's path is its port buffer, three gates and a tree of
BUFx2 that took 167 ps to reach 250 enables. Sign-off times grad_tready from its SDC
budget, which counts from a reference register 19 ps later than the mean, and gives
+71.8 ps there, so -67.2 ps projected.

Trial 1: mapping for delay
--------------------------

The flow's synthesis runs ABC's speed script, which maps for area within a delay bound
and ignores the clock period. ORFS's ``ABC_AREA = 1`` selects the script that maps for
delay (``map -B 0.9``, then buffering and sizing). We synthesized the frozen RTL both ways
at 1111 ps. The delay mapping came out slightly smaller:

====================  ==============  ==============
synthesis             cells           area (um2)
====================  ==============  ==============
speed script (1.1)    74,068          22,538.3
delay mapping         72,961          22,329.6
====================  ==============  ==============

Trial 1 took the grade's constraints and the delay mapping, and the 800 MHz flow for
everything else. Its slack by class, from ``scripts/worst_paths.tcl`` on the placed
database (ideal clocks, placement estimate) and the global-route database (estimated
wires, propagated clocks):

=================================  ===================  ===================
class                              placement (ps)       global route (ps)
=================================  ===================  ===================
register to register               -8.6 (6 endpoints)   +5.3
g_stream[0] to g_stream[0]         -8.6                 +5.3
u_logit_buffer to u_logit_buffer   +5.6                 +5.6
u_grad_pass to u_grad_pass         +18.2                +5.3
grad_tready, writer's clock        +14.6                +27.9
merge loop                         +190.7               +148.2
SRAM read                          +602.2               +638.2
=================================  ===================  ===================

The repair after stitching took the placed design from -615.7 ps to +0.4 ps (1.0 at
1250 ps: -116.0 to +4.7 ps) and the area from 24,173 to 24,175 um2 (1.0: 24,386). At
global route the flow's report had setup +5.3 ps at SS with TNS 0 and hold +16.3 ps at
SS and +10.1 ps at FF, after repair from -103.7 ps. No layer overflowed: M2 took 32.5% of
its tracks, M3 43.1% and M4 to M7 at most 18.5%. Utilization was 58.7% with 79,549 cells
and 12.8% SLVT. The placement picture kept 1.0's arrangement of units around the macro
bands. Since every class met at global route with the 5 ps margin that the flow keeps, and
1.0 gained 39 ps from global route to sign-off, trial 1's settings went on to a full
build. The class tables are in ``runs/g900_paths_trial1_*.txt``.

Pins
----

The first full build (run g900-1) was stopped in detailed routing. The flow's
``place_pins`` chooses pin positions from each run's placement, and the abstract of
g900-1's global-route database differed from 1.1's pin table in 879 pins. The grade now
places every signal pin at the layer and rectangle of 1.1's abstract
(``g900/flow/pins.tcl``, from ``runs/lef_pins_1_1.txt``), and the floorplan and global
placement stages take the table as an input. At the power grid stage of the next build
(run g900-2, stopped after placement to start the clean build below) the abstract equals
the table:

.. code-block:: text

   signal pin shapes per side: N 113, S 0, E 83, W 701
   PASS lef pins: 899 pins, 979 shapes equal to lef_pins_1_1.txt

``scripts/lef_pins.py`` was seen to fail on copies of 1.1's abstract with a signal pin
moved by one track, a VDD strap on M9 moved by 0.144 um, a pin removed, and a truncated
and a garbled file.

Clean build (run clean-4)
-------------------------

``make signoff-900 RECORD=--record`` ran on a clean checkout of commit a7d0b24 with an
empty build folder, on 8 threads, and took 217 minutes: synthesis 2, the stages to
detailed placement 4, the tree 5, global route 8, detailed route 77, the ECO stage 61,
finish, GDS and views about 10, the own scripts and checks about 20, and sign-off 35.

The ECO stage found 12 slew pins and a hold of -1.9 ps at one corner. It added 83 hold
buffers, moved 189 cells and routed 589 nets again, and its detailed route swept the
whole die (55 minutes). The 12 slew pins were not mended (see below).

Sign-off of ``signoff/sse_engine_900.toml`` gave SIGNOFF FAIL with 24 checks passed and
bench, power, ir and electrical failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 333 s
           fail slew/func/FF: 12 pins over; worst u_sampler.fifo_slot[7][5]$_DFFE_PP_/SE 0.3309 ns (at most 0.32)
   FAIL  bench        13 of 14 items passed, 1028 s
           fail clock/fabric_clk: period_ns is 2.5; the runs applied 2.23 ns
   FAIL  power        3 of 4 items passed, 1188 s
           fail period/fabric_clk: the workload test=workload runs fabric_clk at 2.23 ns, and the mode func signs it off at 2.5 ns
   ERROR ir           0 of 1 items passed, 1188 s
   SIGNOFF FAIL sse_engine_900 (not signed off): 24 passed; failed: bench, power, ir, electrical

- The slew misses are the scan-enable pins of one sampler FIFO row, 3% over the limit at
  FF. The flow's last repair_design ran on estimated wires, and the ECO stage's on the
  extracted ones left them. They need one more ECO round on the routed database.
- The locked testbench derives fabric_clk from the core period (2.0037 times it), so at
  1.111 ns it runs fabric_clk at 2.23 ns, and no run can apply the grade's 2.5 ns with
  core_clk at 1.111 ns. The testbench is locked for this grade. Power, and IR drop with
  it, need a workload run with both clocks at the func mode's periods, so they stay
  unjudged for the same cause.

All five items stand in ``tb/pending``. With the list in place, ``signoff run
signoff/sse_engine_900.toml --only bench,power,ir,electrical`` on the same build gave each
of the four checks OPEN, every failing item under a row (SIGNOFF PARTIAL, since the run
was partial). The whole run was not repeated.

Figures of the grade (run clean-4)
----------------------------------

=================================  ======================================================
item                               figure
=================================  ======================================================
setup, func                        +2.8 ps SS, +124.8 ps TT, +186.5 ps FF, TNS 0
setup, shift                       +144.6 ps SS, +451.1 ps TT, +622.1 ps FF
hold, both modes                   +20.8 ps SS, +16.0 ps TT, +6.8 ps FF
merge loop (``make own``)          setup +156.4 ps SS, +603.8 ps FF; hold +69.4, +28.9 ps
insertion delay                    224.8 to 286.6 ps at SS (mean 256.1), 145.0 to 195.2 at FF
port registers from the mean       -31.3 to +30.5 ps at SS, -18.3 to +31.4 ps at FF (55.6)
neighbour clocks                   worst setup +21.2 ps (grad_tready, SS), worst output
                                   hold +30.0 ps at FF and +101.6 at SS (grad_tdata[46])
clock skew, port skew              61.8 ps, 31.4 ps; clock slew 28.2 ps
SLVT share                         13.0% of cells, 10.4% of area
cells, utilization                 79,602 placed cells, 58.76% (11,273.9 um2 of cells)
wire                               506,053 um, 768,634 vias, 0 router violations, DRC pass
hold buffers                       1,997: ports 858, scan 569, other 511, SRAM 59
pins and outline                   equal to 1.1's (``make lef-check``: 899 pins, 979 shapes)
views                              views check PASS; raw models fail with 50 misses
bench                              514.4 cycles a query, bit-exact on RTL and netlists,
                                   mutants 29 of 30, coverage 100%
=================================  ======================================================

At SS the worst func path is grad_tready's load enable against the SDC's budget, which
counts from a reference register later than the mean, at +2.8 ps. Timed against the
neighbour clock at 350 ps it has +21.2 ps, and the worst register path (dot product,
``u_beat_round.result[24]`` to ``u_add_1.minor_sticky_1``) had +21.4 ps before the ECO
stage (``scripts/worst_paths.tcl`` on the routed database).

Own scripts and checks
----------------------

In the clean run every own script passed except the floorplan check, which read the
routing layers from the grade's ``config.mk`` and missed that it includes the 800 MHz
one. One bad case, the clock case at SS, was not caught on its expected item: moving the
output registers three levels up left their SS hold at +23.7 ps, and the check failed on
insertion and setup only. ``break_netlist.py`` also read the 800 MHz chain table. After
the three fixes (commit c6c0eda), the floorplan check passes on the grade's database, all
seven bad cases are caught on the grade and on 1.1, the port drive check fails on the
grade's broken copy exactly on grad_tvalid, both views checks behave as required, and
the pin check passes.

Release 1.2 is therefore not declared. What remains: an ECO round for the 12 slew pins,
a decision on the fabric clock of the locked testbench, the release run, and sign-off of
1.0 and 1.1 with their restructured configurations (their build inputs are unchanged,
every stamp kept its hash, and their own scripts, bad cases and views checks were run
again and passed on 1.1; the full sign-off rerun of 1.1 was stopped to keep memory for
the grade's detailed route).

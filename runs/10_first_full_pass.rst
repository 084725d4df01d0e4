First full pass
===============

This pass takes the RTL of the freeze (commit bfc9378) from synthesis to GDS with
``make gds`` and runs the whole sign-off with ``make signoff``. Figures up to global route
come from ``flow/stage_report.tcl`` with both corners loaded, placement or router
estimates of the parasitics, and the 5% derates.

Changes since grt-1
-------------------

Three findings of runs cts-4 and grt-1 were acted on before this pass.

* The one failing endpoint of grt-1 was fabric_rst_n into its core synchronizer (-21.6 ps).
  The AHB budget of 1100 ps counts from the mean fabric_clk arrival, so the port itself
  could never meet the 1250 ps crossing bound. fabric_rst_n is now registered on
  fabric_clk before it crosses. All ten bench runs pass on the changed RTL.
* The LVT tree of cts-4 reached 385 ps at SS, past the 350 ps insertion cap. The tree is
  now built from SLVT buffers, without the root delay buffer.
* M2 and M3 carried 27% and 38% of their tracks and M4 to M7 at most 12%. Global route
  now narrows M2 (0.5) and M3 (0.45) and leaves 0.2 on M4 to M7.

Clock tree trials
-----------------

The trials built the tree on the place-3 database in scratch sessions, without timing
repair, and timed it with placement parasitics (arrivals at SS, 12,362 registers, 953 of
them on port paths).

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ps)
     - range (ps)
     - port registers' mean (ps)
   * - LVT, no root buffer
     - 334.6
     - 314.1 to 380.8
     - 348.9
   * - SLVT, no root buffer
     - 290.9
     - 275.1 to 332.8
     - 304.0
   * - SLVT, late branches (over 20 ps) moved up, BUFx2 root buffer
     - 338.4
     - 323.2 to 385.4
     - 342.9
   * - SLVT, late branches (over 12 ps) moved up, BUFx2 root buffer
     - 339.1
     - 323.2 to 382.5
     - 351.9

The port registers are the late end of the tree: the refill registers at the west edge
clock about 40 ps after the mean in every trial. A root delay that lifts their mean into
the plan's 330 to 350 ps window therefore takes the latest registers to about 385 ps, and
moving their branches up did not shorten that tail. The two targets cannot both be met by
a delay at the root, so we kept the requirement's cap (350 ps at SS for every register)
and left the port-register window open. The neighbour-clock check of the own scripts
shows what the lower mean costs at the ports.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-5
     - grt-2
   * - core_clk at SS: mean, range (ps)
     - 289.5, 268.4 to 331.8
     - 290.3, 267.3 to 334.2
   * - core_clk at FF: mean, range (ps)
     - 187.8, 173.0 to 226.5
     - 184.4, 169.9 to 225.3
   * - port registers at SS: mean, off the mean (ps)
     - 295.0, -13.9 to +39.4
     - 293.7, -16.4 to +36.7
   * - SRAM clocks at SS, late (ps)
     - 243 to 293
     - 241 to 288
   * - setup WNS at SS / FF (ps)
     - +37.8 / +362.4
     - +12.8 / +357.5
   * - hold WNS at SS / FF (ps)
     - +21.6 / +7.7
     - +23.8 / +9.5
   * - merge loop setup / hold at SS (ps)
     - +188.3 / +46.1
     - +160.1 / +47.7
   * - merge loop setup / hold at FF (ps)
     - +647.3 / +17.4
     - +632.3 / +17.4
   * - hold buffers
     - 7,704
     - 7,899
   * - cells without taps, utilization
     - 85,466, 59.9%
     - 85,666, 60.0%

Global route had no overflow. The layer usage moved up as intended:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              498648        167488           33.59%             0 /  0 /  0
   M3              697802        313238           44.89%             0 /  0 /  0
   M4              796930        115660           14.51%             0 /  0 /  0
   M5              898041        168948           18.81%             0 /  0 /  0
   M6              796685         74492            9.35%             0 /  0 /  0
   M7              853570         12570            1.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 635291 um

Detailed route and GDS
----------------------

``make detail_route`` (run route-2) put decap of all three Vt flavours and fillers into the
gaps, then routed on 8 threads in 6,177 s: 12 minutes of pin access, 32 minutes for the
first iteration (17,915 violations) and 8 more iterations down to none. Peak memory was
29.8 GB. check_antennas found nothing (the kit has no antenna rules). The first attempt
stopped at once, because decap of one Vt flavour left the LVT implant without a filler
(DPL-0050), and decap alone left odd gaps (DPL-0002).

.. code-block:: text

   Total wire length = 500748 um.
   Total wire length on LAYER M2 = 89052 um.
   Total wire length on LAYER M3 = 185039 um.
   Total wire length on LAYER M4 = 80244 um.
   Total wire length on LAYER M5 = 94958 um.
   Total wire length on LAYER M6 = 41925 um.
   Total wire length on LAYER M7 = 9528 um.
   Total number of vias = 814450.

``make finish`` wrote the final database, DEF, netlist and SPEF (extracted with the
platform's rules), and ``make gds`` streamed the GDS with the fakeram cells left empty.
``make views`` wrote the LEF abstract, the SDC and the SS and FF Liberty models.

Sign-off, run signoff-1
-----------------------

``signoff run signoff/sse_engine.toml -j 8 --record`` on the routed design, both modes
(func, shift) at SS, TT and FF, took 31 minutes. Verdict: SIGNOFF FAIL. Every failing check
but three failed only because the pending list still named it, for example:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 476 s
           fail pending/*: nothing fails under the pending row sse_engine:slack: remove the row

Those rows are gone now. What failed on the design:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1429 s
           fail drop/VDD: 4.065 % (at most 3), 28.5 mV at u_logit_buffer.u_memory.u_macro (120.32, 21.912)
   OPEN  electrical   10 of 13 items passed, 472 s
           fail slew/func/SS: 9 pins over; worst _088039_/B 0.4085 ns (at most 0.32), _087888_/A 0.3544 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst _088039_/B 0.4085 ns (at most 0.32), _087888_/A 0.3544 ns (at most 0.32)
           fail port_buffers: 58 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3] and 53 more
   OPEN  goals        0 of 2 items passed, 0 s
           fail bench_cycles_per_query: 514.4 (at most 300)
           fail bench_peak_cycles_per_query: 514.4 (at most 260)

.. list-table::
   :header-rows: 1

   * - figure (signoff-1)
     - func
     - shift
   * - setup WNS at SS / TT / FF (ps)
     - +26.0 / +305.7 / +369.9
     - +667.9 / +809.1 / +887.4
   * - hold WNS at SS / TT / FF (ps)
     - +23.4 / +12.3 / +4.4
     - +23.4 / +12.3 / +4.4

No setup or hold path fails in either mode at any corner (TNS 0). Other figures: core_clk
mean arrival 258.9 ps at SS and 166.0 ps at FF, clock skew 61.7 ps, port skew 36.7 ps,
clock slew 24.8 ps; power 54.8 mW on the workload run (24.1 mW of it the SRAMs, 10.5 mW
clock, 1.5 mW leakage at the typical corner); 85,666 placed cells, 11,782.7 um2 of cells,
59.96% utilization; DRC clean on the windows that the deck ran (92 of 456), LVS (metal traced to the cells' pins, since the kit has no LVS deck) and
routing clean, equivalence proved, gate simulation of all ten runs on both netlists,
crossings and structure clean, coverage 100% of lines and branches, mutants 29 of 30 and
20 of 20.

IR drop. The VDD drop peaks under the logit buffer, in the south-east. The bump array
(50 um pitch from the die's corner, 16 um pads, VDD and VSS in a checkerboard) puts three
VDD bumps in the column at x = 125 um, and no VDD strap on M9 crosses those pads: the M9
pairs repeat every 21.6 um, which does not divide 50. So 7 of the 10 VDD bumps feed the
grid, and the column over the logit buffer is fed from 50 um away. The next fix is an M9
pitch that puts a strap of each rail under every bump (25 um pairs), which moves the
power grid and so needs the flow from the grid stage on.

Own scripts
-----------

``make own`` on the final database and SPEF, one corner a session:

.. code-block:: text

   clock_insertion ss: exit 1 | FAIL  clock insertion ss: 2 misses
   clock_insertion ff: exit 1 | FAIL  clock insertion ff: 1 misses
   merge_loop ss: exit 0 | PASS  merge loop ss
   merge_loop ff: exit 0 | PASS  merge loop ff
   cell_share ss: exit 0 | PASS  cell share
   check_floorplan: exit 0 | floorplan check: all targets met
   scan_shift: exit 0 | PASS
   reset_x: exit 0 | PASS

.. code-block:: text

   pass  core_clk ss: 12362 registers, arrival min 233.9, mean 258.9, max 295.5 ps (cap 350 ps)
   MISS  core_clk ss: 953 port registers, mean 262.8 ps, 243.7 to 295.5 ps (mean 330 to 350 ps)
   MISS  grad ports hold against the neighbour clock at ss: inputs 163.5 ps (grad_tready to u_grad_out.skid_count[1]$_SDFFE_PP0P_/D), outputs -31.6 ps (u_grad_out.grad_tdata[20]$_SDFFE_PP0P_/QN to grad_tdata[20])
   pass  core_clk ff: 12362 registers, arrival min 152.5, mean 166.0, max 199.8 ps (cap 350 ps)
   MISS  grad ports hold against the neighbour clock at ff: inputs 86.5 ps (grad_tready to u_grad_out.skid_count[1]$_SDFFE_PP0P_/D), outputs -34.8 ps (u_grad_out.grad_tdata[20]$_SDFFE_PP0P_/QN to grad_tdata[20])

The merge loop has +192.5 ps of setup and +98.1 ps of hold at SS, +645.2 and +42.0 ps at
FF, with all 38 loop registers on loop paths and no exception. SLVT is 11.6% of cells by
count (9.5% by area). All eight scan chains shift a random pattern and a four-state step
exactly (lengths 1,766 six times, 1,761 and 263), and no control output is unknown after
reset.

The extracted tree is 30 ps faster than the placement estimate of grt-2, so the port
registers' mean came down to 262.8 ps. Against a neighbour clocked at 350 ps, the gradient
data registers then change their outputs 31.6 ps (SS) and 34.8 ps (FF) before the
neighbour's hold window closes. This is the case of review finding R2-3 and is real. The
next fix delays the clock of the port registers alone, on the leaf nets that drive them,
by about 75 ps at SS, which keeps every register under the 350 ps cap; the paths out of
the input registers have the setup to spare (the worst setup path at SS has 26 ps, and it
is not a port register's).

Each own script was run once on a broken input, on the global-routed database of run
grt-1 and its netlist, where it failed (``make own-bad`` repeats this on the final
database; it was not run on it): a port's clock buffers weakened (neighbour hold misses by 23.1 ps), the worst
merge-loop path's cells made slow (-479.7 ps), a multicycle and a false path put on the
loop, half the RVT cells swapped to SLVT (45.7%), one chain's SI and D swapped (chain 3
fails at ``u_grad_pass.stall_queue[37]``), and query_tready's flop without its asynchronous
reset ("query_tready low at once, before any clock edge ... value x").

ECO, run eco-1
--------------

``flow/eco.tcl`` (``make eco``, which ``make finish`` does not yet wait for) works on the
routed database of route-2 with parasitics extracted in a session of its own (extraction
drops the router's patches). It puts a BUFx4 just inside the core beside each port whose
net meets logic (55 ports; sign-off counted 58, which the next run will show), repairs
slew (13 buffers on 7 nets, the same 9 pins that sign-off reported at 320 ps) and hold
(6 buffers), legalizes, strips the wires of every net on a new, resized or moved cell
(212 cells moved, 493 nets) and routes again. Locking the unchanged cells, as first
written, left the detailed placer unable to place any new cell (DPL-0036), so legalization
may move neighbours and their nets are routed again.

The router's third iteration stopped the run at once:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 104.
   [ERROR DRT-1231] Pin g_stream\[0\].u_dot_stream.u_beat_sum.lane_2\[380\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 124 DRT-1231

The first two iterations had taken about 20 minutes each, after 12 minutes of pin access,
because every iteration still covers the whole die. No database was written, so the
figures above are those of route-2 and signoff-1 without the ECO. The scan input named
belongs to a flop whose neighbours the legalizer moved. Next, the nets of every pin that
the router reports without an access point lose their wires as well and the route is run
again, and the router should be limited to the changed region, or the ECO's changes moved
ahead of detailed routing, where they cost nothing. Next, the router should be limited to the changed region, or the ECO's
changes moved ahead of detailed routing, where the cost is nil.

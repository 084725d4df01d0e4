Release
=======

Run clean-1 (record Closure, section Clean rebuild, run clean-1) passed every sign-off
check but one: scan_out[7] met logic with no buffer. This record gives the fix, the two
own-script changes that came with it, the final rebuild (run clean-2) and the release run
on it. The RTL is that of the freeze (commit bfc9378).

Scan output buffers
-------------------

The chains are stitched after global placement, so the port buffers that go in before it
never reached the scan outputs. Each scan_out met the QN pin of its chain's last flop, and
in chain 7 that flop (u_ahb_regs.write_word[9]) also drives two gates, so the port sat on a
logic net. The flow's port check skipped the scan ports, and for an output it looked only
at the driver, so it passed the net.

The stitch stage now places a BUFx4 beside each scan_out pin, between the chain's last
flop and the port, and the ECO adds one to any scan output that no buffer drives. The port
check covers the scan ports, and counts the other loads of a port that a register drives.
On clean-1's placed database it now fails:

.. code-block:: text

   MISS  1 ports meet logic with no buffer or register: {scan_out[7]}
   place checks (constraints/func.sdc): 1 misses

On the placed database of the new flow it passes with 0 misses, in both constraint sets,
and the floorplan check traces all eight chains to their scan_out pins through the new
buffers.

Bad cases of the own scripts
----------------------------

The clock case of ``make own-bad`` slowed the clock buffers of the input port registers.
On clean-1 that broke only the insertion cap at SS, since the port paths now carry delay
cells and the neighbour offset's margin. The case now also moves each of the 84 registers
that drive query, refill and grad outputs two levels up its clock tree, so that it clocks
early. On clean-1's final database the neighbour-clock hold then fails at both corners:

.. code-block:: text

   MISS  query ports hold against the neighbour clock at ss: inputs 55.4 ps (...), outputs -33.4 ps (u_query_in.query_tready$_DFF_PN0_/QN to query_tready)
   MISS  grad ports hold against the neighbour clock at ff: inputs 78.1 ps (...), outputs -23.4 ps (u_grad_out.grad_tdata[17]$_SDFFE_PP0P_/QN to grad_tdata[17])

``make own-bad`` on the final database of clean-2 caught all seven cases.

Run clean-2
-----------

``make signoff RECORD=--record`` from a clean checkout of commit 4b04499 with build/
empty. The first invocation was started without ``RECORD=--record``. It was stopped at the
start of the ECO stage, once detailed routing had written its database, and started again
with the flag. The stamps then skipped every stage up to detailed routing, so the ECO and
everything after it ran in the second invocation.

Stage times on 8 threads, from the run's times.txt:

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis
     - 253 s
   * - floorplan to detailed placement (global placement 157 s)
     - 322 s
   * - clock tree, global route
     - 299 s, 452 s
   * - detailed route (peak 30.1 GB)
     - 5,627 s
   * - ECO, finish, GDS
     - 402 s, 59 s, 22 s
   * - views, own scripts, bad cases and views check (``make -j 3``)
     - about 24 minutes
   * - sign-off run (``signoff run -j 8 --record``)
     - about 34 minutes

The stages up to global route gave the same figures as a trial build of the same flow
scripts. The scan stitch placed eight scan output buffers, and global route ended with no
overflow (18.4% of the routing resources used), setup +8.8 ps at SS and hold +10.0 ps at
FF. Detailed routing ended with no violation: 486,301 um of wire and 777,680 vias.

The ECO stage found nothing to repair:

.. code-block:: text

   before the ECO: 0 ports meet logic, 0 slew pins, hold 4.4 ps, setup 47.7 ps
   nothing to repair

Sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 632 s
   PASS  slack        45 of 45 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1189 s
   PASS  clocks       16 of 16 items passed, 1724 s
   SIGNOFF PASS sse_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found nothing to compare in this run. It ran and passed in the release run
below.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - clean-2
   * - setup WNS func at SS / TT / FF (ps)
     - +50.1 / +222.2 / +300.2
     - +47.7 / +221.0 / +300.3
   * - hold WNS at SS / TT / FF (ps), both modes
     - +16.7 / +12.6 / +3.1
     - +21.6 / +14.1 / +4.4
   * - setup WNS shift at SS / TT / FF (ps)
     - +559.7 / +759.8 / +872.9
     - +564.5 / +763.0 / +875.7
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.32% (9.2 mV) / 1.25% (8.7 mV)
     - 1.32% (9.27 mV) / 1.25% (8.78 mV)
   * - slew pins over 320 ps; ports without a buffer
     - 0; 1 (scan_out[7])
     - 0 (worst 296.8 ps at FF); 0
   * - hold buffers (ports, scan, other, SRAM)
     - 1,754 (777, 542, 379, 56)
     - 1,841 (778, 552, 462, 49), 187.9 um2
   * - insertion at SS: min, mean, max (ps)
     - 235.7, 262.1, 289.7
     - 232.3, 258.3, 282.7
   * - insertion at FF: min, mean, max (ps)
     - 147.8, 167.3, 193.5
     - 147.5, 165.1, 188.6
   * - port registers at SS / FF: mean, off the register mean (ps)
     - 266.0, -20.7 to +27.6 / 173.5, -11.4 to +26.1
     - 262.3, -17.0 to +24.4 / 170.8, -9.4 to +23.5
   * - neighbour clock: worst setup, worst hold at SS (ps)
     - +88.9 (grad_tready), +18.8 (query_tready)
     - +90.7 (grad_tready), +15.7 (query_tready)
   * - neighbour clock: worst hold at FF (ps)
     - +3.6 (query_tready)
     - +1.5 (query_tready)
   * - merge loop setup SS / FF, hold SS / FF (ps)
     - +185.7 / +640.9, +93.9 / +40.0
     - +183.4 / +640.3, +94.0 / +39.9
   * - power (mW)
     - 54.6
     - 54.6 (SRAMs 24.1, clock 10.5, leakage 1.5)
   * - cells, cell area, utilization
     - 80,329, 11,449.1 um2, 59.17%
     - 80,443, 11,461.1 um2, 59.20%
   * - SLVT share of cells (of area)
     - 12.5%
     - 12.4% (9.9%)
   * - clock skew, port skew, clock slew
     - 53.9 ps, 27.6 ps, 37.8 ps
     - 50.4 ps, 24.4 ps, 34.7 ps
   * - wire, vias
     - 486,141 um, 776,857
     - 486,301 um, 777,680

All own scripts passed on the final database (``make own``: insertion at SS and FF, the
merge loop at SS and FF, the cell share, the floorplan and scan check, the hold buffers,
the scan shift of all eight chains and the four-state reset). ``make views-check`` failed
as before, with the same 18 misses. The models carry no OCV derate in their setup and hold,
and their early clock-to-output is late-valued (up to 18.2 ps at SS without derates). The
margins that the top must add are in the integration notes, section Hand-off views.

The neighbour-clock hold of query_tready at FF came out at +1.5 ps, 2.1 ps below clean-1.
It still passes, but it is the block's smallest margin. Four outputs (query_tready,
refill_tready, grad_tvalid and grad_tlast) have internal gates on the port side of their
BUFx4, because the RTL reads these outputs back. Sign-off's port check passes them, but
the internal loads see the top's load on the port.

Merge loop and insertion delay
------------------------------

The figures below are those of the final database of clean-2. The merge loop is timed by
scripts/merge_loop.tcl with one corner loaded a session, with no timing exception on any of
its 38 registers (28 state_sum, 10 running_exponent):

.. code-block:: text

   pass  setup at ss: worst slack 183.4 ps, u_lse.state_sum[18]$_DFFE_PP_/QN to u_lse.state_sum[24]$_DFFE_PP_/D
   pass  hold at ss: worst slack 94.0 ps, u_lse.state_sum[0]$_DFFE_PP_/QN to u_lse.state_sum[0]$_DFFE_PP_/D
   pass  setup at ff: worst slack 640.3 ps, u_lse.state_sum[18]$_DFFE_PP_/QN to u_lse.state_sum[24]$_DFFE_PP_/D
   pass  hold at ff: worst slack 39.9 ps, u_lse.state_sum[0]$_DFFE_PP_/QN to u_lse.state_sum[0]$_DFFE_PP_/D

The core_clk insertion delay, from scripts/clock_insertion.tcl, is counted from the clock
pin with the SDC's BUFx4 driving it. The port registers by interface were printed by the
script as changed after the run (it now gives one line an interface), run on the same
database and parasitics. A register on the paths of two interfaces counts in both.

.. list-table::
   :header-rows: 1

   * - registers
     - SS: min, mean, max (ps)
     - FF: min, mean, max (ps)
   * - all 12,362 core_clk registers
     - 232.3, 258.3, 282.7
     - 147.5, 165.1, 188.6
   * - 953 port registers
     - 241.3, 262.3, 282.7
     - 155.7, 170.8, 188.6
   * - 563 query port registers
     - 252.8, 264.5, 281.7
     - 161.4, 171.2, 187.8
   * - 145 refill port registers
     - 252.7, 276.9, 282.7
     - 161.3, 184.1, 188.6
   * - 247 gradient port registers
     - 241.3, 248.4, 258.0
     - 155.7, 161.9, 167.4

Every register is under the 350 ps cap at SS, by 67.3 ps at the latest one.

Hand-off views
--------------

``make views`` wrote, from clean-2's final database, the GDS, the abstract LEF, the final
netlist, the SPEF, the SDC of each mode (func and shift, as sign-off reads them) and a
Liberty model at SS, TT and FF, each corner in a session of its own. ``make views-check``
(scripts/check_views.tcl) read the LEF and the netlist back into a fresh OpenROAD session
and compared them with the DEF. The 899 pins agree in name, direction, use, layer and
edge, every DEF pin box lies inside its LEF pin, VDD and VSS are on M8 and M9, and the
obstructions on M1 to M7 cover the core and every routed shape. The netlist and each
model have the same 897 signal ports as the DEF.

The models were then timed against the block's own timing of the same arcs, with and
without sign-off's 5% derates. Without derates every arc but the early clock-to-output
agrees within 0.3 ps. With them, the model is optimistic where the derate matters:

.. list-table::
   :header-rows: 1

   * - arc (model against block, ps)
     - SS
     - TT
     - FF
   * - query_tdata[0] setup
     - -31.6 / -10.8
     - -53.9 / -38.7
     - -63.1 / -50.9
   * - query_tdata[0] hold
     - 80.4 / 100.1
     - 82.1 / 96.7
     - 84.0 / 96.4
   * - grad_tready setup
     - 136.8 / 164.1
     - 72.7 / 92.7
     - 40.0 / 56.2
   * - grad_tdata[0] clock to output, late
     - 482.6 / 482.9
     - 354.6 / 354.8
     - 283.6 / 283.9
   * - grad_tdata[0] clock to output, early
     - 416.7 / 399.5
     - 310.1 / 298.4
     - 250.7 / 241.9
   * - ahb_haddr[0] setup
     - 64.0 / 73.9
     - 33.5 / 40.7
     - 18.3 / 24.1
   * - ahb_hrdata[0] clock to output
     - 231.3 / 231.6
     - 166.5 / 166.8
     - 130.6 / 130.9

These are the 18 misses of the check, the same as on clean-1. The setup and hold gaps are
the missing derate. The early clock-to-output is 18.2 ps late at SS even without derates,
so the top would see hold at our outputs as better than it is. The margins that the top
adds for both are in the integration notes, section Hand-off views. AHB input hold and the
AHB outputs' early clock-to-output were not compared.

Release run
-----------

``signoff run signoff/sse_engine.toml --release -j 8`` on clean-2's build, from the same
checkout, with the record of clean-2 in runs/signoff.csv and its logs in a folder of their
own.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 312 s
   PASS  drc          3 of 3 items passed, 2370 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took about 43 minutes, with a short early sign-off run beside it for part of that
time. Of its 94 figures, only the RTL simulation's wall time (3.46 s against 3.06 s)
differs from clean-2's, so every figure in the README and in this record is also the
release run's.

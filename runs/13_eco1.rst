ECO 1 and release 1.1
=====================

Release 1.0 left three weaknesses that a chip team would send back: four outputs whose
port buffers also drive internal gates, a neighbour-clock hold at FF of +1.5 ps on
query_tready, and timing models that are optimistic against the block's derated timing.
ECO 1 fixes the first two on the routed 1.0 database, and the view writer now completes
the models. The RTL and the scripts that build 1.0 are unchanged, so ``make`` still
rebuilds the 1.0 database, and ``eco/eco1.tcl`` runs on it in a flow variant of its own
(``build/flow/results/asap7/sse_engine/eco1``).

Read-back outputs
-----------------

The RTL reads query_tready, refill_tready, grad_tvalid and grad_tlast back in the
handshake logic. The flow puts each port buffer in with ``insert_buffer -net`` on the
port's net, so the buffer took over every load of that net, the internal gates included.
Those gates and their paths then see the top's load on the port, while the block is timed
with the SDC's 5 fF. In 1.0 the query_tready port net carried four gate inputs and
17.4 fF of wire besides the port.

The ECO moves each internal load to the net that feeds the buffer chain, the output of the
last cell ahead of it that is not a buffer (an inverter after the flop's QN in all four
cases). Buffers keep the level, so that net carries the port's value and no logic changes.
The seven moved pins, found by query on the 1.0 database of this run:

.. code-block:: text

   moved: _131232_/A of grad_tlast to net net152
   moved: _131232_/B of grad_tvalid to net net170
   moved: _132550_/A3 of query_tready to net net684
   moved: _132196_/A2 of query_tready to net net684
   moved: _132191_/A2 of query_tready to net net684
   moved: _097738_/B of query_tready to net net684
   moved: _131105_/B of refill_tready to net net855

``scripts/port_drive.tcl`` checks that every output is driven by a buffer that drives
nothing else, and that every input meets only buffers and registers. The flow's own port
check (``unbuffered_ports`` in ``flow/port_buffers.tcl``) builds 1.0, so it stays as it
is. On the 1.0 database the new check fails for exactly the four ports, and ``make
own-bad`` requires that:

.. code-block:: text

   pass  outputs driven by a buffer: 126 of 126
   MISS  output buffers that drive only their port: 122 of 126, also driving logic: grad_tlast grad_tvalid query_tready refill_tready
   pass  inputs that meet only buffers and registers: 769 of 769

Thin port holds
---------------

The flow repairs hold against the neighbour offset of ``constraints/func.sdc`` with a
margin of 10 ps on estimated wires at global route. With extracted wires the outputs at FF
came out thinner (query_tready +1.5 ps, refill_tready +5.2 ps, grad_tdata[13] +7.6 ps in
the 1.0 database of this run), and the own neighbour-clock check passed any margin of 0 ps
or more. Flat timing at a top can
take a few picoseconds from a block's hold, so ``scripts/clock_insertion.tcl`` now wants
5 ps at every port, and writes every port's neighbour setup and hold to
``neighbour_ports_CORNER.tsv``. On the 1.0 database it fails at FF:

.. code-block:: text

   MISS  query ports hold against the neighbour clock at ff: inputs 80.7 ps (...), outputs 1.5 ps (u_query_in.query_tready$_DFF_PN0_/QN to query_tready)

The ECO plans its delay cells in one STA session a corner (``eco/eco1_plan.tcl``) on the
extracted 1.0 database. The session makes the load moves in memory and adds an HB2xp67
ahead of the port buffer of each output whose neighbour hold is under 10 ps, until it
reaches 10 ps. The changed nets lose their extracted parasitics there and are timed with
pin loads only, which makes those paths fast and errs on the side of hold. The plans of SS
and FF are joined, the longer list of each port winning, and two more sessions time the
joined plan at each corner before any edit. Twenty-two outputs got one cell each:
query_tready, refill_tready and 20 bits of grad_tdata, all short at FF only. Every input
had at least 80 ps.

The edit session then moves the loads, adds the cells beside their buffers, takes out the
fill within 3 um of those buffers, locks every cell of 1.0 and places the new cells. The
wires of every net whose pins changed, and of the cells beside the new ones, are
destroyed (the router otherwise found no access point next to a new cell in an earlier
ECO, DRT-1231). Global route ends incrementally, fill goes back, and detailed routing
routes the open nets.

Timing models
-------------

The early clock-to-output of the 1.0 models was late by 18.2 ps at SS without derates.
write_timing_model writes one table an edge for each output, built from the late paths,
and the top reads that same table for its hold checks. The early paths of the block are
faster, because OpenSTA gives each ASAP7 input pin the low end of its capacitance range
there (SDFHx1 CLK, say, 0.344 to 0.461 fF). The gap builds up along the clock tree and the
data path alike. On the grad_tdata[0] path at SS, falling, 5 fF, no derates:

.. list-table::
   :header-rows: 1

   * - point
     - late (ps)
     - early (ps)
     - difference (ps)
   * - clock at the launching flop
     - 228.5
     - 220.5
     - 8.0
   * - CLK to QN
     - 68.9
     - 65.3
     - 3.6
   * - HB4 hold cell
     - 87.9
     - 83.5
     - 4.4
   * - inverter
     - 16.5
     - 14.7
     - 1.8
   * - port buffer and wire
     - 37.1
     - 36.5
     - 0.7
   * - arrival at the port
     - 438.9
     - 420.5
     - 18.4

The model's fall table gives 438.7 ps at that load. Neither CRPR, the port's minimum
output delay nor the load plays a part, and the same gap shows on the clock-tree database
(18.4 ps) and at global route (17.9 ps). The writer's setup was not the cause.

The models also lack the SDC's 5% derate on their setup and hold, since
write_timing_model times the block without derates. ``flow/views.tcl`` now keeps the
writer's output as ``sse_engine_CORNER_raw.lib``, and in the same one-corner session
measures every port of the block with and without derates, in the views check's terms,
into ``sse_engine_CORNER_block.txt``. ``flow/complete_model.py`` then writes the model
that is handed off:

* Setup and hold at each input rise by the block's derate share, plus any shortfall of the
  raw table.
* Each output gets a second, early clock-to-output arc (marked with ``sdf_cond "early"``,
  since OpenSTA drops a second identical arc), set to the block's early figure divided by
  the top's 0.95 cell derate. A timer takes the later arc for setup and the earlier for
  hold.
* The late arc rises to the block's late figure divided by 1.05 wherever the raw table
  falls short. The top derates the model's arcs as its own cells, so no derate share is
  added to them.

Values move only the pessimistic way, by at least 0.05 ps, and only at the SDC's 5 fF
port load exactly. At other loads the raw table's slope is kept. The views check now also
compares the AHB input hold (ahb_haddr[0]) and the AHB early clock-to-output
(ahb_hrdata[0]). A derated row passes when the model is never optimistic and at most 5 ps
or 2% pessimistic. A row without derates is printed and must not be optimistic, with no
upper bound, since setup and hold now carry the derate share. The raw models fail it
(``make views-check-bad``): on the 1.0 database of this run they gave 49 misses, all on
model rows.

make signoff
------------

The recipe ran the own scripts, their bad cases and the views check under a leading
``-``, so ``make signoff`` ended with exit 0 while the views check failed. Each step now
runs even when an earlier one failed, and the recipe fails if any own script, bad case,
views check or sign-off run failed. The two sign-off runs, 1.0 and ECO 1, run side by side
on 7 threads each.

Run clean-3
-----------

The build folder started empty on commit 3284def, and ``make gds`` rebuilt 1.0 from
synthesis to GDS on 8 threads. Its inputs are the same in the release commit, and its
figures equal those of run clean-2 (ECO stage: ``before the ECO: 0 ports meet logic, 0
slew pins, hold 4.4 ps, setup 47.7 ps``, and the own clock script gave the same insertion
delays to 0.1 ps). The checkout was then moved to the ECO's commits, and ``make -j 3
signoff RECORD=--record`` ran ECO 1, its final database and GDS, its views, the own
scripts, the bad cases, both views checks and the two sign-off runs. The stamps kept every
1.0 stage. The own scripts failed twice on the way, and each time the recipe was stopped,
the fault fixed and the recipe started again, which the stamps let resume after the
views:

* The floorplan check looked for the floorplan database beside the ECO's database, where
  there is none. It now takes that of the 1.0 build (``CHECK_FLOORPLAN_DB``).
* The clock case of ``make own-bad`` was no longer caught at SS. Moving the 84 output
  registers two levels up their tree left grad_tdata[22], which has no delay cell, at
  +9.6 ps of neighbour hold, above the 5 ps floor. The case now moves them three levels,
  and the neighbour hold then fails at SS (-14.0 ps) and FF (-36.9 ps).

Stage times, from the run's times.txt:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - 1.0: synthesis, floorplan to detailed placement
     - 241 s, 297 s
   * - 1.0: clock tree, global route, detailed route
     - 269 s, 434 s, 5,167 s (peak 30.0 GB)
   * - 1.0: ECO (nothing to repair), finish, GDS
     - 328 s, 53 s, 18 s
   * - ECO 1 (plans 3 minutes, detailed route 50.7 minutes at a peak of 32.8 GB)
     - 3,795 s
   * - ECO 1: finish, GDS, views (five sessions, three at a time)
     - 53 s, 16 s, about 3 minutes
   * - own scripts, bad cases, views checks (``make -j 4``)
     - about 17 minutes
   * - sign-off runs of 1.0 and ECO 1, side by side on 7 threads each
     - about 40 minutes

The ECO's router found 207 violations after its first pass over the die, 98 after the
second and none after the third, in 50.7 minutes. The first pass took 24 minutes however
small the change, because it sweeps every tile. The fill taken out around the 22 port
buffers (715 cells) and put back by the filler placement is the likely source of most of
those violations. Placing the new cells without disturbing the fill around them would save
little time, since the sweeps dominate. The frozen check counts fill as no cell, so it
lists no removal:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 606 s

The goals of ``signoff/sse_engine_eco1.toml`` on the frozen figures, as report.json gives
them:

.. code-block:: text

   cells_moved     0 (at most 0)
   cells_removed   0 (at most 0)
   cells_added     22 (at most 40)
   nets_rerouted   115 (at most 400)

Sign-off and the recipe's last lines:

.. code-block:: text

   SIGNOFF PASS sse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sse_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own, bad cases and views check: 0; sign-off 1.0: exit 0; sign-off ECO 1: exit 0

The 1.0 run compared its figures with the record of run clean-2 and passed (record, 17 of
17). The ECO's run wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (clean-3, as clean-2)
     - 1.1 (clean-3)
   * - setup WNS func at SS / TT / FF (ps)
     - +47.7 / +221.0 / +300.3
     - +47.8 / +223.3 / +300.4
   * - setup WNS shift at SS / TT / FF (ps)
     - +564.5 / +763.0 / +875.7
     - +564.4 / +763.0 / +872.9
   * - hold WNS at SS / TT / FF (ps), both modes
     - +21.6 / +14.1 / +4.4
     - +20.8 / +14.1 / +4.4
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - smallest neighbour hold of a port, SS / FF (ps)
     - +15.7 / +1.5 (query_tready)
     - +55.9 / +10.4 (grad_tdata[22])
   * - port registers off the register mean at SS / FF (ps)
     - -17.0 to +24.4 / -9.4 to +23.5
     - -17.2 to +24.0 / -9.7 to +23.2
   * - output buffers that drive only their port
     - 122 of 126
     - 126 of 126
   * - hold buffers of the flow (ports, scan, other, SRAM)
     - 1,841 (778, 552, 462, 49)
     - 1,841 (778, 552, 462, 49), and 22 ECO delay cells
   * - cells added, moved, removed, resized; nets rerouted
     - not applicable
     - 22, 0, 0, 0; 115
   * - IR drop VDD / VSS
     - 1.32% (9.27 mV) / 1.25% (8.78 mV)
     - 1.32% (9.27 mV) / 1.26% (8.79 mV)
   * - power (mW)
     - 54.6
     - 54.6 (SRAMs 24.1, clock 10.5, leakage 1.5)
   * - cells, cell area, utilization
     - 80,443, 11,461.1 um2, 59.20%
     - 80,465, 11,462.7 um2, 59.20%
   * - wire, vias
     - 486,301 um, 777,680
     - 486,377 um, 777,872
   * - clock skew, port skew, clock slew
     - 50.4 ps, 24.4 ps, 34.7 ps
     - 48.8 ps, 24.0 ps, 34.7 ps

The ECO moved no clock cell, but its rerouting and extraction moved the clock arrivals by
up to 2 ps (SS mean 259.1 ps against 258.3 ps). The delay cells cost the touched outputs
up to 150 ps of neighbour setup at SS (refill_tready, +508.2 ps left).

The views check on 1.1's views passed with 78 items. Each derated arc lies between 0.0
and 0.1 ps on the pessimistic side of the block at SS, TT and FF. The table is in the
integration notes, section Timing models. The raw models failed as required, with 44
misses.

Touched ports
-------------

Neighbour-clock setup and hold of every port that the ECO touched, from the ECO's plan
sessions on the 1.0 database (before) and from ``make own`` on the 1.1 database (after),
in ps. The grad_tdata bits not listed kept their wiring and had at least 10 ps at FF in
the plan's timing of 1.0.

.. list-table::
   :header-rows: 1

   * - port
     - SS setup, 1.0 / 1.1
     - SS hold, 1.0 / 1.1
     - FF setup, 1.0 / 1.1
     - FF hold, 1.0 / 1.1
   * - query_tready
     - +621.0 / +531.7
     - +15.7 / +92.4
     - +663.5 / +608.1
     - +1.5 / +46.9
   * - refill_tready
     - +657.9 / +508.2
     - +28.0 / +147.0
     - +709.2 / +646.9
     - +5.2 / +60.2
   * - grad_tdata[27]
     - +436.4 / +389.3
     - +54.2 / +101.9
     - +524.4 / +501.8
     - +9.2 / +30.5
   * - grad_tdata[26]
     - +436.4 / +387.4
     - +53.5 / +102.4
     - +524.5 / +501.0
     - +9.0 / +31.0
   * - grad_tdata[25]
     - +435.0 / +384.0
     - +55.3 / +105.8
     - +523.8 / +499.6
     - +9.7 / +32.4
   * - grad_tdata[24]
     - +436.1 / +386.6
     - +54.1 / +103.7
     - +523.8 / +500.1
     - +9.5 / +31.8
   * - grad_tdata[23]
     - +434.5 / +385.0
     - +55.6 / +105.4
     - +523.5 / +499.8
     - +9.9 / +32.3
   * - grad_tdata[21]
     - +435.2 / +384.0
     - +55.0 / +105.8
     - +524.3 / +500.0
     - +9.3 / +32.1
   * - grad_tdata[20]
     - +435.5 / +389.7
     - +55.2 / +101.9
     - +524.4 / +502.3
     - +9.3 / +30.2
   * - grad_tdata[19]
     - +435.8 / +388.0
     - +54.3 / +102.4
     - +524.2 / +501.2
     - +9.3 / +30.9
   * - grad_tdata[18]
     - +435.7 / +387.5
     - +55.0 / +103.4
     - +524.0 / +500.9
     - +9.5 / +31.3
   * - grad_tdata[17]
     - +439.1 / +392.2
     - +51.6 / +99.1
     - +525.5 / +502.9
     - +8.1 / +29.4
   * - grad_tdata[16]
     - +436.9 / +390.8
     - +53.4 / +100.3
     - +524.7 / +502.5
     - +8.9 / +29.9
   * - grad_tdata[15]
     - +436.8 / +390.0
     - +53.7 / +101.1
     - +525.2 / +502.7
     - +8.5 / +29.8
   * - grad_tdata[14]
     - +439.2 / +393.9
     - +51.7 / +97.9
     - +526.2 / +504.3
     - +7.6 / +28.3
   * - grad_tdata[13]
     - +439.3 / +391.3
     - +51.5 / +99.9
     - +526.2 / +503.2
     - +7.6 / +29.3
   * - grad_tdata[9]
     - +438.1 / +391.3
     - +52.5 / +99.9
     - +525.5 / +503.0
     - +8.2 / +29.5
   * - grad_tdata[6]
     - +435.5 / +383.3
     - +54.9 / +106.6
     - +523.9 / +499.1
     - +9.6 / +32.9
   * - grad_tdata[5]
     - +435.7 / +386.3
     - +54.2 / +103.6
     - +523.8 / +500.2
     - +9.5 / +31.8
   * - grad_tdata[4]
     - +435.9 / +384.9
     - +54.3 / +104.7
     - +523.8 / +499.6
     - +9.6 / +32.3
   * - grad_tdata[2]
     - +437.0 / +388.1
     - +53.5 / +102.4
     - +524.6 / +501.2
     - +8.9 / +30.9
   * - grad_tdata[1]
     - +437.5 / +390.3
     - +53.1 / +100.7
     - +524.8 / +502.1
     - +8.7 / +30.1
   * - grad_tvalid
     - +428.2 / +420.1
     - +81.0 / +86.0
     - +506.2 / +501.0
     - +28.9 / +32.7
   * - grad_tlast
     - +414.1 / +395.0
     - +73.2 / +85.7
     - +509.2 / +501.6
     - +22.1 / +27.8

The smallest neighbour hold of any port is +10.4 ps at FF (grad_tdata[22]) in 1.1,
against +1.5 ps at FF (query_tready) in 1.0. The smallest neighbour setup is grad_tready's
+90.8 ps at SS in both. The seven moved gate inputs kept at least 30.1 ps of hold at FF
and 77.4 ps at SS in the plan's timing of the joined edits.

The four read-back ports, from ``report_net`` and ``report_checks -fields {slew cap}``
with one corner loaded (a throwaway script, not kept):

.. list-table::
   :header-rows: 1

   * - port
     - cell pins on the port net, 1.0 / 1.1
     - port net wire (fF), 1.0 / 1.1
     - slew at the pin at SS (ps), 1.0 / 1.1
     - slew at the pin at FF (ps), 1.0 / 1.1
   * - query_tready
     - 5 / 1
     - 17.40 / 18.87
     - 125.8 / 173.2
     - 95.7 / 147.0
   * - refill_tready
     - 2 / 1
     - 17.79 / 15.81
     - 119.0 / 115.5
     - 90.6 / 89.1
   * - grad_tvalid
     - 2 / 1
     - 1.82 / 2.26
     - 33.5 / 32.7
     - 19.4 / 18.3
   * - grad_tlast
     - 2 / 1
     - 1.88 / 1.04
     - 32.4 / 27.8
     - 17.8 / 14.4

The port buffers of query_tready and refill_tready stand far from their pins, so their
port nets keep a long wire. The ECO rerouted the query_tready wire with more resistance,
and its slew at the pin rose to 173.2 ps at SS, within the 320 ps limit.

Release run
-----------

``signoff run signoff/sse_engine_eco1.toml --release -j 7`` on the build of run clean-3,
with the ECO's rows of runs/signoff.csv in place, took 43 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 407 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sse_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Still open: the completed model arcs are exact at the 5 fF port load only, the rerouted
query_tready port wire is slower than in 1.0 (within the slew limit), and the items that
the README lists from 1.0.

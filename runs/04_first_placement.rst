First placements of the full netlist
====================================

Both runs go through ``make report`` (floorplan, scan swap, taps, grid, global placement, scan
stitching, repair and detailed placement). Timing is read with ``constraints/func.sdc`` at SS with
placement parasitics, ideal clocks, 5% derates, 10% on the fakeram arcs, and the scan flops and
clock gates in the netlist.

Run place-1
-----------

The first run placed the second netlist (101,077 cells) with ``repair_design`` only. The failing
endpoints were all logic depth, with short wires and small loads:

.. code-block:: text

   Path Group: core_clk
   g_stream[1].u_dot_stream.u_beat_sum.largest_1[0] -> lane_2[350]   36 cells   -171.6 ps
   u_gather.read_beat[2] -> u_gather.tag_stalls[0][2]                  31 cells   -165.9 ps

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
   * - ``u_beat_sum`` (align and sum)
     - 91
     - -171.6
   * - ``u_gather`` (stall counters)
     - 34
     - -163.7
   * - ``u_core_control``
     - 4
     - -68.4
   * - ``u_grad_pass``
     - 13
     - -6.4

The gather path also started on a flop whose QN drove 24.7 fF (172 ps clock to QN). Nothing in
the picture pointed at placement: the failing units sat in the central band, away from the
macros. The depth of the two stages went back to the RTL owners, and we added one
``repair_timing -setup`` pass after ``repair_design`` in ``flow/resize.tcl`` for the load and
sizing part.

The same run showed that ``repair_design`` buffers scan_en as a chain of about 30 BUFx16f, 1.75 ns
from the port to the far flops. Under the flow constraints this read -562 ps of recovery at the
reset bypass of the port flops, which the setup repair would have chased. scan_en is constant in
both sign-off modes, so the flow constraints now give it eight core periods (one shift cycle) with
a multicycle path and no hold check.

Run place-2
-----------

The third netlist (98,734 cells) came in with the RTL's deeper stages split. Before repair the
worst slack under the flow constraints was -57.4 ps on 12 endpoints, and ``repair_timing`` took
it to +3.0 ps with 8 Vt swaps, 3 buffers and one pin swap. Detailed placement then gave back
10 ps:

.. code-block:: text

   row_word[126] -> u_beat_sum.largest_1[0]          -7.5 ps
   u_gather.read_valid[0] -> tag_stalls[1][10]       -3.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - setup WNS / TNS (ps)
     - -171.6 / -8,212
     - -7.5 / -13.7
   * - hold WNS (ps), ideal clocks
     - -10.0
     - -10.0
   * - cells placed (without taps)
     - 102,693
     - 100,306
   * - SLVT
     - 11.8%
     - 11.0%
   * - utilization
     - 57.7%
     - 58.0%
   * - global placement overflow
     - 0.0997
     - 0.0993
   * - power (func, default activity)
     -
     - 65.3 mW

Hold reads -10 ps on the input registers (port straight to D, input delay 0 against an ideal
clock). It is left to the repair after the clock tree, where the port delays count from the
mean register arrival. The power figure uses default switching activity and is only a first
sizing figure for the grid.

Stage times of place-2 on 8 threads: synthesis 5 min 50 s, floorplan to power grid 40 s, global
placement 3 min, stitching 32 s, repair 1 min 48 s, detailed placement 29 s, report about 1 min.

Not checked here: routing, the clock tree and its insertion delay, shift-mode timing of the
gated registers (OpenSTA passes no edge through an ICG whose SE is held at 1), and IR drop.

Placement at one gather stream
==============================

Run place-3 placed the netlist with ``GATHER_STREAMS = 1`` (``make all`` at the RTL of the
commit that set the parameter). Synthesis gave 73,272 cells, so each stream costs about
29,000 mapped cells, close to the generic synthesis estimate.

.. list-table::
   :header-rows: 1

   * - run
     - streams
     - placed cells
     - flops
     - core (um)
     - utilization
     - SLVT
     - setup WNS / TNS (ps)
   * - place-2
     - 2
     - 100,306
     - 14,716
     - 190.998 x 247.320
     - 58.0%
     - 11.0%
     - -7.5 / -13.7
   * - place-3
     - 1
     - 74,622
     - 12,657
     - 179.982 x 234.360
     - 57.6%
     - 10.1%
     - -1.6 / -1.6

Timing is at SS with placement parasitics and ideal clocks. The one failing endpoint is the
top bit of the 32-bit masked-draw counter:

.. code-block:: text

   Endpoint: u_core_control.masked_count[31]$_SDFF_PP0_
                                 -1.6   slack (VIOLATED)

The merge loop, read alone from the same database (``report_checks`` from and to the
``u_lse.state_sum`` and ``u_lse.running_exponent`` registers), has 90.0 ps of setup slack on
the sum and 303.9 ps on the running exponent. Hold reads -10.0 ps on the input registers
against an ideal clock and is repaired after the clock tree.

Power with the tool's default activity is 48.8 mW (14.5% of it in the macros). The
workload's activity is applied only in the sign-off power check.

Placement checks
----------------

``flow/place_checks.tcl`` fails on constraints that match nothing, unconstrained endpoints,
illegal macros and supply pins off a supply net. Its first run on the place-2 database
failed:

.. code-block:: text

   MISS  supply pin wire8/VDD is not on a supply net
   MISS  3180 supply pins in all are not on a supply net

The 1,590 buffers that repair had added were never connected to VDD and VSS, because only the
grid stage ran ``global_connect``. Every placement stage now runs it before writing its
database, and on place-3 the check passes with the func constraints and with the flow's. On
the global placement database, before stitching, it reports the 12,619 unconnected scan
inputs as unconstrained endpoints, so CI runs it on the placed database. With the shift
constraints OpenSTA reports 10,449 unconstrained endpoints, because it passes no clock edge
through a clock gate whose test enable is held at 1; CI checks shift paths with the flow's
constraints, where scan_en is free, and the early sign-off run judges the shift constraints.

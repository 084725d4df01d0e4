Global route
============

``make global_route`` (``flow/global_route.tcl``) routes the cts-4 database on M2 to M7, with
clock nets on M5 to M7 where their parasitics were estimated, and the platform's layer
adjustment of 0.25. It then reads ``constraints/flow.sdc`` again on the routed parasitics,
repairs design rules, setup (5 ps margin) and hold (10 ps) at SS and FF, legalizes and routes
the changed nets again. Run grt-0 was the same script on the cts-2 database, in a scratch
directory, while cts-3 and cts-4 ran.

We left out ``pin_access``, which the stock flow runs first: on 86,000 cells it had not
finished ten minutes in, while the router itself takes a minute and a quarter.

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              747886        204613           27.36%             0 /  0 /  0
   M3             1020109        387942           38.03%             0 /  0 /  0
   M4              785203         92019           11.72%             0 /  0 /  0
   M5              887018        108478           12.23%             0 /  0 /  0
   M6              698716         67944            9.72%             0 /  0 /  0
   M7              743992          9494            1.28%             0 /  0 /  0
   Total          4882924        870490           17.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 643907 um

There is no overflow on any layer, before or after repair, so the router wrote no
congestion report file.

Timing
------

Run grt-1 took 490 s on 8 threads. Before repair the worst setup paths were the scan_en
tree into the fabric registers (-58.6 ps, the crossing bound, as at the tree) and the dot
stream's adders (-27.7 ps at ``u_add_2.minor_sticky_1``). ``repair_design`` added 3 buffers;
``repair_timing`` added 22 buffers, sized 22 cells up and swapped 28 to a faster Vt, then
added 187 hold buffers. The incremental routes after each repair reported no overflow.
One endpoint still fails, the fabric_rst_n crossing described in ``08_clock_tree.rst``:

.. code-block:: text

   u_fabric_reset_to_core.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1219.48 1241.03  -21.55 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - grt-1 before repair
     - grt-1
     - grt-0 (cts-2)
   * - core_clk mean at SS, sigma (ps)
     - 337.2, 10.2
     - 338.5, 10.1
     - 338.5, 10.9
   * - range at SS (ps)
     - 318.1 to 375.1
     - 318.1 to 376.1
     - 318.1 to 401.1
   * - core_clk mean at FF, sigma (ps)
     - 204.3, 8.6
     - 205.0, 8.5
     - 204.9, 9.1
   * - port registers off the mean, SS / FF (ps)
     - +37.9 / +42.8
     - +37.6 / +42.6
     - +62.6 / +57.7
   * - setup WNS / TNS at SS (ps)
     - -58.6 / -4,831.5
     - -21.6 / -21.6
     - -21.6 / -21.6
   * - setup WNS at FF (ps)
     - 54.2
     - 53.5
     - 53.5
   * - hold WNS at SS / FF (ps)
     - 20.9 / 6.3
     - 21.9 / 9.4
     - 15.6 / 9.1
   * - merge loop setup / hold at SS (ps)
     - 58.4 / 38.7
     - 53.4 / 38.4
     - 53.4 / 38.4
   * - merge loop setup / hold at FF (ps)
     - 574.7 / 13.9
     - 572.0 / 13.7
     - 572.0 / 13.7
   * - hold buffers
     - 8,934
     - 9,121
     - 9,192
   * - cells, utilization
     - 85,938, 60.1%
     - 86,149, 60.1%
     - 86,222, 60.1%

The SRAM clocks arrive at 285 to 310 ps at SS, 45 to 70 ps before the registers' late
mean (355 ps). The routed wires cost the merge loop 35 ps of setup against the tree's
estimate (88.7 ps); it keeps 53.4 ps at SS.

Global routing has no overflow, and the one failing endpoint waits on a constraint decision,
so we started ``make detail_route`` (``flow/detail_route.tcl``) in the background. Its first
try stopped at once, since ``detailed_route`` no longer takes layer options (DRT-0509); the
layers now come from ``set_routing_layers``, as in global routing. The second did pin access
in 8 minutes (no pin without an access point) and track assignment, and reached 30% of the
first routing iteration with 4,624 violations. Its memory had grown from 9 to 20 GB in under
seven minutes of that iteration, beside other jobs, so we stopped it there. At this size
detailed routing takes well over an hour and wants a session of its own.

Not done: a finished detailed route, extraction, and any sign-off run on this database or
the tree's.

Clock tree at SS and FF
=======================

``make cts`` (``flow/cts.tcl``) reads the place-3 database with the SS and FF views
(``flow/corners.tcl``), builds the tree from BUFx12 LVT, reads ``constraints/flow.sdc`` again
with ``::clock_tree_built`` set, repairs setup and hold at both corners and legalizes. All
figures are from ``flow/stage_report.tcl``: arrival is midway between early and late, as the
port budgets count it, over the 12,362 core_clk registers, without the SRAMs. Parasitics are
placement estimates, with clock wires at M5's resistance.

Trials
------

We first ran the tree builder alone on the placed database, in scratch sessions without
repair:

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk mean at SS (ps)
     - remark
   * - BUFx12 LVT, SRAM pins off, their gates left on
     - 401.0
     - north SRAM gates clocked at 630 ps, SRAMs at 783 to 791 ps
   * - BUFx12 SLVT, the same
     - 347.1
     - north SRAMs at 700 ps
   * - BUFx12 SLVT, ``-no_insertion_delay``
     - 335.2
     - registers behind the datapath gates 190 ps after the rest

The builder puts all 17 clock gates on its macro tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 17 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5658 sinks.
   [WARNING CTS-0041] Net "u_bank4.macro_clock" has 0 sinks. Skipping...

With the SRAM pins off, the ten SRAM gates have nothing below them, and its balancing left
the south ones at 207 ps and the north ones at 630 ps. The datapath gates are balanced
well, so we keep the insertion delay and take the SRAM gates off the tree along with the
SRAM pins. Once the tree is built, each SRAM gate is hung on a buffer of the ungated tree
chosen by its arrival, so that the SRAM clocks 45 to 70 ps before the registers (late
arrivals at SS).
ICGx1 took 153 ps to drive an SRAM's clock pin, so these gates become ICGx4 (about 60 ps with
the wire). Without the detour through the macro tree, the LVT tree came out at 328.7 ps, and
one buffer at the clock port, sized down until the mean passes 337 ps, brings it into the
plan's 330 to 350 ps. Two BUFx12 there gave 352.9 ps (run cts-1); one BUFx8 gives 341.6 ps.

Repair
------

Before repair, the worst setup path ran from scan_en into the fabric registers (-182.5 ps).
The crossing bound of 1250 ps applies there, and after the tree scan_en's input delay counts
from the mean arrival (340 ps). Repair buffered the scan_en tree and left one endpoint:

.. code-block:: text

   Startpoint: fabric_rst_n (input port clocked by fabric_clk)
   Endpoint: u_fabric_reset_to_core.first_stage$_DFF_P_
   1100.0 1218.7 ^ input external delay
     18.1 1236.9 ^ fabric_rst_n (in)
   1250.0 1250.0   max_delay
    -31.2 1218.8   library setup time
    -18.1   slack (VIOLATED)

The AHB budget of 1100 ps now counts from the fabric_clk register nearest the mean (119 ps
late at SS), and the crossing bound into the core synchronizer is 1250 ps, so the scan flop's
31 ps of setup alone breaks it. No placement can mend this; it needs a constraint decision, which we have not
taken.

Hold repair added about 9,000 buffers (2.6% of cell area). Most of them sit on scan inputs,
whose shift paths the flow constraints leave open, and on the query and refill input
registers, whose inputs have 0 ps of hold budget from the mean. By the pin that each buffer
drives, in cts-2:

.. code-block:: text

   u_query_in/SI 1784   u_query_in/D 552   u_reorder/SI 444   u_grad_pass/SI 288
   u_lse/SI 189   g_stream[0]/SI 180   u_bank_mux/SI 144   u_refill_in/D 140

With the SRAMs clocked within 30 ps of the mean (cts-1) the count was about the same
(8,881), so the SRAM inputs are not what drives it. We have not yet looked into why the
query registers' chains need so many.

Port registers
--------------

In cts-2 the refill registers at the west edge came 69 ps after the mean (their leaf drove
93 ps of wire), past the plan's 62 ps window. Moving the 13 leaves that clock port registers
more than 40 ps late one level up (cts-3) loaded their new net so much that the port
registers came 80 ps late. cts-4 moves their parent branches instead.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
     - cts-3
     - cts-4
   * - root buffer, SRAM lead
     - 2 x BUFx12, 40 ps
     - BUFx8, 80 ps
     - BUFx8, 80 ps, 13 leaves up
     - BUFx8, 80 ps, 2 branches up
   * - core_clk mean at SS, sigma (ps)
     - 351.6, 9.9
     - 340.2, 12.0
     - 340.5, 13.3
     - 340.0, 11.0
   * - range at SS (ps)
     - 336.6 to 407.7
     - 319.3 to 409.5
     - 319.3 to 420.4
     - 319.3 to 385.3
   * - core_clk mean at FF, sigma (ps)
     - 216.9, 8.1
     - 208.9, 10.1
     - 209.3, 12.1
     - 208.8, 9.5
   * - port registers (953): mean at SS, off the mean SS / FF (ps)
     - 362.9, +56.1 / +54.2
     - 356.3, +69.3 / +63.9
     - 360.1, +79.7 / +83.7
     - 354.2, +45.3 / +49.6
   * - SRAM clocks at SS, late (ps)
     - 338 to 380
     - 290 to 315
     - 290 to 315
     - 290 to 315
   * - setup WNS / TNS at SS (ps)
     - -17.9 / -17.9
     - -17.9 / -17.9
     - -17.9 / -17.9
     - -17.9 / -17.9
   * - setup WNS at FF (ps)
     - 56.2
     - 56.2
     - 56.2
     - 56.2
   * - hold WNS at SS / FF (ps)
     - 16.4 / 2.4
     - 21.2 / 8.1
     - 21.1 / 8.1
     - 21.5 / 8.1
   * - merge loop setup / hold at SS (ps)
     - 88.7 / 38.7
     - 88.7 / 38.7
     - 88.7 / 38.7
     - 88.7 / 38.7
   * - merge loop setup / hold at FF (ps)
     - 591.4 / 13.5
     - 591.4 / 13.5
     - 591.4 / 13.5
     - 591.4 / 13.5
   * - clock buffers, dummy loads
     - 2,300 together
     - 1,338, 1,022
     - 1,338, 1,022
     - 1,338, 1,022
   * - hold buffers
     - 8,881
     - 9,015
     - 9,457
     - 8,934
   * - cells, utilization
     - 85,886, 60.1%
     - 86,019, 60.1%
     - 86,461, 60.2%
     - 85,938, 60.1%

The merge loop (``u_lse.state_sum`` and ``u_lse.running_exponent``, from and to those
registers) has 88.7 ps of setup at SS, against 90.0 ps with the ideal clocks of place-3; the
LSE unit's registers all hang behind one clock gate, so the tree adds little skew there.

Not checked here: clock slew at the register pins against sign-off's 60 ps at typical, the
shift mode, and the timing of the SRAM paths in sign-off's own sessions. cts-1 stopped at its
last line because we edited the script while it ran; its figures are from its log.

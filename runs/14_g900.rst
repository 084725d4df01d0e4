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
(run g900-2) the abstract equals the table:

.. code-block:: text

   signal pin shapes per side: N 113, S 0, E 83, W 701
   PASS lef pins: 899 pins, 979 shapes equal to lef_pins_1_1.txt

``scripts/lef_pins.py`` was seen to fail on copies of 1.1's abstract with a signal pin
moved by one track, a VDD strap on M9 moved by 0.144 um, a pin removed, and a truncated
and a garbled file.

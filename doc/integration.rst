Kahawai-SSE integration notes
=============================

``sse_engine`` is one flat ASAP7 block with a die of 182.412 um by 236.520 um. The core
(180.252 um by 234.360 um) sits 1.08 um inside the die on every side. The block holds the
whole sampled-softmax engine and its ten fakeram SRAMs. Its datapath runs on core_clk at
800 MHz at SS (0.63 V, 100 C) and its AHB-Lite register block on fabric_clk at 400 MHz.
The chip places 32 copies as hard macros from the abstract LEF. Each copy takes query and
refill packets from its embedding fetch unit on the west edge and sends gradients to its
gradient writer on the east edge. The register fabric and the chip's test logic connect
on the north edge, and the south edge has no pins. Signals stay on M2 to M7, while M8 and
M9 carry only power, so the top routes nothing over a copy.

The block is not signed off yet. Every figure that depends on the layout names its run.
Run route-2 is the routed database and run signoff-1 is the sign-off run on it (run
record First full pass). These figures will be replaced by those of the final run. Rules
taken from the constraints and the flow scripts carry no run name.

Pins
----

Every signal pin is a 0.084 um by 0.024 um rectangle at the die edge, on M4 on the west
and east edges and on M5 on the north edge. Neighbouring pins are at least two tracks
(0.096 um) apart. ``flow/pins.tcl`` fixes the edge and the layer of every port group, and
it keeps core_clk and core_rst_n within 2 um of the core's mid-height (116.26 um to
120.26 um above the south die edge). The pin placer then chooses the place along the edge
after a first global placement, from the cells that each pin connects to. The positions
below are therefore those of run route-2. They will move in the next run, because the
port buffers now go in before that placement, so the top must take them from the final
LEF or DEF. Positions are pin centres in um from the die's south-west corner.

The west edge carries 701 pins, all on M4. Positions are heights above the south die edge.

==================  ===  =====  =========================================================
ports               dir  count  span (run route-2)
==================  ===  =====  =========================================================
refill_tdata        in   128    9.900 to 47.436
refill_tuser        in   13     eight bits at 11.724 to 42.060, bits 2, 3, 4 and 12 at
                                137.004 to 140.652, bit 11 at 234.444
refill_tready       out  1      88.236
refill_tlast        in   1      88.332
refill_tvalid       in   1      88.716
query_tready        out  1      89.964
query_tvalid        in   1      90.060
query_tlast         in   1      91.020
query_tdata         in   512    91.116 to 215.724
core_rst_n          in   1      116.268
core_clk            in   1      120.204
query_tuser         in   40     141.036 to 152.844
==================  ===  =====  =========================================================

The east edge carries 83 pins, all on M4. Positions are heights above the south die edge.

==================  ===  =====  =========================================================
ports               dir  count  span (run route-2)
==================  ===  =====  =========================================================
grad_tdata          out  64     50.124 to 95.532
grad_tuser          out  16     69.612 to 96.108
grad_tlast          out  1      73.740
grad_tready         in   1      74.028
grad_tvalid         out  1      74.124
==================  ===  =====  =========================================================

The north edge carries 113 pins, all on M5. Positions are distances from the west die
edge.

==================  ===  =====  =========================================================
ports               dir  count  span (run route-2)
==================  ===  =====  =========================================================
ahb_hwdata          in   32     4.428 to 20.748
ahb_hrdata          out  32     5.388 to 19.596
ahb_haddr           in   12     17.676 to 21.708
ahb_hwrite          in   1      18.924
ahb_hsel            in   1      19.020
ahb_htrans          in   2      bit 1 at 19.116, bit 0 at 179.532
ahb_hready          in   1      19.212
ahb_hsize           in   3      20.940 to 21.228
fabric_rst_n        in   1      21.036
fabric_clk          in   1      23.628
ahb_hreadyout       out  1      24.972
scan_out            out  8      91.212 to 91.980
ahb_hresp           out  1      91.596
scan_in             in   8      178.668 to 179.340
scan_en             in   1      179.436
ahb_hprot           in   4      179.628 to 179.916
ahb_hmastlock       in   1      180.012
ahb_hburst          in   3      180.108 to 180.300
==================  ===  =====  =========================================================

The unread AHB inputs (hburst, hprot, hmastlock and htrans[0]), the constant ahb_hresp and
the scan pins, whose chains are stitched only after the pins are placed, have no cell to
pull them, so they sit at the north-east corner and in the middle of the north edge.

Clocks
------

core_clk enters on the west edge on M4 at mid-height (120.204 um in run route-2), level
with the central band that carries the datapath. fabric_clk enters on the north edge on
M5 among the AHB pins (23.628 um from the west die edge in run route-2). The two clocks
are asynchronous, and every crossing inside the block is a handshake with held data or a
synchronizer, so the top needs no timing between them.

core_clk drives a tree of SLVT BUFx12 buffers to 12,362 registers and, through ten ICGx4
clock gates, to the SRAM clock pins. The SRAMs clock 26 to 60 ps ahead of the register
mean at SS (run route-2), which eases their input hold. fabric_clk drives 296 registers.

Insertion delays are in ps from the clock pin, as min, mean and max over the registers,
with extracted parasitics and without derates. Sign-off times them with the SDC's BUFx4
driving the clock pin. The last column starts from an ideal edge at the pin instead,
which is how the Liberty models carry them and how the top should count them under its
own driver.

===============================  ======  =====================  =====================  ==========
sinks                            corner  BUFx4 at the pin       ideal edge at the pin  run
===============================  ======  =====================  =====================  ==========
core_clk, 12,362 registers       SS      233.9, 258.9, 295.5    204.6, 229.8, 266.2    route-2
core_clk, 12,362 registers       TT      mean 198.5             not measured           signoff-1
core_clk, 12,362 registers       FF      152.5, 166.0, 199.8    141.1, 154.6, 188.4    route-2
core_clk, 953 port registers     SS      243.7, 262.8, 295.5    not measured           route-2
core_clk, 953 port registers     FF      157.7, 172.2, 199.8    not measured           route-2
core_clk, 10 SRAM clock pins     SS      199.3 to 233.0         not measured           route-2
core_clk, 10 SRAM clock pins     FF      125.9 to 150.7         not measured           route-2
fabric_clk, 296 registers        SS      90.8, 95.5, 104.1      79.7, 84.3, 92.9       route-2
fabric_clk, 296 registers        TT      mean 72.9              not measured           signoff-1
fabric_clk, 296 registers        FF      56.7, 60.4, 67.4       51.6, 55.3, 62.3       route-2
===============================  ======  =====================  =====================  ==========

The BUFx4 at the pin adds about 29 ps to core_clk at SS and 11 ps at FF (run route-2).
Every register must clock at 350 ps or less at SS, counted with the BUFx4. Across the
block the clock skew was 61.7 ps, and the port registers lay within 36.7 ps of the mean
against a limit of 62 ps (run signoff-1).

Port budgets
------------

The functional constraints (``constraints/func.sdc``) give every port group a budget
against the clock edge as it reaches the block's registers on average. The SDC takes that
edge from the register whose arrival lies nearest the mean. An input delay is the time
that the sender takes after that edge. An output max delay is the time that the receiver
needs before the next edge, and a negative output min delay is the time after the edge
during which the output must not yet change. The budgets assume that a copy's core_clk
pin and the clock inputs of its fetch unit and gradient writer see the same edge, so
skew between them in the top's tree comes out of these budgets.

============================  ==========  ====================  ====================
ports                         clock       input max, min (ps)   output max, min (ps)
============================  ==========  ====================  ====================
query stream                  core_clk    500 + offset, 0       500, minus offset
refill stream                 core_clk    450 + offset, 0       450, minus offset
gradient stream               core_clk    625 + offset, 0       625, minus offset
AHB and fabric_rst_n          fabric_clk  1100, 0               1100, 0
scan ports in function        per chain   0, bound 1250         0, bound 1250
scan ports in shift           per chain   3000, 0               3000, 0
core_rst_n                    none        0, bound 1250         none
============================  ==========  ====================  ====================

Our port registers clock at about 260 ps at SS (run route-2), while the fetch unit and
the gradient writer clock theirs at 350 ps. The SDC therefore adds the difference
between the neighbours' latency and our own mean arrival wherever it tightens a budget,
which is the setup of every core_clk input and the hold of every core_clk output. The looser sides
(input hold and output setup) stay as specified. The neighbours' latency is taken as
350 ps at SS, 268 ps at TT and 224 ps at FF, which is 350 ps scaled by our own tree's TT
to SS and FF to SS ratios of run signoff-1 (0.767 and 0.641). A session that times
several corners takes the largest offset, and the offset is zero before the clock tree
exists. On run route-2 the offset is 91.1 ps at SS, 69.5 ps at TT and 58.0 ps at FF, so
the flow, which times SS and FF together, uses 91.1 ps. These neighbour latencies are
assumptions about the top. If the chip builds the neighbours' trees to other latencies,
the SDC must change with them.

The scan ports have a zero delay in function, with their paths bounded to one core
period, because they carry data only in shift. The scan ports of chains 0 to 6 and
scan_en count from core_clk, and scan_in[7] and scan_out[7] from fabric_clk. core_rst_n
is asynchronous. Its path inside the block is bounded to 1250 ps and has no hold check,
and the same holds for every path between the two clocks.

Run signoff-1 was timed before the neighbour offset was added. Under the other budgets
the block met setup and hold in both modes at SS, TT and FF, with a worst functional
setup slack of +26.0 ps at SS and a worst hold slack of +4.4 ps at FF (run signoff-1).

Every input, the clock pins included, is driven by a BUFx4_ASAP7_75t_L (pin Y) in both
modes, and every output drives 5 fF. The sign-off limits (``signoff/sse_engine.limits.toml``)
fix the same driver and load for every port, with a slew limit of 320 ps at SS. The top's
driver at each input should be no weaker than a BUFx4 and each output's load, wire
included, no more than 5 fF, or the copy's port timing must be run again with the real
figures.

Resets
------

Both resets are active low. core_rst_n is asynchronous, and fabric_rst_n is the AHB
HRESETn, released in step with fabric_clk.

=============  ===============================================================================
reset          synchronizers in the block
=============  ===============================================================================
core_rst_n     On core_clk, two flops with asynchronous set and reset clear query_tready,
               refill_tready and grad_tvalid at once and release two edges after core_rst_n
               rises. Two plain flops give the synchronous reset of every other core flop and
               force every clock gate open. A two-flop synchronizer on fabric_clk clears the
               fabric side of the crossings.
fabric_rst_n   The AHB register block uses it directly. It is registered once on fabric_clk
               and then enters a two-flop synchronizer on core_clk, which clears the core
               side of the crossings.
=============  ===============================================================================

The reset sequence is as follows.

#. Run both clocks.
#. Pull both resets low for at least 20 ns, which is 16 core_clk and 8 fabric_clk cycles.
   This covers the synchronizers of both domains and both handshakes.
#. Release fabric_rst_n on a fabric_clk edge, within its 1100 ps input budget. core_rst_n
   may be released at any time.
#. The core then requests its configuration, takes CONTROL and the seed, loads the seed
   and raises query_tready. STATUS.CORE_READY reads 1 from then on.

query_tready, refill_tready and grad_tvalid fall as soon as core_rst_n falls, with or
without a clock, so the neighbours see no transfer during a core reset. Either reset may
also be applied alone, with the effects given in the interface specification, Resets.
core_rst_n reaches asynchronous set and reset pins, so the top must drive it without
glitches. Its recovery slack into the synchronizer was +908.9 ps at SS (run signoff-1).

Scan
----

Full scan has eight chains, each from scan_in[n] to scan_out[n]. Chains 0 to 6 shift on
core_clk and chain 7 on fabric_clk, and no chain mixes clocks. Shift is timed at 100 MHz
(10 ns) on both clocks, with the scan port budgets given above.

=======  ==========  ================================
chain    clock       scan flops (run route-2)
=======  ==========  ================================
0 to 5   core_clk    1,766 each
6        core_clk    1,761
7        fabric_clk  263
=======  ==========  ================================

Of the block's flops, 12,620 are on chains (run route-2). The 38 flops with an
asynchronous set or reset are not on a chain. They are the 32 ahb_hrdata flops, the AHB
write flag, the two immediate flops of the core reset synchronizer and the query_tready,
refill_tready and grad_tvalid flops. The kit's scan flop has only an inverting output, so
the chains invert between stages. A gate-level shift of a random pattern and of a
four-state step passed on all eight chains (run route-2). The RTL ties scan_out low, so
the chains exist only in the layout netlist.

scan_en is high for the whole shift and low in function, and neither mode times it as a
data path. While high it holds both internal resets off and opens every clock gate. The
top must settle scan_en at every copy within one 10 ns shift cycle. Both resets should
stay high through scan test, since scan_en holds the internal resets off only while it is
high. The tester must clock fabric_clk as well as core_clk during shift, because chain 7
shifts on it.

Power grid
----------

The block has VDD and VSS only. Its supply pins in the LEF are the M8 and M9 straps over
the core. Pitches below are between straps of the same net, and the M8 and M9 straps
stand in VSS and VDD pairs with 1.6 um between them.

=========  ==========  ==========================  ==========  ============  ==========
layer      direction   use                         width (um)  spacing (um)  pitch (um)
=========  ==========  ==========================  ==========  ============  ==========
M1, M2     horizontal  rails along the rows        0.018                     0.54
M5         vertical    core straps                 0.12        0.072         5.4
M5         vertical    straps over each SRAM,      0.12        0.072         2.7
                       joining its M4 rails to M6
M6         horizontal  core straps                 0.288       0.096         5.4
M7         vertical    joins M6 to M8              0.544       0.48          21.6
M8         horizontal  top straps, supply pins     1.6         1.6           10
M9         vertical    top straps, supply pins,    1.6         1.6           10
                       bump landing
=========  ==========  ==========================  ==========  ============  ==========

The M8 and M9 pitch is that of ``flow/pdn.tcl``. Run route-2 was built with 21.6 um
instead, which left some VDD bumps without a strap.

For the IR drop the block assumes flip-chip bumps on a 50 um pitch counted from the die's
south-west corner, with 16 um pads, in a checkerboard with VDD on the corner bump (VDD
where column plus row is even). On this die that gives 20 bumps, 10 on each rail, in
four columns at x = 25, 75, 125 and 175 um and five rows at y = 25 to 225 um. The pads of
the east column reach past the core. The grid is aligned so that each pad covers two
straps of its own rail, and ``flow/pdn.tcl`` stops if any bump lacks one. A pad anywhere
else over the core still covers at least one strap of each rail, because it is wider than
the pair pitch.

The drop figures below hold only for this bump array. Copies placed on a pitch that is a
multiple of 50 um in both directions (for example 200 um by 250 um) and in the same
orientation all see it. A copy on another bump phase or mirrored is still fed on both
rails, but its drop must be analyzed again with the real bump positions.

======  ===============  =================  ==========================================
rail    drop             share of the 3%    worst place (um)
======  ===============  =================  ==========================================
VDD     28.5 mV, 4.07%   136%, over         under the logit buffer (120.3, 21.9)
VSS     14.6 mV, 2.09%   70%                a dot-stream clock buffer (92.7, 84.8)
======  ===============  =================  ==========================================

These are the figures of run signoff-1 on the old grid with 21.6 um top straps, where no
VDD strap crossed the three VDD pads at x = 125 um, so only 7 of the 10 VDD bumps fed the
block. The analysis is static at 0.70 V, with ideal sources where the M9 straps cross
each pad, and with the workload's power plus 2.0 mW for each fakeram_256x128 and 0.8 mW
for the logit buffer. The new grid has not been analyzed yet. The 3% counts from ideal
sources at the pads, so whatever the bumps, the package and the chip's own distribution
lose comes on top of the block's drop, and the chip's budget for each rail must hold both.

On the workload run the block takes 54.8 mW at TT, of which 24.1 mW is in the SRAMs,
10.5 mW in the clock network and 1.5 mW leakage (run signoff-1). The 32 copies take about
1.75 W on the same workload (run signoff-1).

Keep-outs and layers
--------------------

Signals are routed on M2 to M7 and reach the cells' M1 pins through vias only. M8 and M9
carry only VDD and VSS. The abstract LEF obstructs M1 to M9 and the implant layers over
the whole block, so the top places no cell inside the outline and routes no wire over
it, its own power grid included. Power reaches a copy only through the bumps on its M9
straps. Pins are reached from outside the outline, on M4 from the west and east and on M5
from the north. Note that the abstract's obstruction starts 0.187 um above the south die
edge, and the top should treat that strip as blocked as well. The halos around the SRAMs
(2 um beside and 2.16 um above and below each macro) lie inside the core and do not
concern the top.

What rests on the SRAM views
----------------------------

The ten SRAMs are fakeram_256x128 (the slot table and the eight row banks) and
fakeram_256x64 (the logit buffer). Their views are typical only and have no layout, so
the following figures are estimates.

* SRAM timing at SS and FF. The typical arcs are used at both corners under a 10% derate
  each way, twice that of the standard cells. The read path is 218 ps typical and 240 ps
  derated.
* The SRAMs' share of the power (24.1 mW of 54.8 mW, run signoff-1) and therefore the
  total.
* The IR drop, which adds fixed SRAM allowances to the workload's power.
* DRC and LVS inside the SRAMs. The GDS holds the fakeram cells empty, DRC took them as
  black boxes with their LEF pins, and LVS traced metal to their pins only.

Every port meets a flop, and grad_tready only enables the output register, so no port
path passes through an SRAM. The interface arcs of the Liberty models therefore do not
rest on the fakeram views.

Hand-off views
--------------

``make views`` writes the views from the final database, and ``make views-check`` compares
them with the routed block (``scripts/check_views.tcl``, last line PASS or FAIL).

==============  ==========================  ==================================  ==================================
view            file                        written by                          checked by
==============  ==========================  ==================================  ==================================
layout          6_final.gds                 ``make gds``, the stock stream-out  DRC on 92 of the die's 456
                                            with the fakeram cells empty        windows and LVS by traced metal
                                                                                (run signoff-1)
abstract        sse_engine.lef              ``flow/views.tcl``                  size, pins, edges, supplies and
                                            (write_abstract_lef)                obstructions against the DEF
                                                                                (views check, run route-2)
netlist         6_final.v                   ``make finish``                     equivalence with the RTL and gate
                                                                                simulation of all ten testbench
                                                                                runs (run signoff-1), ports
                                                                                against the DEF (views check,
                                                                                run route-2)
SDC, func       6_final.sdc                 ``flow/views.tcl`` (write_sdc at    sign-off of its source,
                                            SS from ``constraints/func.sdc``)   ``constraints/func.sdc``
SDC, shift      ``constraints/shift.sdc``   not written as a view               sign-off of the source
parasitics      6_final.spef                ``make finish``, the platform's     every net annotated at every
                                            extraction rules                    corner (run signoff-1)
Liberty         sse_engine_ss.lib,          ``flow/views.tcl``                  interface arcs against the block
                sse_engine_tt.lib,          (write_timing_model), one corner    at each corner (views check, run
                sse_engine_ff.lib           a session                           route-2)
==============  ==========================  ==================================  ==================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). One
SPEF serves all three, because the kit has one set of extraction rules. The models are
written without the SDC's driving cell and port load, so the top applies its own. They
list VDD and VSS as plain input pins. The hand-off SDC keeps the 5 fF port load and leaves
out the driving cell.

Margins for the models
~~~~~~~~~~~~~~~~~~~~~~

The views check of run route-2 found the abstract, the DEF and the netlist consistent,
and the models within 0.4 ps of the block on every arc but the minimum clock-to-output
when neither side is derated. It also found two limits of write_timing_model, which the
top must cover with margin until the models are built another way.

* The setup and hold times at the inputs carry no derate. Sign-off derates the data path
  and the clock path by 5% against each other, so the model is optimistic by 5% of the
  port's data path plus our clock insertion.
* Each arc has a single table, so the early clock-to-output takes the late values. The
  hold check at the receiver of an output is then optimistic.

The maximum clock-to-output needs no margin, because it is a cell delay that the top's
own 5% derate scales like any other.

=========================================  =========================  ===================
check at the top                           gap found (ps), SS, TT,    margin to add (ps),
                                           FF (run route-2)           SS, TT, FF
=========================================  =========================  ===================
setup and hold at core_clk inputs          20.7 to 25.9, 15.6 to      26, 19, 16
                                           19.0, 12.4 to 15.4
setup and hold at AHB inputs               8.9, 6.5, 5.1              9, 7, 6
hold at the receiver of a core_clk output  10.1, 7.2, 5.3             11, 8, 6
=========================================  =========================  ===================

Each gap was measured on one bit of its group (query_tdata[0] and grad_tready,
ahb_haddr[0] setup, grad_tdata[0]). For a port with a longer internal path the top should
take 5% of that path plus our insertion delay where it is larger. The AHB outputs were
not measured, and the same cause applies to them.

Open items
----------

* The VDD drop was 4.07% against 3% (run signoff-1). The grid of ``flow/pdn.tcl`` puts
  straps of each rail under every pad but has not been analyzed yet.
* Against a neighbour clocked at 350 ps, the gradient outputs of run route-2 miss hold by
  31.6 ps at SS and 34.8 ps at FF. The neighbour offset in the SDC lets the flow repair
  this in the next run.
* Nine pins were over the 320 ps slew limit at SS (worst 408.5 ps) and 58 ports met logic
  with no buffer (run signoff-1). The port buffers now go in at placement and the ECO
  stage repairs the slew, and neither has been through a full run yet.
* The pin positions move with the placement until the final run. Freezing them, for
  example from the final DEF, would let the chip plan its channels once.
* The models need the margins above until they carry the derate and separate early
  tables.
* The shift mode has no hand-off SDC. Both source SDC files take the mean arrival from
  the sign-off tool's sdc.tcl, so only the written func SDC stands alone.
* The hand-off SDC and the models are written without the driving cell, which moves the
  mean arrival and gives a neighbour offset of 120.2 ps at SS in the hand-off SDC against
  the 91.1 ps that the flow used (run route-2). The two must be made to agree.
* The fakeram views stand in for the real SRAMs, so the GDS is not complete and the
  figures listed under What rests on the SRAM views remain estimates.
* DRC ran on 92 of the die's 456 windows (run signoff-1).

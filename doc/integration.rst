Kahawai-SSE integration notes
=============================

``sse_engine`` is one flat ASAP7 block with a die of 182.412 um by 236.520 um. The core
(180.252 um by 234.360 um) sits 1.08 um inside the die on every side. The block holds the
whole sampled-softmax engine and its ten fakeram SRAMs. Its datapath runs on core_clk at
800 MHz at SS (0.63 V, 100 C) and its AHB-Lite register block on fabric_clk at 400 MHz.
The chip places 32 copies as hard macros from the abstract LEF. Each copy takes query and
refill packets from its embedding fetch unit on the west edge and sends gradients to its
gradient writer on the east edge. The register fabric and the chip's test logic connect
on the north edge, and the south edge has no pins. Signals are routed on M2 to M7, while
M8 and M9 carry only power, so the top routes nothing over a copy.

Release 1.1 is the one to integrate. It is the 1.0 database with ECO 1, which moves the
internal loads of four outputs off their port nets and puts a delay cell ahead of the
port buffer of 22 outputs (run record ECO 1 and release 1.1). The ECO moves no cell and
changes no clock cell, pin or port, so the pins and clocks below are those of 1.0. Its
rerouting moved the clock arrivals by up to 2 ps (given under Clocks). Every figure that depends on the layout names its run. Run clean-3 rebuilt 1.0 from
a clean checkout with the same figures as run clean-2, the 1.0 release run, and then ran
ECO 1, the hand-off views and both sign-off configurations. Figures marked clean-2 hold
for 1.1 unless a 1.1 figure (run clean-3) is given beside them. Run clean-1 was the
closure rebuild, and run route-2 and its sign-off run signoff-1 predate the closure fixes.
They are named only where a rule of the constraints still rests on them.
Rules taken from the constraints and the flow scripts carry no run name.

Pins
----

Every signal pin is a rectangle 0.084 um deep and 0.024 um wide at the die edge, on M4
on the west and east edges and on M5 on the north edge. Neighbouring pins are at least
two tracks (0.096 um) apart. ``flow/pins.tcl`` fixes the edge and the layer of every port
group, and it keeps core_clk and core_rst_n within 2 um of the core's mid-height
(116.26 um to 120.26 um above the south die edge). The pin placer then chooses the place
along the edge after a first global placement, from the cells that each pin connects to,
with the port buffers already in. The positions below are those of run clean-2, and
every pin sits where it sat in run clean-1. Positions are pin centres in um from the
die's south-west corner. The block has 897 signal pins and two supply pins (run clean-2).

The west edge carries 701 pins, all on M4. Positions are heights above the south die edge.

==================  ===  =====  =========================================================
ports               dir  count  span (run clean-2)
==================  ===  =====  =========================================================
refill_tdata        in   128    92 bits at 11.820 to 47.148, 22 bits at 206.124 to
                                221.868, and 14 bits spread between 53.964 and 201.132
refill_tuser        in   13     bits 0 and 1 at 28.140 and 30.252, bits 2, 3, 4 and 12
                                at 158.124 to 158.412, bits 5 to 11 at 223.788 to
                                234.444
query_tvalid        in   1      88.236
refill_tlast        in   1      88.620
refill_tready       out  1      88.812
refill_tvalid       in   1      89.100
query_tready        out  1      89.388
query_tlast         in   1      90.636
query_tdata         in   512    113.964 to 227.436
core_rst_n          in   1      116.268
core_clk            in   1      120.204
query_tuser         in   40     141.516 to 158.028
==================  ===  =====  =========================================================

The east edge carries 83 pins, all on M4. Positions are heights above the south die edge.

==================  ===  =====  =========================================================
ports               dir  count  span (run clean-2)
==================  ===  =====  =========================================================
grad_tdata          out  64     54.444 to 105.996
grad_tuser          out  16     75.276 to 107.436
grad_tready         in   1      79.884
grad_tvalid         out  1      79.980
grad_tlast          out  1      80.076
==================  ===  =====  =========================================================

The north edge carries 113 pins, all on M5. Positions are distances from the west die
edge.

==================  ===  =====  =========================================================
ports               dir  count  span (run clean-2)
==================  ===  =====  =========================================================
ahb_hrdata          out  32     4.332 to 19.500
ahb_hwdata          in   32     4.428 to 17.484
ahb_hreadyout       out  1      4.908
ahb_haddr           in   12     12.876 to 16.044
ahb_hsize           in   3      13.164 to 13.644
ahb_hsel            in   1      14.988
ahb_htrans          in   2      bit 1 at 15.084, bit 0 at 179.532
ahb_hready          in   1      15.180
ahb_hwrite          in   1      15.468
fabric_rst_n        in   1      19.308
fabric_clk          in   1      20.460
scan_out            out  8      88.044 to 88.716
ahb_hresp           out  1      88.908
scan_en             in   1      145.932
scan_in             in   8      178.764 to 179.436
ahb_hprot           in   4      179.628 to 179.916
ahb_hmastlock       in   1      180.012
ahb_hburst          in   3      180.108 to 180.300
==================  ===  =====  =========================================================

The unread AHB inputs (hburst, hprot, hmastlock and htrans[0]), the constant ahb_hresp,
and the scan_in and scan_out pins, whose chains are stitched only after the pins are
placed, have no cell to pull them. They sit at the north-east corner and in the middle
of the north edge. The scan output buffers go in at stitching, after the pins are
placed, so they did not move the pins. The top should still take the positions from the
final LEF or DEF of the run that it integrates.

Clocks
------

core_clk enters on the west edge on M4 at mid-height (120.204 um in run clean-2), level
with the central band that carries the datapath. fabric_clk enters on the north edge on
M5 among the AHB pins (20.460 um from the west die edge in run clean-2). The two clocks
are asynchronous, and every crossing inside the block is a handshake with held data or a
synchronizer, so the top needs no timing between them.

core_clk drives a tree of SLVT BUFx12 buffers to 12,362 registers and, through ten ICGx4
clock gates, to the SRAM clock pins. fabric_clk drives 296 registers (run clean-2). The
SRAMs clock 35.4 to 43.0 ps ahead of the register mean at SS and 25.2 to 30.7 ps ahead at
FF (run clean-2), which eases their input hold.

Insertion delays are in ps from the clock pin, as min, mean and max over the sinks, with
extracted parasitics and without derates. They are timed with the SDC's BUFx4 driving the
clock pin, as sign-off times them.

===============================  ======  ======================  ==========
sinks                            corner  min, mean, max (ps)     run
===============================  ======  ======================  ==========
core_clk, 12,362 registers       SS      232.3, 258.3, 282.7     clean-2
core_clk, 12,362 registers       TT      178.4, 197.8, 221.3     clean-2
core_clk, 12,362 registers       FF      147.5, 165.1, 188.6     clean-2
core_clk, 953 port registers     SS      241.3, 262.3, 282.7     clean-2
core_clk, 953 port registers     FF      155.7, 170.8, 188.6     clean-2
core_clk, 563 query registers    SS      252.8, 264.5, 281.7     clean-2
core_clk, 563 query registers    FF      161.4, 171.2, 187.8     clean-2
core_clk, 145 refill registers   SS      252.7, 276.9, 282.7     clean-2
core_clk, 145 refill registers   FF      161.3, 184.1, 188.6     clean-2
core_clk, 247 grad registers     SS      241.3, 248.4, 258.0     clean-2
core_clk, 247 grad registers     FF      155.7, 161.9, 167.4     clean-2
core_clk, 10 SRAM clock pins     SS      215.3, 219.0, 222.9     clean-2
core_clk, 10 SRAM clock pins     FF      134.4, 138.1, 139.9     clean-2
fabric_clk, 296 registers        SS      91.3, 97.7, 108.3       clean-2
fabric_clk, 296 registers        TT      69.1, 75.2, 85.5        clean-2
fabric_clk, 296 registers        FF      56.7, 62.9, 73.3        clean-2
core_clk, 12,362 registers       SS      234.3, 259.1, 283.1     1.1, clean-3
core_clk, 12,362 registers       FF      148.3, 165.7, 188.9     1.1, clean-3
===============================  ======  ======================  ==========

In 1.1 the ECO's rerouting moved the core_clk arrivals by up to 2 ps, and its port
registers lie 17.2 ps before to 24.0 ps after the register mean at SS and 9.7 ps before to
23.2 ps after it at FF (run clean-3).

The Liberty models carry the clock-tree path from an ideal edge at the pin instead, which
is how the top should count it under its own driver. The table gives the earliest and the
latest sink of each model (rising edge).

==========  ====================  ====================  ====================  ==========
clock       SS (ps)               TT (ps)               FF (ps)               run
==========  ====================  ====================  ====================  ==========
core_clk    184.0 to 258.3        144.3 to 207.6        121.2 to 180.1        clean-2
fabric_clk  78.4 to 100.2         60.5 to 80.4          50.8 to 70.1          clean-2
==========  ====================  ====================  ====================  ==========

The registers on the paths of each interface are counted separately, so the two that
serve two interfaces count in both. Comparing the latest core_clk register with the model's maximum, the BUFx4 at the pin
adds about 24 ps at SS and 8 ps at FF (run clean-2). Every register must clock at 350 ps
or less at SS, counted with the BUFx4, and the port registers must lie within 62.5 ps of
the register mean. In run clean-2 the clock skew across the block was 50.4 ps, the port
registers lay 17.0 ps before to 24.4 ps after the mean at SS, and the worst clock slew was
34.7 ps at TT against a limit of 60 ps.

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

The fetch unit and the gradient writer clock their port registers at 350 ps at SS, while
ours clock at a mean of 262.3 ps and all our registers at a mean of 258.3 ps (run
clean-2). The SDC therefore adds the neighbour offset, which is the neighbours' latency
minus our own mean register arrival, wherever it tightens a budget. That is the setup (-max) of every query, refill and gradient input and
the hold (-min) of every query, refill and gradient output. The looser sides (input hold
and output setup) stay as specified. The neighbours' latency is taken as 350 ps at SS,
268 ps at TT and 224 ps at FF, which is 350 ps scaled by our own tree's TT to SS and FF to
SS ratios of run signoff-1 (0.767 and 0.641). The SDC fixes these values. In run clean-2
the same ratios are 0.766 and 0.639. A session that times several corners takes the
largest offset, and the offset is zero before the clock tree exists.

============  ==========================  ============================  ==========
corner        mean register arrival (ps)  offset applied (ps)           run
============  ==========================  ============================  ==========
SS            258.3                       91.7                          clean-2
TT            197.8                       70.2                          clean-2
FF            165.1                       58.9                          clean-2
============  ==========================  ============================  ==========

Sign-off times one corner a session, so it applied each corner's own offset. The written
hand-off SDC ``6_final_func.sdc`` of run clean-2 is timed at SS and carries 91.677 ps,
written as 591.6772 ps on the query inputs, 541.6773 ps on the refill inputs, 716.6772 ps
on grad_tready and -91.6773 ps on the query, refill and gradient outputs. These neighbour
latencies are assumptions about the top. If the chip builds the neighbours' trees to other
latencies, the SDC must change with them.

``scripts/clock_insertion.tcl`` times the ports once more against virtual neighbour
clocks at 350 ps at SS and 224 ps at FF, on 1,564 port budgets, and wants at least 5 ps of
hold at every port, since flat timing at the top can take a few picoseconds from a
block's hold. Its worst slacks are below in ps, for 1.0 and 1.1.

===========  ======  ===========  ==========  ============  ===========  ==========
ports        corner  input setup  input hold  output setup  output hold  run
===========  ======  ===========  ==========  ============  ===========  ==========
query        SS      +200.6       +160.4      +621.0        +15.7        clean-2
query        FF      +430.2       +80.7       +663.5        +1.5         clean-2
refill       SS      +382.9       +160.2      +657.9        +28.0        clean-2
refill       FF      +558.4       +81.5       +709.2        +5.2         clean-2
gradient     SS      +90.7        +157.0      +392.1        +51.5        clean-2
gradient     FF      +311.9       +84.2       +499.9        +7.6         clean-2
query        SS      +205.2       +158.7      +531.7        +92.4        1.1, clean-3
query        FF      +433.1       +79.9       +608.1        +46.9        1.1, clean-3
refill       SS      +383.2       +159.2      +508.2        +147.0       1.1, clean-3
refill       FF      +560.8       +80.7       +646.9        +60.2        1.1, clean-3
gradient     SS      +90.8        +156.7      +383.3        +55.9        1.1, clean-3
gradient     FF      +312.2       +83.9       +499.1        +10.4        1.1, clean-3
===========  ======  ===========  ==========  ============  ===========  ==========

In 1.0 the worst output hold at both corners was query_tready. In 1.1 the HB2xp67 ahead
of its port buffer, and of those of refill_tready and 20 grad_tdata bits, leaves
grad_tdata[22] as the worst output hold (+10.4 ps at FF). The worst input setup is
grad_tready at SS in both. ``neighbour_ports_ss.tsv`` and ``neighbour_ports_ff.tsv`` in
the script's output folder give every port's figures.

The scan ports have a zero delay in function, with their paths bounded to one core
period, because they carry data only in shift. The scan ports of chains 0 to 6 and
scan_en count from core_clk, and scan_in[7] and scan_out[7] from fabric_clk. core_rst_n
is asynchronous. Its path inside the block is bounded to 1250 ps and has no hold check,
and the same holds for every path between the two clocks.

Sign-off timed both modes at SS, TT and FF with the neighbour offset in place. The block
met setup and hold everywhere, in 1.0 (run clean-2) and in 1.1 (run clean-3). The output
rows below are those of 1.0, and the ECO's delay cells raise the output hold and lower
the output setup of the 22 touched ports.

==============================  ===========  ===========  ===========  ==========
worst slack (ps)                SS           TT           FF           run
==============================  ===========  ===========  ===========  ==========
setup, function                 +47.7        +221.0       +300.3       clean-2
hold, function and shift        +21.6        +14.1        +4.4         clean-2
output hold, function           +33.2        +21.9        +13.0        clean-2
output setup, function          +318.0       +404.2       +452.6       clean-2
setup, shift                    +564.5       +763.0       +875.7       clean-2
core_rst_n recovery             +874.8       +965.8       +1014.8      clean-2
setup, function                 +47.8        +223.3       +300.4       1.1, clean-3
hold, function and shift        +20.8        +14.1        +4.4         1.1, clean-3
setup, shift                    +564.4       +763.0       +872.9       1.1, clean-3
==============================  ===========  ===========  ===========  ==========

Port cells
----------

Every input, the clock pins included, is driven by a BUFx4_ASAP7_75t_L (pin Y) in both
modes, and every output drives 5 fF. The sign-off limits (``signoff/sse_engine.limits.toml``)
fix the same driver and load for every port, with a slew limit of 320 ps at SS. The top's
driver at each input should be no weaker than a BUFx4 and each output's load, wire
included, no more than 5 fF, or the copy's port timing must be run again with the real
figures. In run clean-2 no pin exceeded the slew limit (worst 296.8 ps at FF, 282.3 ps at
SS). The models give the capacitance that the top's driver sees at each input, wire
included. It is at most 16.2 fF on the signal inputs (query_tvalid) and 15.6 fF on
core_clk (``sse_engine_ss.lib``, run clean-2).

Every switching port other than the clocks and the scan data ports gets a BUFx4 beside
its pin before global placement (``flow/port_buffers.tcl``), so it is placed and timed
through every later stage. Each scan_out pin gets its BUFx4 when its chain is stitched
(``flow/scan_stitch.tcl`` with ``flow/port_buffers.tcl``). Run clean-2 placed 869 port
buffers before global placement and 8 at stitching. The cells that the pins meet in that
run are listed below.

=====================================  =====  ===============================================
ports                                  count  first cell inside the pin (run clean-2)
=====================================  =====  ===============================================
inputs with hold delay                 697    HB4xp67 delay cell (two on query_tdata[51]),
                                              then the port's BUFx4 (all query_tdata,
                                              query_tuser and refill_tdata bits, 12
                                              refill_tuser bits, 4 ahb_haddr bits and
                                              fabric_rst_n)
other switching inputs                 53     the port's BUFx4
scan_en                                1      its port buffer, resized to BUFx16f
scan_in                                8      a BUFx16f wire buffer
core_clk, fabric_clk                   2      the root BUFx12 of the clock tree
unread inputs                          10     none (hburst, hprot, hmastlock, htrans[0],
                                              refill_tuser[11])
outputs other than scan_out            118    driven by the port's BUFx4; in 1.1 an
                                              HB2xp67 drives the BUFx4 of query_tready,
                                              refill_tready and 20 grad_tdata bits
scan_out                               8      driven by the BUFx4 added at stitching
=====================================  =====  ===============================================

No port meets logic in run clean-2. In run clean-1 the last flop of chain 7 drove
scan_out[7] directly, which failed sign-off and led to the scan output buffers.

The RTL reads query_tready, refill_tready, grad_tvalid and grad_tlast back. In 1.0 their
BUFx4 also drove those internal gates, which then saw the top's load on the port. In 1.1
the internal gates hang on the net ahead of the buffer, and every output buffer drives its
port alone (``scripts/port_drive.tcl``, run clean-3).

Hold repair uses the platform's HB delay cells. In run clean-2 it left 1,841 hold
buffers, all HB4xp67, against 1,754 in run clean-1 and 7,899 in run route-2. The largest
class is on the port paths, because the input budget's -min 0 leaves the query and refill
inputs short of hold at FF.

====================  =======  ======  =========  ==========
class                 buffers  share   endpoints  area (um2)
====================  =======  ======  =========  ==========
port paths            778      42.3%   778        79.40
scan shift (SI)       552      30.0%   551        56.34
other D pins          462      25.1%   495        47.15
SRAM inputs           49       2.7%    49         5.00
total                 1,841    100%    1,873      187.89
====================  =======  ======  =========  ==========

These are the figures of run clean-2 (``scripts/hold_buffers.tcl``). No hold buffer sits
on a clock crossing or the reset release.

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
#. Pull both resets low for at least 16 core_clk cycles and 8 fabric_clk cycles with both
   clocks running (20 ns at 800 and 400 MHz). This covers the synchronizers of both
   domains and both handshakes.
#. Release fabric_rst_n on a fabric_clk edge, within its 1100 ps input budget. core_rst_n
   may be released at any time.
#. The core then requests its configuration, takes CONTROL and the seed, loads the seed
   and raises query_tready. STATUS.CORE_READY reads 1 from then on.

query_tready, refill_tready and grad_tvalid fall as soon as core_rst_n falls, with or
without a clock, so the neighbours see no transfer during a core reset. Either reset may
also be applied alone, with the effects given in the interface specification, Resets.
core_rst_n reaches asynchronous set and reset pins, so the top must drive it without
glitches. A gate-level simulation of the final netlist found no unknown value on the
handshake and AHB outputs during reset or after release (run clean-2).

Scan
----

Full scan has eight chains, each from scan_in[n] to scan_out[n]. Chains 0 to 6 shift on
core_clk and chain 7 on fabric_clk, and no chain mixes clocks. Shift is timed at 100 MHz
(10 ns) on both clocks, with the scan port budgets given above.

=======  ==========  ===============================  ===========================
chain    clock       scan flops (run clean-2)         end to end (run clean-2)
=======  ==========  ===============================  ===========================
0 to 5   core_clk    1,766 each                       not inverted
6        core_clk    1,761                            inverted
7        fabric_clk  263                              inverted
=======  ==========  ===============================  ===========================

Of the block's 12,658 flops, 12,620 are on chains (run clean-2). The 38 flops with an
asynchronous set or reset are not on a chain. They are the 32 ahb_hrdata flops, the AHB
write flag, the two immediate flops of the core reset synchronizer and the query_tready,
refill_tready and grad_tvalid flops. The kit's scan flop has only an inverting output, so
the chains invert between stages and a chain with an odd number of flops inverts end to
end. A gate-level shift of a random pattern and of a four-state step passed on all eight
chains (run clean-2). The RTL ties scan_out low, so the chains exist only in the layout
netlist.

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

The M8 and M9 straps are placed from the bump array (``flow/bumps.tcl``, used by
``flow/pdn.tcl``). The block assumes flip-chip bumps on a 50 um pitch counted from the
die's south-west corner, with 16 um pads, in a checkerboard with VDD on the corner bump
(VDD where column plus row is even). On this die that gives 20 bumps, 10 on each rail, in
four columns at x = 25, 75, 125 and 175 um and five rows at y = 25 to 225 um. The pair
pitch of 10 um divides the bump pitch, and the straps are phased so that two straps of
each rail lie under every pad, in both directions. The stage stops if any bump lacks a
strap of its own rail. In run clean-2 every one of the 20 bumps had two straps of its
rail, and the LEF carries 18 M9 and 23 M8 straps of each rail.

The drop figures below hold only for this bump array. Copies placed on a pitch that is a
multiple of 50 um in both directions (for example 200 um by 250 um) and in the same
orientation all see it. A copy on another bump phase or mirrored is still fed on both
rails, because a pad anywhere over the core covers straps of both rails, but its drop
must be analyzed again with the real bump positions.

The analysis is static at 0.70 V, with ideal sources at 60 points of each rail (three
points on each of the two straps under each pad, ``signoff/power_sources.toml``), and
with the workload's power plus 2.0 mW for each fakeram_256x128 and 0.8 mW for the logit
buffer. The limit is 3% of 0.70 V (21 mV) on each rail.

======  ===============  ===============  ===================  ==============================
rail    drop             share of the 3%  left for the top     worst place (um)
======  ===============  ===============  ===================  ==============================
VDD     9.27 mV, 1.32%   44.1%            11.7 mV, 1.68%       a core_clk tree buffer,
                                                               clkbuf_6_3__f_core_clk_regs
                                                               (47.25, 86.13)
VSS     8.78 mV, 1.25%   41.8%            12.2 mV, 1.75%       the same buffer (47.25, 85.86)
======  ===============  ===============  ===================  ==============================

These are the figures of run clean-2. The 3% counts from ideal sources at the pads, so
whatever the bumps, the package and the chip's own distribution lose comes on top of the
block's drop. If the chip holds each copy to 3% in all, the top's share is what the
column "left for the top" gives, which is 55.9% of the budget on VDD and 58.2% on VSS.

On the workload run the block takes 54.6 mW at TT, of which 24.1 mW is in the SRAMs,
10.5 mW in the clock network and 1.5 mW leakage (run clean-2). The SRAM figure includes
the fixed allowances above (18.8 mW in all). The 32 copies take about 1.75 W on the same
workload (32 times the figure of run clean-2).

Keep-outs and layers
--------------------

Signals are routed on M2 to M7 and reach the cells' M1 pins through vias only. Run
clean-2 has no signal wire on M1, M8 or M9. M8 and M9 carry only VDD and VSS. The abstract
LEF obstructs M1 to M9 and the implant layers over the whole block, so the top places no
cell inside the outline and routes no wire over it, its own power grid included. Power
reaches a copy only through the bumps on its M9 straps. Pins are reached from outside the
outline, on M4 from the west and east and on M5 from the north. Note that the abstract's
obstruction starts 0.139 um above the south die edge (run clean-2), and the top should
treat that strip as blocked as well. The halos around the SRAMs (2 um beside and 2.16 um
above and below each macro) lie inside the core and do not concern the top.

What rests on the SRAM views
----------------------------

The ten SRAMs are fakeram_256x128 (the slot table and the eight row banks) and
fakeram_256x64 (the logit buffer). Their views are typical only and have no layout, so
the following figures are estimates.

* SRAM timing at SS and FF. The typical arcs are used at both corners under a 10% derate
  each way, twice that of the standard cells. The read path is 218 ps typical and 240 ps
  derated.
* The SRAMs' share of the power (24.1 mW of 54.6 mW, run clean-2) and therefore the
  total. Of the 24.1 mW, 18.8 mW is the fixed allowance and the rest comes from the
  typical Liberty.
* The IR drop, which adds the same allowances to the workload's power.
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
                                                                                (run clean-2)
abstract        sse_engine.lef              ``flow/views.tcl``                  size, pins, edges, supplies and
                                            (write_abstract_lef)                obstructions against the DEF
                                                                                (views check, run clean-2)
netlist         6_final.v                   ``make finish``                     equivalence with the synthesized
                                                                                netlist and with the RTL, and gate
                                                                                simulation of all ten testbench
                                                                                runs (run clean-2), ports against
                                                                                the DEF (views check, run clean-2)
SDC, func       6_final_func.sdc            ``flow/views.tcl`` (write_sdc at    sign-off of its source,
                                            SS from ``constraints/func.sdc``)   ``constraints/func.sdc``
SDC, shift      6_final_shift.sdc           ``flow/views.tcl`` (write_sdc at    sign-off of its source,
                                            SS from ``constraints/shift.sdc``)  ``constraints/shift.sdc``
parasitics      6_final.spef                ``make finish``, the platform's     every net annotated at every
                                            extraction rules                    corner (run clean-2)
Liberty         sse_engine_ss.lib,          ``flow/views.tcl``                  interface arcs against the
                sse_engine_tt.lib,          (write_timing_model and the         block's derated timing at each
                sse_engine_ff.lib           block's port figures), one corner   corner (views check, run
                                            a session, completed by             clean-3)
                                            ``flow/complete_model.py``
==============  ==========================  ==================================  ==================================

The views of 1.1 are written by the same scripts into the ECO's build folder
(``build/flow/results/asap7/sse_engine/eco1``) and passed the same checks in run clean-3:
sign-off of ``signoff/sse_engine_eco1.toml`` (DRC, LVS by traced metal, equivalence, gate
simulation, parasitics) and the views check (abstract, DEF, netlist and models). The
equivalence checks compare the netlists with scan_en low, so they leave out the eight
scan outputs. The comparison with the RTL rests on random simulation for 202 of its
39,762 compare points (run clean-2).

Each hand-off SDC is the mode's SDC as sign-off reads it, written out with the reference
register that it chose and the neighbour offset at SS, so it stands alone. It keeps the
BUFx4 driving cell and the 5 fF port load. The Liberty corners are SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C). One SPEF serves all three, because the kit has one
set of extraction rules. The models are written without the SDC's driving cell and port
load, so the top applies its own. They list VDD and VSS as plain input pins.

Timing models
~~~~~~~~~~~~~

write_timing_model leaves two gaps, which ``flow/complete_model.py`` closes from the
block's own timing, measured in the same one-corner session
(``sse_engine_CORNER_block.txt``).

* It times the block without derates, so its setup and hold at the inputs lack the 5%
  that sign-off puts between the data path and the clock path. The completed model adds
  each port's derate share, measured on the block.
* It writes one table an edge from the late paths, and the top reads it for the early
  clock-to-output too. The early paths are faster (18.2 ps at SS on grad_tdata[0]),
  because the timer takes the low end of each pin's capacitance range there. The completed
  model adds an early arc to each output, marked ``sdf_cond : "early"`` so that a timer
  keeps both arcs, and takes the later arc for setup and the earlier for hold.

The clock-to-output arcs carry no derate share, because the top derates them as its own
cells. The completed values are exact at the SDC's 5 fF port load, and at other loads the
tables keep write_timing_model's slopes. The raw models stay beside the completed ones
(``sse_engine_CORNER_raw.lib``) and fail the views check, with 44 misses in run clean-3.

The views check of run clean-3 compared 1.1's models with the block, both timed with our
derates as the top and sign-off time them, at nine arcs a corner. A model may be
pessimistic by 5 ps or 2% at most and never optimistic. Without derates on either side a
model must still not be optimistic. Figures are in ps, a setup or hold figure being the
time that the port needs before or after the clock edge at the pin.

========================================  ======  ======  ======  ======  ======  ======
arc (derated, model / block)              SS              TT              FF
========================================  ======  ======  ======  ======  ======  ======
query_tdata[0] setup                      -11.6   -11.6   -39.4   -39.4   -51.6   -51.6
query_tdata[0] hold                       101.0   101.0   97.6    97.6    97.3    97.2
grad_tready setup                         164.1   164.1   92.3    92.2    56.0    55.9
grad_tdata[0] clock to output             483.3   483.3   355.3   355.2   284.3   284.3
grad_tdata[0] clock to output, early      399.8   399.9   298.7   298.7   242.1   242.2
ahb_haddr[0] setup                        73.9    73.8    40.6    40.6    24.1    24.0
ahb_haddr[0] hold                         6.8     6.8     14.2    14.2    21.2    21.2
ahb_hrdata[0] clock to output             231.6   231.6   166.9   166.8   131.0   131.0
ahb_hrdata[0] clock to output, early      194.6   194.7   142.2   142.2   112.8   112.8
========================================  ======  ======  ======  ======  ======  ======

The top needs no margin of its own for the models. For an arc that the check does not
compare, the completion rests on the same measurement of the block, run over every port.

900 MHz grade
-------------

The 900 MHz grade is the same block closed at 1111 ps at SS, so a chip can place either
grade in the same spot. Its abstract equals 1.1's, supply straps included: every signal
pin has 1.1's layer and rectangle, and the M8 and M9 straps that carry VDD and VSS are
unchanged (``make lef-check`` in run clean-4, 899 pins and 979 shapes). The pins above
therefore hold for the grade too. The grade's views are written by the same scripts from
the slew ECO's database into ``build/g900/flow/results/asap7/sse_engine/g900_slew`` and
carry the same file names.

Both grades define the cell ``sse_engine``, so a top links the Liberty, netlist and GDS
of one grade for all its copies, and times core_clk at 1250 ps with 1.1's views or at
1111 ps with the grade's. The port budgets, the neighbours' latencies and the fabric
clock are those of 1.1. The hand-off SDC of the grade differs from 1.1's in the core
period and the one-period bounds only, and it carries the grade's own neighbour offset.
It keeps fabric_clk at 2500 ps. Sign-off timed the grade with fabric_clk at 2220 ps, the
locked testbench's fabric period at the grade's core period, which holds every fabric path
to less time than 2500 ps gives, so a top may run fabric_clk at any period from 2220 ps to
2500 ps with the same views.

The grade's tree comes out a few picoseconds earlier than 1.1's (run clean-4, from
``make g900-own``, in ps):

===============================  ======  ======================  ===============
sinks                            corner  min, mean, max (ps)     run
===============================  ======  ======================  ===============
core_clk, 12,362 registers       SS      224.8, 256.1, 286.6     grade, clean-4
core_clk, 12,362 registers       FF      145.0, 163.8, 195.2     grade, clean-4
core_clk, 953 port registers     SS      224.8, 262.4, 286.6     grade, clean-4
core_clk, 953 port registers     FF      145.4, 172.4, 195.2     grade, clean-4
core_clk, 10 SRAM clock pins     SS      205.7, 228.0, 247.3     grade, clean-4
core_clk, 10 SRAM clock pins     FF      130.8, 146.9, 162.7     grade, clean-4
===============================  ======  ======================  ===============

The port registers lie 31.3 ps before to 30.5 ps after the register mean at SS and 18.3 ps
before to 31.4 ps after it at FF, within the grade's 55.6 ps. Against the neighbours'
clocks the worst input setup is grad_tready at SS (+21.2 ps) and the worst output hold is
grad_tdata[46] at FF (+30.0 ps). The grade's output buffers drive only their port from
placement on (``scripts/port_drive.tcl``: 126 of 126).

Dual-stream derivative
----------------------

The derivative is a second cell, ``sse_engine_dual``, so a chip can hold it beside 1.1 or
the grade. Its ports, clocks, port budgets and neighbour latencies are those of 1.1, and
its views carry the same file names with the cell's name in front
(``sse_engine_dual.lef``, ``sse_engine_dual_ss.lib`` and so on). Its die is 191.916 um
by 249.480 um (47,879.2 um2). Every signal pin keeps 1.1's side, layer and place in the
order along its edge. Its position is 1.1's scaled by the ratio of the core sizes (1.0527
along the north edge, 1.0553 along the west and east edges) and moved to the nearest track
of its layer, so a channel planned for 1.1 meets the same pins in the same order, further
apart. The M8 and M9 supply straps follow the 50 um bump array over the larger die, as in
1.1. The derivative's insertion delay, port-register arrivals and views are not final yet:
at global route the tree reached the core registers at 316.4 ps on average at SS (282.3 to
350.0 ps on estimated wires), about 30 ps later than 1.1's at the same stage.

Open items
----------

* The dual-stream derivative has no final database or views yet. Its figures for a top
  (insertion delay, port arrivals, power, IR drop and the timing models) are still to be
  measured on the routed block.

* The completed model arcs are exact at the SDC's 5 fF port load. At other loads they keep
  the slopes of write_timing_model's tables, and the early arcs reuse the late transition
  tables.
* The hand-off SDC holds the SS offset (91.7 ps in run clean-2). A top that times TT or
  FF from it gets a tighter budget than sign-off used at those corners (70.2 ps and
  58.9 ps).
* The neighbour latencies at TT and FF rest on the tree ratios of run signoff-1, which
  differ from those of run clean-2 by 0.002 at most.
* The pin placer still chooses the pin positions from each run's placement. Freezing
  them, for example from the DEF of run clean-2, would let the chip plan its channels
  once.
* The IR drop holds only for the bump array assumed here. A copy on another bump phase
  or orientation needs its own analysis.
* The fakeram views stand in for the real SRAMs, so the GDS is not complete and the
  figures listed under What rests on the SRAM views remain estimates. They rest on
  typical-only views.
* DRC ran on 92 of the die's 456 windows (run clean-2).

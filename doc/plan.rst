Kahawai-SSE design plan
=======================

The engine computes the sampled-softmax loss and the logit gradients for one training
core. For every query it draws 128 negative catalog items from 512 resident slots,
gathers their embedding rows, takes dot products against the query vector, reduces the
corrected logits to a log-sum-exp (LSE), and streams one gradient per item back out,
followed by the positive's gradient and a summary beat with LSE and loss. The block
`sse_engine` is one flat ASAP7 level of about 50,000 placed cells and ten SRAM macros,
closed at 800 MHz (1250 ps) at SS (0.63 V, 100 C). Ports, registers and stream formats
are given in the interface specification (doc/interface.rst). This document gives the
arithmetic, the pipeline, the clocking, the floorplan and the verification plan.

Throughout, a fixed-point value written Q.16 is a two's complement integer in units of
2^-16. ``>>`` on a signed value is an arithmetic shift (floor), and on an unsigned value a
truncating shift.

Arithmetic
----------

The Python model (model/) implements every rule in this section exactly, and the RTL
must give the same bits.

BF16 inputs
~~~~~~~~~~~

A BF16 element has sign ``s``, biased exponent ``e`` (8 bits) and fraction ``f`` (7
bits). An element with ``e = 0`` (zero or subnormal) is taken as zero. An element with
``e = 255`` (infinity or NaN) is taken as the largest finite value of its sign
(``e = 254``, ``f = 127``). No other input value is special.

Beat dot product
~~~~~~~~~~~~~~~~

A row is four 128-bit words. Word ``w`` holds elements ``8w`` to ``8w+7``, element
``8w+k`` in bits ``[16k+15:16k]``. The query vector is read the same way, so lane ``k``
of beat ``w`` multiplies row element ``8w+k`` by query element ``8w+k``.

For each lane with both factors non-zero the exact product is

* ``P = (128 + fa) * (128 + fb)``, an unsigned integer in [2^14, 2^16)
* ``ek = ea + eb`` (biased exponents added, 9 bits)
* ``sk = sa xor sb``

so that the product's value is ``P * 2^(ek - 268)``. Lanes with a zero factor
contribute nothing and take no part in the maximum.

Let ``emax`` be the largest ``ek`` of the beat. If no lane contributes, the beat's value
is +0.0. Otherwise each product is placed in a 48-bit window and aligned::

    A = (P << 32) >> (emax - ek)       (unsigned, 48 bits, zero for shifts of 48 or more)
    Sum = sum over lanes of (sk ? -A : A)   (signed, 52 bits is enough)

The beat's value is ``Sum * 2^(emax - 300)``. Note that the magnitude is truncated
before the sign is applied, so a negative product is truncated towards zero.

The beat is rounded to FP32 by the rule ``fp32_round`` below.

FP32 rounding and addition
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fp32_round(v)`` turns an exactly known real value ``v`` into FP32:

1. If ``v = 0`` the result is +0.0.
2. The magnitude is rounded to 24 significant bits, round to nearest, ties to even,
   with an unbounded exponent.
3. If the rounded magnitude is 2^128 or more, the result is the largest finite FP32
   value with the sign of ``v`` (``0x7F7FFFFF``, or ``0xFF7FFFFF``).
4. If the rounded magnitude is below 2^-126, the result is +0.0.

``fp32_add(a, b)`` is ``fp32_round(a + b)`` on the exact sum. Its operands are never
subnormal, infinite or NaN, because every value that reaches it came from
``fp32_round``.

A row's logit is ``z = fp32_add(fp32_add(fp32_add(b0, b1), b2), b3)``, where ``bw`` is
beat ``w`` rounded to FP32. This order is fixed.

Base-2 logit
~~~~~~~~~~~~

The corrected logit in base 2 is ``x = z * log2(e) - log2 q``, held as a 26-bit Q.16
value (range [-512, 512)). With ``z`` = (s, e, f) as FP32 and ``log2q`` the 16-bit
two's complement field of the slot entry or the query's tuser (units of 2^-10):

1. If ``e = 0``, ``y = 0``. Otherwise ``M = 2^23 + f`` and ``Y = (M * 94548) >>
   (150 - e)`` for ``e < 150`` (the shift gives 0 at 64 or more). For ``e >= 150`` the
   value is out of range and ``Y`` is taken as 2^26. 94548 is ``round(log2(e) * 2^16)``.
2. ``y = s ? -Y : Y``.
3. ``x = clamp(y - (log2q << 6), -2^25, 2^25 - 1)``.

Clamping ``Y`` to 2^26 before the subtraction does not change ``x``, so the RTL may
limit its width there.

Exponential table
~~~~~~~~~~~~~~~~~

``exp2_frac(t)`` for a 16-bit fraction ``t`` in [0, 2^16) uses the 65 values
``A[k] = floor(2^(19 + k/64) + 0.5)`` for k = 0 to 64 (A[0] = 524288,
A[64] = 1048576; the 64 stored entries are k = 0 to 63)::

    i = t >> 10,   r = t & 1023
    exp2_frac(t) = A[i] + (((A[i+1] - A[i]) * r) >> 10)

The result lies in [2^19, 2^20) and stands for 2^(t / 2^16) in units of 2^-19.

Logarithm table
~~~~~~~~~~~~~~~

``B[k] = floor(log2(1 + k/64) * 2^16 + 0.5)`` for k = 0 to 64 (B[0] = 0,
B[64] = 65536). For a 16-bit fraction ``g``::

    i = g >> 10,   r = g & 1023
    log2_frac(g) = B[i] + (((B[i+1] - B[i]) * r) >> 10)

Both tables are given in full in the model (``model/sse_model.py``), and the RTL holds
the same values.

Exponent merge
~~~~~~~~~~~~~~

Each term with base-2 logit ``x`` enters as ``xi = x >> 16`` (10-bit signed) and
``m = exp2_frac(x & 0xFFFF)`` (20 bits). The running state is an exponent ``E``
(10-bit signed), a 28-bit unsigned sum ``S`` and a flag that says whether any term has
been merged. The first term sets ``E = xi`` and ``S = m``. Each later term is merged in
one cycle::

    if xi > E:   S = (S >> min(xi - E, 31)) + m;   E = xi
    else:        S = S + (m >> min(E - xi, 31))

The value held is ``S * 2^(E - 19)``. Both shifts truncate, so the result depends on
the order of the terms. ``S`` never overflows: every ``m`` is below 2^20, and at most
129 terms are merged.

Merge order. The unmasked negatives of a query are merged in draw order. The state
after the last of them is saved as ``T`` (the negatives' sum), and the positive is then
merged as the last term, giving the full sum ``S``. A query whose 128 draws are all
masked has an empty ``T``.

The log of a merge state ``(E, S)`` is ``L2(E, S)``. ``S`` is at least 2^19, because
every term is. With ``p`` the position of the leading one of ``S`` (19 to 27) and
``g = ((S << (27 - p)) >> 11) & 0xFFFF``::

    L2(E, S) = ((E + p - 19) << 16) + log2_frac(g)      (Q.16)

``LSE2 = L2(E, S)`` for the full sum, except that ``LSE2 = x_pos`` when ``T`` is empty.
``log2T = L2(E_T, S_T)`` when ``T`` is not empty.

Gradients
~~~~~~~~~

``bf16_exp2(d)`` for a Q.16 value ``d <= 0``: ``di = d >> 16``, ``m =
exp2_frac(d & 0xFFFF)``, ``be = di + 127``. The 20-bit ``m`` (leading one at bit 19) is
rounded to 8 significant bits, to nearest with ties to even: ``q = m >> 12`` and the
remainder ``m & 0xFFF`` is compared with 0x800. If the rounding carries ``q`` to 256,
``q = 128`` and ``be = be + 1``. If ``be <= 0`` the result is +0.0 (0x0000); otherwise
it is ``(be << 7) | (q & 0x7F)``.

* Unmasked negative with base-2 logit ``x``: ``d = min(x - LSE2, 0)`` and the pair's
  value is ``bf16_exp2(d)``. This is p minus a label of 0.
* Masked negative: +0.0 (0x0000).
* Positive: +0.0 when ``T`` is empty. Otherwise ``d = min(log2T - LSE2, 0)``, and the
  value is ``bf16_exp2(d)`` with the sign bit set (0x0000 if the magnitude is zero).
  This is ``p - 1 = -T/S``, computed from the negatives' own sum and rounded to BF16
  once, so it never takes the wrong sign.

Summary beat
~~~~~~~~~~~~

``fp32_fixed(v)`` for a signed integer ``v`` in units of 2^-32 is ``fp32_round(v *
2^-32)``. With ``K = 45426`` (``round(ln 2 * 2^16)``):

* ``LSE = fp32_fixed(LSE2 * K)``
* ``loss = fp32_fixed(max(LSE2 - x_pos, 0) * K)``

Both are in natural-log units. The loss is never negative, and it is +0.0 exactly when
every draw was masked.

Sampler
~~~~~~~

The generator is the 64-bit xorshift with shifts 13, 7 and 17::

    s = s ^ (s << 13);   s = s ^ (s >> 7);   s = s ^ (s << 17)     (mod 2^64)

Each draw takes one step and then uses ``i = s[63:55]`` (a slot, 0 to 511) and
``u = s[54:40]`` (15 bits). The slot entry of ``i`` gives its alias slot and threshold.
The draw keeps ``i`` when ``u < threshold`` and takes the alias slot otherwise. The
chosen slot's entry gives the catalog ID and ``log2q``, and the chosen slot is also the
row number. A draw whose catalog ID equals the query's positive ID is masked.

Loading a seed sets ``s`` to the seed, or to ``0x9E3779B97F4A7C15`` when the seed is zero.
The seed is loaded after a core reset, and again at the next query boundary after a new
seed arrives (see doc/interface.rst). Query number ``n`` after a load uses steps
``128n + 1`` to ``128n + 128``. Masked draws use their steps like any other draw.

Pipeline
--------

The units and their order are shown below. Every stage is registered for a 1250 ps
cycle. The widths in the table are those of the interfaces between the units.

.. code-block:: text

   query_in --> alias_sampler --> gather_sched --> bank_mux --> dot_stream x2 --> reorder
                  (xorshift64)        |                                              |
   refill_in --> slot table, row banks                                               v
                                                 grad_out <-- grad_pass <-- lse_unit
                                                                  ^            |
                                                                  +-- logit_buffer

======================  ======================================================================
unit                    operation
======================  ======================================================================
query_in                Input register and a two-entry query buffer (query vector, positive
                        row, positive ID and log2q). Entry ``tag`` (0 or 1) is freed once the
                        last beat of its last row has entered a dot stream.
refill_in               Routes each refill word to a row bank or to the slot table. Once
                        refill_tvalid is seen, no further query packet is started, the queries
                        already taken finish all their SRAM reads, and the packet is then
                        written, one word a cycle, to its tlast.
xorshift64              One step per draw, loaded with the seed.
alias_sampler           Two slot-table reads per draw (slot ``i``, then the chosen slot),
                        one read a cycle, so one draw every two cycles. Before the first draw
                        of a query it allocates the query's positive entry in the reorder
                        buffer, then one entry per draw, in draw order.
gather_sched            Eight pending rows (positive or unmasked draw), each with its bank,
                        query tag and reorder index. Each of the two streams takes a row for
                        four cycles (one word a cycle). A free stream takes the oldest pending
                        row whose bank the other stream is not reading. Positive rows come from
                        the query buffer and need no bank. Masked draws are never read.
bank_mux                For each stream, an 8-to-1 select of 128 bits (four to one within each
                        macro band, then two to one), plus the positive row, registered.
dot_stream              Eight BF16 lanes against the query vector of the row's tag, the beat
                        sum, its FP32 rounding and the FP32 accumulation of four beats.
reorder                 32 entries in allocation order. Masked draws are complete when
                        allocated, rows when their logit arrives. Entries leave in order.
lse_unit                Base-2 conversion, exp2 table, the one-cycle exponent merge, the saved
                        negatives' sum ``T``, and ``L2`` of ``T`` and ``S`` at query end.
logit_buffer            fakeram_256x64 and its port arbiter. Entry ``128 * tag + (draw - 1)``
                        holds the ID (bits 23:0), x (bits 49:24) and the mask flag (bit 50).
                        Writes use even cycles and reads odd ones, with a four-entry write
                        FIFO. A write for a tag waits until the previous query of that tag has
                        read the same entry.
grad_pass               When LSE2 is known it forms the positive pair, LSE and loss and queues
                        them with the query's stall count (a queue of four). The second pass
                        then reads the 128 entries, one every two cycles, and emits the pairs.
grad_out                Output register and a two-beat skid buffer. grad_tready enables the
                        output register directly.
ahb_regs                AHB-Lite slave on fabric_clk, with the configuration and status
                        crossings.
======================  ======================================================================

Rate
~~~~

A query is 129 rows of four beats, 516 stream cycles, so two streams need 258 cycles.
Because each row carries its tag, the last row of one query and the positive of the next
can share a four-cycle slot, and intervals alternate between 256 and 260 cycles. The
slot table needs 256 reads a query. When a stream idles because the pending rows' banks
are busy, the gather queue fills, and with eight rows pending almost any row can be
issued, so conflict losses stay small. The stated rate at two streams is therefore one
query every 260 cycles without conflicts and 300 on average under random draws. With
one stream a query takes 516 cycles, and the goals scale to 520 and 600 cycles. With
three streams the slot table limits the rate to 256 cycles, and the goals are 258 cycles
without conflicts and 298 on average, the two-stream goals scaled by 256/258.

A conflict stall is a cycle in which a stream could start a row, starts none, and at
least one row is pending (every pending row's bank is then busy). It is counted once
for each idle stream and charged to the query of the oldest pending row. The count is
final when that query's last row has been issued, and it saturates at 8191.

Logit buffer port
~~~~~~~~~~~~~~~~~

The single-port logit buffer sees 128 writes and 128 reads a query, 256 accesses in
about 258 cycles. Writes take even cycles and reads odd ones. The second pass of query
N runs during the first pass of N+1, so the two use different halves. When grad_tready
is held low the second pass stops first, then writes back up into lse_unit, reorder and
gather_sched, and finally the query port stops accepting. Three queries are live at a
boundary, so every per-query value (positive ID and x, LSE2, log2T, stall count) is
queued with its query.

Loops
~~~~~

The exponent merge is the one single-cycle loop, and it closes with no timing exception.
The FP32 beat accumulation is a chain of three adders with later beats delayed to meet
the running sum.

Size parameter
~~~~~~~~~~~~~~

``GATHER_STREAMS`` (1 to 3, default 1) sets the number of dot streams and bank-mux
outputs. The choice after trial synthesis is recorded under Implementation.

Clocks, resets and crossings
----------------------------

Everything runs on core_clk except ahb_regs, which runs on fabric_clk. The two clocks
are asynchronous.

Resets
~~~~~~

core_rst_n enters a reset synchronizer with two outputs. The first asserts at once and
releases after two core_clk edges; it drives the asynchronous reset of the three port
handshake flops (query_tready, refill_tready, grad_tvalid), so they are low for the
whole reset with or without a clock. The second asserts and releases only on core_clk
edges, two edges after the raw reset changes, and is the synchronous reset of every
other core flop and the forced-open input of every clock gate. Because every
synchronous-reset flop and clock-gate enable sees the reset on the same edge, a write in
progress to a slot table or row bank completes at its own address or not at all, and a
gate never changes while its latch closes. The few cycles in which the core runs after
the ports have closed do no harm, since no new transfer can be accepted.

fabric_rst_n is the AHB HRESETn, released in step with fabric_clk, and ahb_regs uses it
directly. Each reset also enters a synchronizer in the other domain, where it clears
only that side's request and acknowledge flops: core_rst_n raw, and fabric_rst_n after
one fabric_clk register. The port's 1100 ps budget counts from the mean fabric_clk
arrival, so a path from the port itself into a core synchronizer could not also meet
the 1250 ps crossing bound; from the register it can (found at global route, run grt-1). Held data registers of a
crossing have no reset.

The minimum reset length and the behaviour of each reset are given in
doc/interface.rst.

Crossings
~~~~~~~~~

======================  ==========================  =========================================
crossing                direction                   scheme
======================  ==========================  =========================================
configuration           fabric to core              request and acknowledge, held data
status and counters     core to fabric              request and acknowledge, held snapshot
error events            core to fabric              level held in the core until the fabric
                                                    side has set its sticky bit and
                                                    acknowledged, one pair of flops per error
reset of the other      each way                    two-flop synchronizer
domain
======================  ==========================  =========================================

An error level is raised by the first error event and stays high until the
acknowledge returns, so any number of events in consecutive core cycles sets the sticky
bit once and none can be missed.

Clock gates
~~~~~~~~~~~

Clock gates (the kit's ICG cell behind the ``clock_gate`` wrapper, test enable scan_en)
gate each dot stream, the LSE unit, the gradient pass, the query buffer loads and each
SRAM by its access enable. A synchronous reset forces every gate open so that the gated
flops see the reset.

Scan
----

Full scan in eight chains, seven on core_clk and one on fabric_clk, with no chain
mixing clocks. Flops are changed to the kit's scan flop by script after floorplan and
stitched by location after global placement. The scan flop has only an inverted output,
so chains invert. The reset synchronizer flops keep their asynchronous reset and are
not on a chain. No chain ends on a synchronizer's first stage. scan_out is tied low in
the RTL until stitching.

Timing budgets
--------------

==============================  ===========================================================
item                            value
==============================  ===========================================================
core_clk period                 1250 ps, setup uncertainty 40 ps, hold 10 ps
fabric_clk period               2500 ps, setup uncertainty 75 ps, hold 10 ps
shift mode                      10 ns on both clocks, scan ports 3000 ps
derates                         5% early and late on cells and nets, 10% on the SRAMs,
                                whose Liberty is typical only
SRAM                            218 ps clock to read data typical, 240 ps derated; 50 ps
                                setup and hold on every input
query and refill ports          500 ps and 450 ps, inputs and outputs, against the mean
                                clock arrival at the registers
gradient ports                  625 ps
AHB ports and fabric_rst_n      1100 ps against the mean fabric_clk arrival
crossings and core_rst_n        at most 1250 ps, with no hold check
core_clk insertion delay        350 ps or less at SS
port register arrival           within 5% of the period (62 ps) of the mean
neighbour ports                 setup and hold of every port class met against the
                                neighbours' clock, 350 ps at SS and 224 ps at FF
SLVT share                      at most 32% of cells
==============================  ===========================================================

A core stage has about 1,060 ps for logic and wire, once clock-to-output (about 60 ps),
setup (about 30 ps), the 40 ps uncertainty and the 5% derate are taken. The merge loop
needs a 10-bit compare (about 100 ps), a 28-bit align shift (150 ps), a 28-bit add
(200 ps) and the state multiplexers. The bank read path is 240 ps of SRAM and about
100 ps of wire to the first bank-mux register.

The merge loop closes in one cycle with no timing exception. On the final database (run
clean-2) its worst setup slack is +183.4 ps at SS and +640.3 ps at FF, and its worst hold
slack +94.0 ps at SS and +39.9 ps at FF.

The fetch unit and the gradient writer balance their port registers to 350 ps at SS.
Timing our ports only against our own mean arrival would hide a mismatch: with a mean
of 250 ps, query_tready would change 65 ps after our edge but 35 ps before the fetch
unit's, and grad_tready would lose 100 ps of its budget. The functional SDC therefore
adds the difference between the neighbours' latency and our own mean arrival to the port
budgets wherever it tightens them, which is the setup of every input and the hold of
every output. Where it would loosen a budget (input hold, output setup), the budget
stays as specified. The neighbours' latency is 350 ps at SS. At TT and FF it is taken as
350 ps scaled by our own tree's TT to SS and FF to SS ratios of run signoff-1 (0.767 and
0.641), which gives 268 ps and 224 ps, since both trees are built from the same buffers
and wires. A project script times the ports once more against virtual neighbour clocks
at these latencies, at SS and FF.

We considered building the tree later instead, with the port registers near 350 ps.
Every register must stay at 350 ps or less at SS, and sign-off holds the port registers
within 62 ps of the mean, so such a tree would have to span about 290 to 350 ps. Our
tree spans 62 ps at a mean near 260 ps (run signoff-1), and moving it would take about
90 ps of delay at the root and leave no margin under the cap. The offset in the SDC keeps
the tree short and meets all three conditions: the cap, the port registers' spread, and
the neighbours' setup and hold.

900 MHz grade
~~~~~~~~~~~~~

The grade is the same block, outline and pins closed at 1111 ps at SS, so that a chip can
take either grade in the same place. Only the budgets that follow the core period change:

==============================  ======================  ======================
item                            800 MHz (1.1)           900 MHz grade
==============================  ======================  ======================
core_clk period                 1250 ps                 1111 ps
fabric_clk period in sign-off   2500 ps                 2220 ps (flow and hand-off: 2500 ps)
crossings and core_rst_n        at most 1250 ps         at most 1111 ps
port register arrival           62.5 ps of the mean     55.6 ps of the mean
stage for logic and wire        about 1,060 ps          about 920 ps
==============================  ======================  ======================

The port budgets stay as they are, because they come from the neighbours'
clock-to-output and wires, and so do the neighbours' latencies, the insertion cap, the
uncertainties, the SLVT share and the IR-drop limit. Clock-to-output, setup, the 40 ps
uncertainty and the clock's derate do not shrink with the period. The stage is therefore
1111 - 190 + 7, about 920 ps, and not the 950 ps that scaling the whole 800 MHz stage
would give (DR-18). Each path of 1.1 keeps its slack less 139 ps, which is how the grade's
first placement was judged (runs/14_g900.rst). On 1.1 the dot product's FP32 adder
(+47.8 ps), the pending-flag update of the logit buffer (+49.0 ps) and grad_tready
against the gradient writer's clock (+90.8 ps) projected to -91, -90 and -48 ps.

The grade starts from the frozen RTL and the 800 MHz floorplan. Its synthesis maps for
delay at 1111 ps, since the stock mapping left the FP32 adder's carry as a chain of MAJ
cells. Its output port buffers drive only their port from the start, which ECO 1 mended
in 1.1. The constraints of both modes differ from the 800 MHz ones only in the core
period and the one-period bounds.

Sign-off times the grade's func mode with fabric_clk at 2220 ps
(``g900/constraints/func_signoff.sdc``). The locked testbench runs fabric_clk at 2.0037 core
periods, 2.226 ns at 1.111 ns, and sign-off's bench and workload apply the design
description's periods, with no clock faster than its SDC's. The limits' 2500 ps is the
longest fabric period, so 2220 ps is within them, and it takes margin away on every fabric
path: the AHB ports keep their 1100 ps external delays, so the inside gets 280 ps less, the
crossings keep their 1111 ps bounds, and the workload's power counts the faster fabric
clock. On the slew-1 database the worst fabric_clk path at SS, ahb_haddr[10] into the AHB
read data register, has +153.6 ps at 2220 ps, against +433.6 ps at 2500 ps (an own timing
run of both SDCs). The flow, the own scripts and the hand-off SDC keep 2500 ps, and
``make grade-clocks`` runs the locked bench with fabric_clk at 2.5 ns beside core_clk at
1.111 ns.

Floorplan
---------

The core is a rectangle, its height 1.3 times its width, sized at the first floorplan
for 54% utilization counted as standard cells and macros over the core area. The
datapath runs west to east through a central band. The macros stand in a north and a
south band, flush with those core edges and set back about 20 um from the west edge,
which leaves a corridor for the 700 input wires and the input registers.

=============  ====================================================================
band           macros from west to east, with orientation
=============  ====================================================================
north          slot table R0, bank 4 MY, bank 5 R0, bank 6 MY, bank 7 R0
south          bank 0 R180, bank 1 MX, bank 2 R180, bank 3 MX, logit buffer R180
=============  ====================================================================

A fakeram's pins are all on its west edge (M4) in R0, so the mirrored pairs face each
other across shared channels, and every read-data end faces the central band. Only M6
runs east-west over a band, so wide east-west buses stay in the central band. The
channels carry the north-south read buses on M3, M5 and M7 and leave room for about
five hold buffers on each SRAM input.

==========  =======================================================  ======
edge        ports                                                    pins
==========  =======================================================  ======
west        ``query_`` (555), ``refill_`` (144), core_clk,             701
            core_rst_n (central band)
east        ``grad_``                                                83
north       ``ahb_`` (94), ``scan_`` (17), fabric_clk, fabric_rst_n  113
south       none                                                     0
==========  =======================================================  ======

Signals route on M2 to M7. M8 and M9 carry power.

Power
-----

VDD and VSS only. Rails on M1 and M2, straps on M5 and M6, M4-to-M5 grids over each
macro, M7 straps joining M6 to the horizontal M8, and top straps on M8 and M9 that carry
the block's supply pins. The static drop must stay within 3% on each rail, at the
workload's power plus 2.0 mW for each fakeram_256x128 (the slot table is overstated by
0.8 mW) and 0.8 mW for the logit buffer. The chip feeds each rail from flip-chip bumps on
a 50 um pitch with 16 um pads, and sign-off takes as sources the points where the M9
straps cross each pad of that rail.

Implementation
--------------

Size parameter. The first ORFS synthesis at two streams gave 102,599 cells (14,669 flops,
12,383 um2 of cells), twice the planned 50,000, and placed 100,306 cells (run place-2).
The exact arithmetic of the dot streams (eight 8-bit products, a 48-bit alignment and three
FP32 adders per stream) and the flops with enables, which the kit builds as a flop and a
multiplexer, make up most of it. A generic synthesis of the same RTL gives 49,700, 70,600
and 90,100 cells at one, two and three streams, so each stream costs about 20,000 cells.
One stream comes nearest the planned size, and ``GATHER_STREAMS`` is set to 1.

=================  ===========  ===========  ===========
GATHER_STREAMS     1            2            3
=================  ===========  ===========  ===========
generic cells      49,700       70,600       90,100
ORFS cells         73,272       102,599      not run
placed cells       74,622       100,306      not run
cycles a query     514          257          256
=================  ===========  ===========  ===========

The throughput goals are stated at one gather stream, where the cycles a query scale with
the stream count: 600 cycles a query on average under random draws and 520 without
conflicts, which are the two-stream figures of 300 and 260 doubled. At one stream the
engine takes 514.4 cycles a query in the workload run, which meets both. With the default
set to 2 in a local copy of the top, the same RTL passes all ten testbench runs at 257.4
cycles a query (Verilator with the testbench's own fakeram models). Three streams were
linted and elaborated only.

Outline and RTL freeze. The RTL is frozen at commit bfc9378, the commit that registers
fabric_rst_n before its core synchronizer. At that RTL the netlist gives 54% utilization
with a core of 180.252 um by 234.360 um (42,243.9 um2, 868 rows). The die adds 1.08 um on
each side, so it is 182.412 um by 236.520 um (43,144.1 um2). This outline is fixed in
``flow/floorplan.tcl`` and does not grow. A later RTL change needs a reason from a
report, a review finding or a failing test.

Dual-stream derivative
----------------------

Some cores need the full query rate, so the same frozen RTL is also built with
``GATHER_STREAMS`` at 2 as a cell of its own, ``sse_engine_dual`` (release 2.0). Its top
is ``rtl/sse_engine.sv`` under that name with the parameter's default at 2, written by
``scripts/dual_files.py``, and the locked testbench reaches it through a shell named
``sse_engine`` that is never synthesized. The function, the ports, the SRAMs, the clocks
and modes and the port budgets are those of 1.1. The derivative's files are listed in
``dual/README.md``.

Outline. With 1.0's synthesis settings the two-stream netlist has 98,804 cells and
25,345.5 um2 of cells and macros. At 54% this asks for 46,936 um2 of core. We keep 1.1's
row count rule (4 modulo 8, so the north band's M4 pins stay on track) and a height of
about 1.3 widths, which gives 916 rows (247.320 um) and 3,514 sites (189.756 um):
46,930.5 um2, 54.0% of the synthesis figure and a height of 1.303 widths. The die adds
1.08 um on each side, 191.916 um by 249.480 um (47,879.2 um2). The floorplan counts the
macros by their LEF outlines, 271 um2 more than their Liberty areas, so it reads 54.6%.

Floorplan. The macros keep their bands, order and orientations, flush with the north and
south edges and 20 um from the west edge, so the extra 13 um of height all goes to the
central band. The placer puts stream 0 in the middle of the band and stream 1 west and
south of it, with some of its cells in the channels of the south band. Every signal pin
keeps its side, layer and place in 1.1's order. Its position along the edge is 1.1's,
scaled by the ratio of the core sizes (1.0527 across, 1.0553 up) and moved to the nearest
track, so the pins spread over the longer edges. The M8 and M9 straps follow the same
bump array over the larger die, and the grid below them is 1.1's.

Budgets. Two streams double the SRAM reads, the LSE merges and most of the datapath's
toggles in each cycle, so we expect 90 to 105 mW on the workload against 54.6 mW for
1.1, in a core 11% larger. Static drop scales with the current drawn through each bump,
which rises by about the power ratio over the area ratio, so 1.1's 1.32% becomes about 2.2
to 2.6%, under the 3% limit. The clock tree reaches about 2,000 more flops over a wider
core, which costs about one buffer level, 30 to 40 ps, against 1.1's 283 ps at SS and the
350 ps cap.

Verification plan
-----------------

Reference model
~~~~~~~~~~~~~~~

``model/sse_model.py`` is a bit-exact Python model of the arithmetic and the sampler
above. It takes a slot table, the rows, a seed and a list of queries, and gives the
130 gradient beats of each query. ``model/gen_cases.py`` writes the testbench's vectors
into ``tests/cases/``. The files are generated and are committed with their generator.

Vector files
~~~~~~~~~~~~

Each case is a folder ``tests/cases/NAME/`` with these files, all ``$readmemh``
hex text with one value a line:

===============  ==========================================================================
file             contents
===============  ==========================================================================
info.hex         line 0: number of queries Q; line 1: the 64-bit seed written through AHB
                 (0 means the default); line 2: 1 if the b images differ from the a images
slots_a.hex      256 lines of 128 bits, the slot table words 0 to 255
rows_a.hex       2048 lines of 128 bits, refill word address order (row r, word w at line
                 4r + w)
slots_b.hex      second slot table image (equal to the first when unused)
rows_b.hex       second row image
queries.hex      2Q lines: line 2n is beat 0 of query n as 512 bits; line 2n+1 is beat 1 as
                 ``{tuser[39:0], tdata[511:0]}``, 552 bits
expect_a.hex     130Q lines of ``{tuser[15:0], tdata[63:0]}``, 80 bits: query n's beats
                 computed with the a images, using steps 128n+1 to 128n+128 after the seed
                 load; the stall count field of the summary beat is zero
expect_b.hex     the same with the b images
===============  ==========================================================================

A testbench compares every gradient beat with the expected one, except the stall count
field (tuser[15:3] of the summary beat), which depends on timing. After a refill that
changes the images, the queries started after the refill are compared with the b
expectations, and the testbench counts which queries were taken before the refill from
the handshakes. After a core reset, or after a fabric reset of a case whose seed is the
default, query numbering restarts at 0.

Cases
~~~~~

==============  ===========================================================================
case            contents
==============  ===========================================================================
workload        random rows and a random alias table over 512 slots, 48 queries
refill          as workload, with b images that rewrite half of the rows and slot entries
hits            several slots share the positive's catalog ID, so draws are masked
allmasked       every slot holds the positive's catalog ID, so every draw is masked
onebank         every chosen slot is a multiple of 8, so every row is in bank 0
extremes        infinities, NaNs, zeros and subnormals, products that overflow FP32, logits
                that saturate x at both ends, log2q at both ends, and confident positives
                with p close to 1 (the positive's logit far above the negatives')
seed            a non-zero seed, and a second folder with another seed for a seed change
==============  ===========================================================================

Testbench runs
~~~~~~~~~~~~~~

The testbench (tb/) runs each case from the specification alone, checks every beat,
and ends with ``BENCH PASS``. It has at most twelve runs, under 40 seconds together.

==============  ===========================================================================
run             what it shows
==============  ===========================================================================
workload        sustained random-draw load with grad_tready high; prints
                ``FIGURE cycles_per_query`` and ``FIGURE peak_cycles_per_query``
refill          refill arriving at each phase of sustained traffic, with its wait bounded
backpressure    long grad_tready low in mid second pass and random tready patterns
                (DR-6, DR-11)
errors          misplaced tlast, a lone beat 0 then a good packet, slot addresses above 255
                singly and two and four in consecutive cycles at several clock phases
masking         accidental hits, every draw masked, every row in one bank
reset_core      core reset alone in mid-traffic and at its minimum length, in each cycle of
                both handshakes, then read-back and one query (DR-1, DR-3, DR-4)
reset_fabric    fabric reset alone, an access 0 to 3 cycles after release, read-back and one
                query (DR-2, DR-3, DR-4)
reset_both      both resets together from a random start, with and without a running clock
seed            seed zero and a seed change
extremes        saturation rules and confident positives (DR-7)
==============  ===========================================================================

``FIGURE cycles_per_query`` is the mean interval between summary beats over the
steady state of the workload run (after the first four queries). ``FIGURE
peak_cycles_per_query`` is the mean interval over runs of consecutive queries whose
stall count is zero, with grad_tready held high.

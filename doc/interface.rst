Kahawai-SSE interface specification
===================================

The engine takes two-beat query packets from the embedding fetch unit on its west edge,
runs one sampled-softmax pass for each, and sends the gradient packets to the gradient
writer on its east edge. Rows and the slot table are loaded through the refill stream,
and software controls the engine through an AHB-Lite register block. The arithmetic
behind every value on the gradient stream is defined in the design plan (doc/plan.rst).

Ports
-----

All streams follow AXI4-Stream. A transfer takes place on a core_clk rising edge at
which tvalid and tready are both high.

==================  =====  =====  ==========  ==============================================
port                dir    width  clock       description
==================  =====  =====  ==========  ==============================================
core_clk            in     1      -           core clock, 800 MHz
core_rst_n          in     1      async       core reset, active low
fabric_clk          in     1      -           fabric clock, 400 MHz, asynchronous to core_clk
fabric_rst_n        in     1      fabric_clk  AHB HRESETn, active low, released in step with
                                              fabric_clk
query_tdata         in     512    core_clk    query stream data
query_tuser         in     40     core_clk    positive ID and log2q, on beat 1
query_tlast         in     1      core_clk    last beat of a packet
query_tvalid        in     1      core_clk
query_tready        out    1      core_clk
refill_tdata        in     128    core_clk    one 128-bit word
refill_tuser        in     13     core_clk    target and word address
refill_tlast        in     1      core_clk    last word of a refill packet
refill_tvalid       in     1      core_clk
refill_tready       out    1      core_clk
grad_tdata          out    64     core_clk    gradient pair or summary
grad_tuser          out    16     core_clk    beat type and stall count
grad_tlast          out    1      core_clk    summary beat
grad_tvalid         out    1      core_clk
grad_tready         in     1      core_clk
ahb_hsel            in     1      fabric_clk  AHB-Lite slave select
ahb_haddr           in     12     fabric_clk  byte address
ahb_htrans          in     2      fabric_clk
ahb_hwrite          in     1      fabric_clk
ahb_hsize           in     3      fabric_clk
ahb_hburst          in     3      fabric_clk  ignored
ahb_hprot           in     4      fabric_clk  ignored
ahb_hmastlock       in     1      fabric_clk  ignored
ahb_hready          in     1      fabric_clk
ahb_hwdata          in     32     fabric_clk
ahb_hrdata          out    32     fabric_clk
ahb_hreadyout       out    1      fabric_clk  always high (no wait states)
ahb_hresp           out    1      fabric_clk  always low (OKAY)
scan_en             in     1      both        scan shift enable, low in functional mode
scan_in             in     8      both        chain inputs
scan_out            out    8      both        chain outputs
==================  =====  =====  ==========  ==============================================

Chains 0 to 6 are clocked by core_clk and chain 7 by fabric_clk. Every output is driven
by a flop and every input except grad_tready lands in a flop. grad_tready enables the
output register directly.

Query stream
------------

A query packet is two beats.

=====  ===========================================  ======================================
beat   tdata                                        tuser
=====  ===========================================  ======================================
0      query vector, 32 BF16, element k in          ignored
       bits [16k+15:16k]; tlast low
1      positive row in the same layout; tlast high  [23:0] positive catalog ID,
                                                    [39:24] log2 q of the positive,
                                                    two's complement, units of 2^-10
=====  ===========================================  ======================================

A packet whose tlast is out of place is a framing error. A beat 0 with tlast high is
dropped. A beat 1 with tlast low is dropped together with every following beat up to
and including the next beat with tlast high. In both cases the query is not run, and
the QUERY_FRAMING bit of ERROR is set. The next packet is taken normally, so a lone
beat 0 with tlast high followed by a good packet gives exactly one query.

query_tready is low during a core reset, until the configuration has arrived after it,
while CONTROL.HOLD_QUERIES is set (at a packet boundary), while a refill is pending or
in progress (at a packet boundary), and while both query buffer entries are in use.
Once beat 0 has been taken, beat 1 is always taken without waiting for a packet
boundary condition.

Refill stream
-------------

Each refill beat writes one 128-bit word.

==============  ==============================================================
refill_tuser    meaning
==============  ==============================================================
[12]            1: slot table, 0: row banks
[11]            ignored
[10:0]          word address
==============  ==============================================================

For the row banks, word address ``a`` is row ``r = a >> 2``, word ``w = a & 3``, which
goes to bank ``r mod 8`` at address ``4 * (r >> 3) + w``. Word ``w`` holds row elements
``8w`` to ``8w+7``, element ``8w+k`` in bits ``[16k+15:16k]``.

For the slot table, word address ``a`` from 0 to 255 holds slots ``2a`` (bits 63:0) and
``2a+1`` (bits 127:64). A slot-table address above 255 is an error: the word is dropped
and the SLOT_ADDRESS bit of ERROR is set. The rest of the packet is written normally.

=========  ======  ===================================================================
bits       width   slot entry field
=========  ======  ===================================================================
[23:0]     24      catalog ID
[39:24]    16      log2 q, two's complement, units of 2^-10
[48:40]    9       alias slot
[63:49]    15      threshold: the draw keeps this slot when u < threshold
=========  ======  ===================================================================

A full column (a slot that is never replaced) is written with its alias pointing at
itself, since a 15-bit threshold cannot reach 1.0.

A refill packet runs from the first beat to the beat with tlast high. Once
refill_tvalid is seen high, no further query packet is started, and refill_tready stays
low until every query already taken has finished its slot-table and row reads. The
whole packet is then taken, one word a cycle when refill_tvalid stays high, and queries
resume after its tlast. Queries taken before the refill use the old contents, and
queries taken after it use the new ones. With grad_tready high, refill_tready rises
within 700 core_clk cycles of refill_tvalid with two or three gather streams, and within
1,250 cycles with one, because up to two queries must finish their reads first.

Gradient stream
---------------

For each query, in the order in which the queries were taken, the engine sends 130
beats: 128 pairs in draw order, the positive's pair, and one summary beat with tlast.

=================  ==================================  ===============================
beat               grad_tdata                          grad_tuser
=================  ==================================  ===============================
negative pair      [23:0] catalog ID, [39:24] BF16     [0] 0, [1] 1 if masked, [2] 0,
                   p, [63:40] zero                     [15:3] zero
positive pair      [23:0] positive ID, [39:24] BF16    [0] 0, [1] 0, [2] 1,
                   p minus 1, [63:40] zero             [15:3] zero
summary (tlast)    [31:0] LSE, [63:32] loss, both      [0] 1, [2:1] zero, [15:3] the
                   FP32 in natural-log units           query's conflict stall cycles,
                                                       saturating at 8191
=================  ==================================  ===============================

A masked pair carries the drawn catalog ID (equal to the positive's) and the value
+0.0. Once grad_tvalid is high, the beat and grad_tvalid hold until grad_tready is high.

Registers
---------

The register block decodes ``haddr[11:0]``. Accesses need no wait states and always
respond OKAY. Writes honour the byte lanes of hsize (8, 16 or 32 bits). Reads return
the whole word. An address that is not listed reads as zero and ignores writes.

=======  =============  ======  ===========  =============================================
offset   name           access  reset        contents
=======  =============  ======  ===========  =============================================
0x000    VERSION        RO      0x53450100   block identifier
0x004    CONTROL        RW      0x00000000   [0] HOLD_QUERIES: the core takes no new query
                                             packet while set
0x008    SEED_LO        RW      0x00000000   seed bits 31:0
0x00C    SEED_HI        RW      0x00000000   seed bits 63:32; a write sends the seed
0x010    STATUS         RO      see below    [0] CORE_READY, [1] CONFIG_BUSY,
                                             [2] REFILL_ACTIVE, [3] IDLE
0x014    ERROR          RW1C    0x00000000   [0] QUERY_FRAMING, [1] SLOT_ADDRESS
0x018    QUERY_COUNT    RO      0x00000000   summary beats sent since the core reset
0x01C    STALL_COUNT    RO      0x00000000   conflict stall cycles since the core reset
0x020    MASKED_COUNT   RO      0x00000000   masked draws since the core reset
0x024    PARAMETERS     RO      see below    [1:0] GATHER_STREAMS of this build
=======  =============  ======  ===========  =============================================

The counters wrap at 2^32. STATUS and the counters are a snapshot that the core sends
across the crossing whenever the previous one has been acknowledged, so they are at
most about 20 core cycles old. While the core is in reset, STATUS and the counters read zero.

STATUS fields: CORE_READY is 1 when the core is out of reset and has its configuration.
CONFIG_BUSY is 1 from a write to CONTROL or SEED_HI until the core has acknowledged the
transfer. REFILL_ACTIVE is 1 from refill_tvalid until the refill packet's tlast.
IDLE is 1 when no query is in the engine and no gradient beat is waiting.

Configuration transfer. A write to CONTROL or SEED_HI, the release of a fabric reset,
and the core's request after a core reset each start a transfer of
``{CONTROL, SEED_HI, SEED_LO}`` to the core. A write during a transfer starts another
when it ends. The seed in a transfer is marked new when SEED_HI was written since the
last transfer, after a fabric reset, and on the core's request. CONTROL applies as soon
as it arrives. A new seed is loaded into the generator before the first draw of the next
query whose draws have not started, so every query uses either the old sequence or the
new seed from its first draw, never a mix. Software that needs a known boundary sets
HOLD_QUERIES, waits for IDLE, writes the seed, waits for CONFIG_BUSY to clear and then
clears HOLD_QUERIES.

Requests that meet
------------------

=============================================  =============================================
case                                           outcome
=============================================  =============================================
refill against queries                         queries taken before the refill finish their
                                               reads before the first refill word is
                                               written; a query packet in progress is
                                               completed first; later queries wait for
                                               tlast of the refill
refill and query arrive in the same cycle      the refill goes first, unless a query packet
                                               has already started; a beat 0 taken in that
                                               cycle waits and uses the new contents
logit buffer entry of query N and N+2          the write of N+2 waits until N has read the
                                               entry; results are unchanged
logit buffer write and read in one cycle       writes use even cycles, reads odd ones; the
                                               order of a write and a read of different
                                               entries is free
gather: two streams want one bank              the older row goes first, the other stream
                                               takes the oldest row in another bank or
                                               idles (a conflict stall)
slot table: sampler read and refill write      cannot meet; refill waits for the reads
AHB write during a core reset                  taken and kept in the register; sent to the
                                               core when it requests its configuration
AHB write of SEED_HI in traffic                applies at a query boundary as above
two AHB writes during one transfer             the second is sent in the next transfer
                                               with the latest register contents
error events in consecutive core cycles        the sticky bit is set once; none is lost
software clears ERROR while an event arrives   the bit stays or becomes set; an event is
                                               never lost
=============================================  =============================================

Resets
------

Each reset must be held low for at least 20 ns with both clocks running: 16 core_clk
cycles and 8 fabric_clk cycles. This covers the synchronizers of both domains and both
handshakes.

================  ==========================================================================
reset             effect
================  ==========================================================================
core_rst_n alone  query_tready, refill_tready and grad_tvalid fall at once, with or without
                  a clock. Queries in flight are dropped, and a gradient packet that was
                  being sent is not finished. Counters and error levels clear. SRAM
                  contents are kept; a refill word being written is written completely or
                  not at all. After release the core requests its configuration, loads the
                  seed (query numbering restarts) and then raises query_tready. The AHB
                  side keeps running and its registers are unchanged.
fabric_rst_n      Registers return to their reset values and sticky bits clear. The default
alone             configuration (seed zero, so the constant seed) is sent to the core and
                  applies at its next query boundary. The core keeps running. During the
                  reset ahb_hreadyout is high, ahb_hresp low and ahb_hrdata zero. An access
                  in the first cycle after release is taken.
both together     Both sides as above. After release the core waits for the configuration.
================  ==========================================================================

Error and saturation rules
--------------------------

=====================================  =====================================================
condition                              result
=====================================  =====================================================
seed zero                              the constant 0x9E3779B97F4A7C15 is loaded
BF16 infinity or NaN                   taken as the largest finite value of its sign
BF16 zero or subnormal                 taken as zero
FP32 overflow of a beat or row sum     largest finite FP32 of the sign
FP32 result below 2^-126               +0.0
x outside [-512, 512)                  clamped to the nearest end of the range
every draw of a query masked           LSE2 equals x_pos, loss is +0.0, the positive's
                                       value is +0.0
slot-table address above 255           word dropped, SLOT_ADDRESS set
misplaced query tlast                  packet dropped up to its tlast, QUERY_FRAMING set
misplaced refill tlast                 not an error: every beat up to tlast is a word
=====================================  =====================================================

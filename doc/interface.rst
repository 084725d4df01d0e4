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
in progress (at a packet boundary), and while both query buffer entries are in use. Once
beat 0 has been taken, query_tready stays high until the beat with tlast has been taken,
dropped beats included, except in a core reset. At a packet boundary query_tready rises
no earlier than the cycle after query_tvalid is first seen high. A beat 0 therefore
waits at least one cycle.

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
within 1,250 core_clk cycles of refill_tvalid, because up to two queries must finish
their reads first (512 cycles each when all of a query's rows sit in one bank). With two
or three gather streams and no bank conflicts it rises within 700 cycles.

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
the whole word. An address that is not listed reads as zero and ignores writes. Bits
that the table does not list read as zero and ignore writes.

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

The counters wrap at 2^32. The three counters and every STATUS field except CONFIG_BUSY
form one snapshot. The core takes it in a single core cycle whenever the crossing has
acknowledged the previous one, about every 16 core cycles, and all of its fields are
written into the registers at one fabric_clk edge 2 to 3 fabric cycles later. A read
therefore never returns a torn value, and the fields of one snapshot belong to the same
core cycle, but two reads can return different snapshots. A value read describes the
core as it was at most 28 ns (23 core cycles) before the address phase of the read. This
bound assumes that every synchronizer settles within its two stages, and one stage more
in each adds up to 10 ns.

The counters are kept at different points of the pipeline. MASKED_COUNT counts a masked
draw when it is sampled, STALL_COUNT counts a conflict stall in the cycle in which it
occurs, and QUERY_COUNT counts a query in the cycle after its summary beat is
transferred. In traffic they run ahead of the gradient stream by different amounts, and
they agree with the beats sent only while the engine is idle.

From at most 4 fabric cycles after core_rst_n falls until the first snapshot after its
release, the counters read zero and STATUS reads 0x2 (CONFIG_BUSY alone). After a fabric
reset the counters and the snapshot fields of STATUS read zero until the first snapshot
arrives, up to 5 fabric cycles after the release, although the counters keep running in
the core through the fabric reset.

STATUS fields: CORE_READY is 1 when the core is out of reset and has its configuration.
CONFIG_BUSY is 1 from a write to CONTROL or SEED_HI until the core has taken the
transfer and the handshake has returned to idle, about 9 fabric cycles for a lone write.
It is also 1 while the core is in reset and after either reset until the configuration
that follows has been taken. It is kept on the fabric side and is always current.
REFILL_ACTIVE is 1 from the cycle after refill_tvalid is first seen until the refill
packet's tlast.
IDLE is 1 when no query is in the engine and no gradient beat is waiting. A packet
counts from its beat 0, and a packet that is dropped for framing counts until the tlast
that ends it.

Configuration transfer. A write to CONTROL or SEED_HI, the release of a fabric reset,
and the core's request after a core reset each start a transfer of
``{CONTROL, SEED_HI, SEED_LO}`` to the core, carrying the register contents of the cycle
in which it starts. A write during a transfer starts another when it ends. A transfer
reaches the core one fabric_clk cycle and 2 to 3 core_clk cycles after the data phase of
the write when the crossing is idle (4 to 5 core cycles at 1250 and 2500 ps, 5 to 6 at
1111 and 2500 ps), and within 22 core cycles when a transfer has just started. The seed
in a transfer is marked new when SEED_HI was written since the last transfer, after a
fabric reset, and on the core's request. A write of SEED_LO alone starts no transfer,
and SEED_LO must be written before SEED_HI.

CONTROL applies as soon as it arrives, and a new seed at the start of the next query.
Queries that meet a transfer are covered under Concurrent requests.

Software that needs a known boundary sets HOLD_QUERIES and waits for CONFIG_BUSY to
clear. It then waits for IDLE, counting only reads whose address phase is at least 12
fabric cycles after the read that saw CONFIG_BUSY clear, because an earlier snapshot can
predate the hold. It then writes SEED_LO and SEED_HI, waits for CONFIG_BUSY to clear and
clears HOLD_QUERIES.

Concurrent requests
-------------------

Wherever two requests can meet on one address, one resource or one register, the
outcome is given below. The run column names the testbench run, by its ``+test=``
argument, that exercises the case. RTL means that the outcome is read from the RTL and
that no run exercises it.

Refill and queries
~~~~~~~~~~~~~~~~~~

A query reads the row banks and the slot table either as they were before a refill
packet or as they are after it, never a mix. The boundary is the first core cycle in
which refill_tvalid is high. A query whose beat 0 was taken in an earlier cycle issues
all of its reads before the first refill word is written, and a query whose beat 0 is
taken in that cycle or later reads nothing before the packet's last word has been
written. Each refill word is written into its SRAM in the cycle after it is taken.

==============================  ================================================  ============
case                            outcome                                           run
==============================  ================================================  ============
refill with queries in flight   refill_tready stays low until every query taken   refill
                                before the boundary has issued its last
                                slot-table and row read. The first word is
                                written 3 cycles after that read at the
                                earliest. No read meets a write on a row, a bank
                                or a slot word, and those queries see only the
                                old contents.
refill during an open packet    With beat 0 taken and beat 1 still to come, the   refill
                                packet is completed first, however long beat 1
                                takes, and the query uses the old contents.
refill while beats are dropped  After a misframed beat 1 the refill waits for     RTL
                                the tlast that ends the dropped beats.
refill and query in one cycle   When refill_tvalid and query_tvalid rise          refill
                                together the refill goes first, because
                                query_tready cannot rise before query_tvalid has
                                been seen. The query is taken after the refill
                                tlast and uses the new contents.
beat 0 in first refill cycle    When query_tready was already high, beat 0 and    RTL
                                beat 1 are taken, but the query's draws wait for
                                the refill tlast and it uses the new contents.
refill packets back to back     A query waiting at a packet boundary is taken     RTL
                                only after a cycle with refill_tvalid low and no
                                refill pending. Each packet waits for the reads
                                of the queries taken before its own first cycle
                                of refill_tvalid.
refill with HOLD_QUERIES set    The refill is not held. It is taken as soon as    seed,
                                the queries already taken have finished their     masking
                                reads. The same holds before CORE_READY (RTL).
two words to one address        They are written in order, and the later word     RTL
                                stays.
==============================  ================================================  ============

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ================================================  ============
case                            outcome                                           run
==============================  ================================================  ============
CONTROL write during a query    CONTROL applies when the transfer arrives and is  seed
                                not held until the engine is idle. Once
                                HOLD_QUERIES is set no new packet starts, a
                                started packet completes, and queries already
                                taken run to their end.
HOLD_QUERIES at a boundary      query_tready at a packet boundary follows         RTL
                                HOLD_QUERIES one core cycle after it arrives,
                                set or cleared, and one more packet can start in
                                that cycle.
SEED_HI write during traffic    The new seed waits in the core. The first query   reset_fabric
                                whose draws start at least one core cycle after
                                it arrives loads it before its first draw and
                                becomes query 0 of the new seed. A query already
                                drawing keeps the old sequence to its end, as
                                run reset_fabric shows with the seed of a fabric
                                reset, and no query mixes the two. A query taken
                                but not yet started uses the new seed (RTL).
seeds arriving while idle       A seed waits for the next query. When several     seed
                                arrive before it starts, the last one is loaded.
SEED_LO written after SEED_HI   The transfer started by SEED_HI carries the old   RTL
                                SEED_LO unless it had to wait for a busy
                                crossing. The new low word reaches the generator
                                only with the next SEED_HI write.
two writes during one transfer  The second is sent in the next transfer with the  seed
                                latest register contents.
AHB write during a core reset   The write is taken and kept in the register, and  reset_core
                                it is sent with the configuration after the
                                reset.
read right after a write        A read whose address phase falls in the data      seed
                                phase of a write returns the value that the
                                write leaves, ERROR included (RTL). After a
                                write of CONTROL or SEED_HI, STATUS shows
                                CONFIG_BUSY from the next read on.
counter read while it changes   The value comes whole from the latest snapshot,   RTL
                                whose age is bounded under Registers.
IDLE read after HOLD_QUERIES    IDLE can come from a snapshot taken before the    RTL
                                hold arrived and read 1 while a query just taken
                                is in the engine. The sequence for a known
                                boundary under Registers allows for this.
==============================  ================================================  ============

Gradient port
~~~~~~~~~~~~~

==============================  ================================================  ============
case                            outcome                                           run
==============================  ================================================  ============
grad_tready low at the summary  The summary beat stays in the output register     backpressure
                                with grad_tvalid and grad_tlast high and its
                                bits unchanged. Up to two pairs of the next
                                query wait in the skid buffer behind it, and the
                                gradient pass then stops. Once grad_tready is
                                high the summary is transferred and the next
                                pair follows in the next cycle. No beat is lost
                                or repeated, and QUERY_COUNT counts the query
                                only after the transfer.
grad_tready low in a packet     The same holds for every beat. Behind the skid    backpressure
                                buffer the second pass stops first, then the LSE
                                unit, the reorder buffer and the gather, and at
                                last query_tready stays low at the next packet
                                boundary.
core reset with a beat waiting  grad_tvalid falls at once, and the packet is not  reset_core
                                finished.
==============================  ================================================  ============

Internal resources
~~~~~~~~~~~~~~~~~~

==============================  ================================================  ============
case                            outcome                                           run
==============================  ================================================  ============
two streams want one bank       The older row goes first, and the other stream    masking
                                takes the oldest row in another bank or idles (a
                                conflict stall). Two streams do not read one
                                bank in the same cycle, and a stream in the last
                                word of its row frees its bank for the next
                                cycle. With one stream no conflict arises. The
                                run checks that stalls arise at two streams and
                                none at one.
positive row and bank rows      The positive comes from the query buffer and      workload
                                needs no bank, and it can be read beside any
                                bank row.
query buffer entry reused       The entry of query N is freed two cycles after    workload
                                the last row of N has left the gather. Query N+2
                                overwrites it only after the vectors of N have
                                been read for the last time.
slot table: sampler and refill  They cannot meet, because the refill waits for    refill
                                the reads.
logit buffer, N and N+2         The write of N+2 waits until N has read the       backpressure
                                entry, and results are unchanged.
logit buffer write and read     Writes use even cycles and reads odd ones. The    workload
                                order of a write and a read of different entries
                                is free.
==============================  ================================================  ============

Errors
~~~~~~

A read whose address phase starts 10 fabric_clk cycles or more after an event shows its
bit. For a beat 1 without tlast the event is that beat.

==============================  ================================================  ============
case                            outcome                                           run
==============================  ================================================  ============
events in consecutive cycles    The sticky bit is set once, and none is lost.     errors
both errors together            Both bits are set.                                errors
clear and set in one cycle      The set wins, and the bit reads 1, also in a      RTL
                                read in that cycle.
event while a level waits       An event that the core sees while the level of    errors
                                an earlier one waits for its acknowledge is
                                merged into that level. An event after the
                                acknowledge has reached the core raises the
                                level again, so an event that follows a clear is
                                never lost. The run writes a clear while an
                                event crosses but does not check the result.
event during a reset            An event in the core during a fabric reset is     RTL
                                dropped, and so is an event whose level a core
                                reset clears before the fabric side has sampled
                                it.
==============================  ================================================  ============

Resets
------

Each reset must be held low for at least 16 core_clk cycles and 8 fabric_clk cycles with
both clocks running (20 ns at 800 and 400 MHz). This covers the synchronizers of both
domains and both handshakes. A shorter core reset can pass unseen by the fabric side,
and the core then waits for its configuration until CONTROL or SEED_HI is written. What
the registers read during and after each reset is given under Registers.

======================  ======================================================================
reset                   effect
======================  ======================================================================
core_rst_n alone        query_tready, refill_tready and grad_tvalid fall at once, with or
                        without a clock. Queries in flight are dropped, and a gradient packet
                        that was being sent is not finished. Counters and error levels clear.
                        SRAM contents are kept, and a refill word being written is written
                        completely or not at all. After release the core requests its
                        configuration, which arrives within 11 core cycles, loads the seed
                        (query numbering restarts) and raises query_tready one core cycle
                        after it arrives. A refill is not held for the configuration. The
                        AHB side keeps running, and its registers are unchanged. Run
                        reset_core.
fabric_rst_n alone      Registers return to their reset values and sticky bits clear. During
                        the reset ahb_hreadyout is high, ahb_hresp low and ahb_hrdata zero,
                        and an access in the first cycle after release is taken. The default
                        configuration (seed zero, so the constant seed) is sent at the
                        release. CONTROL applies when it arrives and the seed at the next
                        query start. Until then the core keeps its last configuration,
                        HOLD_QUERIES included, and a transfer under way at the assertion can
                        still reach it, with the values written before the reset. The core
                        keeps running and its counters keep counting. Error events in the core
                        during the reset are dropped. Run reset_fabric.
both together           Both sides as above. The configuration is sent only once both resets
                        have been released, and query_tready stays low until it has arrived.
                        Run reset_both, also with both clocks stopped.
core released first     The core leaves reset with CORE_READY and query_tready low and waits
                        for the configuration, which is sent at the fabric release. Refill
                        words can be taken meanwhile (RTL). Run reset_both, 24 core cycles
                        apart.
fabric released first   AHB accesses are taken at once. Writes are kept and sent in the
                        configuration that follows the core release. The order does not change
                        the outcome. Run reset_both, 12 fabric cycles apart.
======================  ======================================================================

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

Design review
=============

The plan was reviewed against the requirements before design work by readers who had
no part in it, each working concrete cases through it and recomputing its budgets. A
second reading of the plan added the R2 cases. Every finding is listed below with its
failing case, its severity, the fix or the reason for none, and the testbench run or
flow run that covers it. Testbench runs are named by their ``+test=`` argument.

Findings of the first review
----------------------------

=====  ==========================================  ========  ==================================  ==============================
id     failing case                                severity  fix                                 covered by
=====  ==========================================  ========  ==================================  ==============================
DR-1   With a plain two-flop reset synchronizer,   serious   The reset synchronizer asserts at   run reset_core (reset
       query_tready, refill_tready and                       once, and the three port handshake  mid-packet on each stream, and
       grad_tvalid keep their values for two or              flops take it asynchronously.       with the clock stopped), run
       three edges after core_rst_n falls, and                                                   reset_both
       for the whole reset without a clock, so a
       beat can be taken during reset.
DR-2   An AHB write in the first cycle after a     serious   fabric_rst_n is HRESETn, released   run reset_fabric (write and
       synchronized fabric reset release is                  with fabric_clk, and the register   read-back 0 to 3 cycles after
       answered OKAY and dropped.                            block uses it directly.             release)
DR-3   A reset of one domain clears the two sides  serious   Each raw reset is synchronized      runs reset_core and
       of a handshake at different times, so a               into both domains, only request     reset_fabric (a reset in each
       half-reset seed or snapshot is taken.                 and acknowledge flops are reset,    cycle of both handshakes)
                                                             held data has none.
DR-4   After a reset of one domain the registers   serious   The fabric registers are the one    runs reset_core and
       and the core's configuration disagree.                copy. The core requests the whole   reset_fabric (read-back and
                                                             configuration after its reset, and  one bit-exact query after each
                                                             a fabric reset sends the defaults.  reset)
DR-5   Refill never starts under continuous        serious   Once refill_tvalid is seen, no new  run refill (refill at each
       queries, because a buffer always has                  query packet starts; the taken      phase of traffic; wait under
       reads left.                                           queries drain, then the refill      1,250 cycles at one stream
                                                             runs to tlast.                      and 700 at two, with the
                                                                                                 bench's tables; order
                                                                                                 checked)
DR-6   Query N's positive state is overwritten by  serious   The positive pair, LSE and loss     run backpressure (grad_tready
       query N+2 under long backpressure, since              are formed as soon as LSE2 is       low for 300 cycles and more
       it was held for two queries.                          known and queued with the ID and    in mid second pass)
                                                             stall count.
DR-7   Rounding p to BF16 and then subtracting 1   serious   p minus label is formed once and    run extremes (confident
       gives 0 for p = 0.999515 and 17% error at             rounded once. Since R2-1 the        positives)
       p = 0.99.                                             positive's value is formed from
                                                             the negatives' own sum.
DR-8   With one broadcast query vector, 129 rows   serious   Each row carries its query's tag    run workload (FIGURE
       on two streams take 260 cycles and 258 is             and selects its query vector, so    cycles_per_query and
       out of reach.                                         one slot can hold the last row of   peak_cycles_per_query)
                                                             one query and the positive of the
                                                             next.
DR-9   Static IR drop above 3% with SRAM clocks    serious   SRAM clocks gated by access, bump   run clean-2 (ir and power):
       running every cycle and one source point              sources as the points where M9      VDD 1.32%, VSS 1.25% at
       a bump.                                               straps cross each pad, power        54.6 mW, with the M8 and M9
                                                             reported from placement on, top     straps under every bump
                                                             straps placed from the bumps.
DR-10  Insertion delay over 350 ps with the clock  serious   core_clk enters on the west edge    make own on clean-2: 282.7 ps
       entering on the north edge.                           at the central band, clock wires    at most at SS, 188.6 ps at FF
                                                             on M5 and above, SRAM clocks on     (SLVT tree buffers)
                                                             the register tree.
DR-11  A registered grad_tready repeats a beat or  serious   grad_tready enables the output      run backpressure (random
       halves the rate.                                      register directly, with a skid      tready patterns, beat-exact)
                                                             buffer inside.
DR-12  No M7 in the grid, though M6 and M8 are     minor     M7 straps join M6 to M8.            power grid stage, and the
       both horizontal.                                                                          supply check at placement
DR-13  Wide east-west buses over a macro band,     minor     Wide east-west buses stay in the    placement and global route
       where only M6 runs east-west.                         central band.                       congestion
DR-14  Flop estimate too low.                      minor     Estimate raised to about 9,000      cell count at synthesis
                                                             flops and 37,000 um2 of core.       (doc/plan.rst, Implementation)
DR-15  A 15-bit threshold cannot be 1.0.           minor     Keep the slot when u < threshold;   model and run workload
                                                             full columns alias to themselves.
DR-16  The bank mux was fixed at two outputs.      minor     8-to-1 for each stream, so three    lint and elaboration at
                                                             streams work.                       GATHER_STREAMS = 1, 2, 3
DR-17  Slot table and logit buffer pins facing a   minor     Slot table R0, logit buffer R180.   floorplan check script
       neighbour's back.
=====  ==========================================  ========  ==================================  ==============================

Cases of the second reading
---------------------------

=====  ==========================================  ========  ==================================  ==============================
id     failing case                                severity  fix                                 covered by
=====  ==========================================  ========  ==================================  ==============================
R2-1   With the positive merged first, a           serious   The positive is merged last. The    model self-check
       confident positive (x = E + 1/64,                     state before it is kept as the      (test_model.py, confident
       negatives 1e-5 of its term) gets LSE2                 negatives' sum T, the positive's    positive), run extremes
       2.2e-5 below x from the table errors, so              value is -2^(log2 T - LSE2), zero
       p exceeds 1, the gradient is positive and             when T is empty, and the loss is
       the loss negative.                                    clamped at zero.
R2-2   An asynchronous reset reaching thousands    serious   The reset to synchronous-reset      run reset_core (reset just
       of synchronous-reset flops at different               flops and clock-gate enables is     before a refill write, then a
       times lets a refill write land at a                   asserted and released on core_clk   bit-exact query); zero-delay
       reset address, and a gate enable change               edges. Only the port handshake      simulation cannot show the
       as its latch closes.                                  flops assert at once.               skew itself
R2-3   The neighbours balance their port           serious   The functional SDC adds the         make own (clock_insertion.tcl)
       registers to 350 ps while ports are timed             neighbours' latency less our mean   at SS and FF against the
       against the block's own mean, so a mean               arrival to input setup and output   neighbours' clock, and
       of 250 ps hides a hold miss at the fetch              hold, and port timing is also       sign-off's port budgets
       unit and 100 ps of grad_tready budget.                checked against a neighbour clock
                                                             at 350 ps at SS and 224 ps at FF.
R2-4   Two errors in consecutive core cycles make  serious   Each error is held as a level in    run errors (two and four
       a toggle synchronizer's pulse 1.25 ns                 the core until the fabric side has  consecutive slot addresses
       long, which fabric_clk can miss, and an               set its sticky bit and              above 255 at several clock
       even count leaves no change.                          acknowledged it.                    phases)
=====  ==========================================  ========  ==================================  ==============================

Review of the 900 MHz grade
---------------------------

=====  ==========================================  ========  ==================================  ==============================
id     failing case                                severity  fix                                 covered by
=====  ==========================================  ========  ==================================  ==============================
DR-18  The stage budget of about 950 ps scaled     serious   The grade's stage is about 920 ps   1.1's paths beside their
       clock-to-output, setup and the 40 ps                  (1111 - 190 + 7), and each path is  projected slack
       uncertainty with the period. They do not              budgeted at its 1.1 slack less      (runs/g900_paths_1_1.txt,
       shrink, so a retimed stage of 940 ps                  139 ps.                             scripts/worst_paths.tcl), and
       would miss by 12 to 19 ps at SS.                                                          the grade's first placement and
                                                                                                 global route (trial 1)
DR-19  Letting the grid change would move the M8   serious   M8, M9 and the supply pins keep     ``make lef-check``: the grade's
       and M9 straps, which are the supply pins              1.1's geometry, and the grid may    abstract against 1.1's pin
       where the bumps land, and break the                   change on M1 to M7 only. Signal     table, supply straps included
       drop-in.                                              pins are placed from 1.1's table.   (scripts/lef_pins.py, seen to
                                                                                                 fail on a moved pin and strap)
=====  ==========================================  ========  ==================================  ==============================

Review of the dual-stream derivative
------------------------------------

=====  ==========================================  ========  ==================================  ==============================
id     failing case                                severity  fix                                 covered by
=====  ==========================================  ========  ==================================  ==============================
DR-20  Sign-off counts port budgets from the       serious   The own neighbour-clock check is    ``make dual-own`` and
       block's own mean port-register arrival,               the binding port check, at each     ``make dual-own-bad`` (not yet
       while the neighbours' registers sit at                corner's neighbour arrival with     run: the derivative's ECO
       350 ps (SS) and 224 ps (FF), so a port                5 ps of hold to spare.              stage has not completed, see
       could pass sign-off and miss hold at the                                                  runs/18_dual_build.rst)
       fetch unit.
DR-21  A derivative generated under the name       serious   The derivative's top and every      sign-off's bench through the
       sse_engine would hand off a cell of                   hand-off view are sse_engine_dual;  shell (14 of 14 items, tested
       another size and pins under 1.1's name,               a generated shell sse_engine        as sse_engine_tb.dut.u_dual);
       and a chip could not hold both.                       serves only the bench.              the views check and
                                                                                                 ``make dual-pin-order`` not
                                                                                                 yet run
DR-22  A cell setting of 200,000 would let a       minor     ``cells`` is 100,000, twice the     sign-off's size check on the
       300,000-cell netlist pass the size check.             requirements' 50,000 at two         derivative's synthesis: 98,794
                                                             streams.                            cells, pass
=====  ==========================================  ========  ==================================  ==============================

Two findings of release 1.2, read as a block owner would, apply to the derivative too.
The grade's generated SDCs name their generator by a former name, scripts/grade_sdc.py.
The line stays until the grade is rebuilt for a reason of its own and is listed in
``g900/README.md``. Every generated file of the derivative names ``scripts/dual_files.py``,
and ``python3 scripts/dual_files.py --check`` (in CI) compares them with what the script
writes. The grade's build ran 291 minutes, because its ECO stage and its slew ECO each
rerouted the whole die. The derivative has one ECO stage (``dual/flow/eco.tcl``) that
splits slow nets, gives tie loads their own tie cells and repairs slew, setup and hold
before one reroute. That reroute is not incremental: OpenROAD's detailed route has no
option to limit it to the changed nets, so it sweeps the whole die again.

Architecture changes
--------------------

===========================================  ===============================================
change                                       reason and review
===========================================  ===============================================
Positive merged last, with the negatives'    R2-1. The merge loop is unchanged and still one
sum T saved and a second log2 at query end   cycle. One extra merge cycle a query falls in the
                                             slot that the next query's positive takes in
                                             the reorder stream, so the rate is unchanged.
Fully synchronous reset of internal flops    R2-2. The port flops still close at once (DR-1),
                                             so the two cycles of delay cannot admit a
                                             transfer.
Error events as held levels                  R2-4. Replaces the pulse synchronizers of the
                                             plan.
===========================================  ===============================================

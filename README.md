# Kahawai-SSE

Kahawai-SSE is the sampled-softmax output engine of a recommendation training core. For
each query it draws 128 negatives from 512 resident catalog slots with a seeded xorshift
and alias sampler, gathers their BF16 embedding rows from eight row banks, takes exact dot
products against the query, reduces the corrected logits to a log-sum-exp, and streams a
BF16 gradient for every item, the positive's gradient, and the query's LSE and loss. The
block `sse_engine` is one flat ASAP7 level with ten SRAM macros, built for 800 MHz at SS
(0.63 V, 100 C).

Two releases stand, both signed off: 1.1 at 800 MHz, and 1.2, the 900 MHz grade of the
same block, outline and pins (see "900 MHz grade" below: `signoff run
signoff/sse_engine_900.toml --release` gave SIGNOFF PASS, run release-1.2). A dual-stream
derivative for release 2.0 is in progress and not signed off (see "Dual-stream derivative"
below). Release 1.1
is release 1.0's database with ECO 1 (eco/eco1.tcl), built from commit 5d6bd1c. `make
signoff` (run clean-3) gave SIGNOFF PASS on signoff/sse_engine.toml (1.0) and on
signoff/sse_engine_eco1.toml (1.1), with every own script, bad case and both views checks
passing, and `signoff run signoff/sse_engine_eco1.toml --release` on the same build gave
SIGNOFF PASS with 30 checks passed (lock and record included) and antenna, rebuilt, levels
and faults not applicable. Release 1.0 (commit 4b04499, run clean-2) is the database that the ECO
starts from, and `make` still rebuilds it. Only SIGNOFF PASS is signed off, and the
installed `signoff` command is the tool that gives it.

![Floorplan of sse_engine: SRAMs named, cells coloured by top-level unit, pins by interface (run clean-2, drawn by flow/image.py)](runs/floorplan.png)

The specification is in [doc/plan.rst](doc/plan.rst) (arithmetic, pipeline, clocks,
floorplan, verification plan) and [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, resets, concurrent requests). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip team are in
[doc/integration.rst](doc/integration.rst). The routed wiring of 1.1 (run clean-3, drawn by flow/routed_image.py from the ECO's GDS) is
in runs/routed_1_1.png, and that of 1.0 (run clean-2) in runs/routed.png.

The RTL is frozen at commit bfc9378. The core outline is fixed at 180.252 x 234.360 um
(42,243.9 um2), the die at 182.412 x 236.520 um (43,144.1 um2); later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Every figure is that of release 1.1 from run clean-3 (runs/13_eco1.rst) unless the row
names 1.0. Run clean-3 rebuilt 1.0 from an empty build folder to GDS, with the figures of
run clean-2 (runs/12_release.rst), and `make signoff RECORD=--record` then ran ECO 1, its
views, the own scripts and both sign-off configurations. Figures that rest on the
typical-only fakeram Liberty are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1250 ps at SS | setup WNS func +47.8 ps SS, +223.3 ps TT, +300.4 ps FF; shift +564.4 ps SS, +763.0 ps TT, +872.9 ps FF; TNS 0 (1.0: +47.7 ps func SS) | sign-off |
| hold | met at SS and FF, 10 ps uncertainty | +20.8 ps SS, +14.1 ps TT, +4.4 ps FF, both modes; TNS 0 (1.0: +21.6, +14.1, +4.4) | sign-off |
| merge loop | closes with no exception | setup +183.4 ps at SS, +640.3 ps at FF; hold +94.0 ps at SS, +39.9 ps at FF | `make own` |
| core clock insertion delay | 350 ps or less at SS | 234.3 to 283.1 ps at SS (mean 259.1), 148.3 to 188.9 ps at FF (mean 165.7); 1.0: 232.3 to 282.7 ps at SS | `make own` |
| port registers near the mean | 5% of the period | 953 port registers, mean 263.0 ps at SS (-17.2 to +24.0 ps off the mean), 171.4 ps at FF (-9.7 to +23.2); by interface at SS, query 265.4, refill 277.5, gradient 248.9 (FF 171.9, 184.6, 162.3); port skew 24.0 ps | `make own`, sign-off |
| ports against the neighbours (R2-3) | setup against 350 ps (SS) and 224 ps (FF), hold with 5 ps to spare | all met; worst setup +90.8 ps (grad_tready, SS), worst hold +55.9 ps at SS and +10.4 ps at FF (grad_tdata[22]); 1.0: +15.7 ps at SS and +1.5 ps at FF (query_tready) | `make own` |
| slew and port buffers | Liberty and SDC limits, a buffer at each port that drives only its port | 0 slew or capacitance pins over (worst 296.8 ps at FF against 320); 0 ports without a buffer; 126 of 126 output buffers drive only their port (1.0: 122) | sign-off, `make own` |
| static IR drop | 3% per rail | VDD 1.32% (9.27 mV), VSS 1.26% (8.79 mV) | sign-off |
| hold buffers | reported by class | 1,841 (route-2: 7,899): ports 778, scan 552, other 462, SRAM 49; 187.9 um2; and the ECO's 22 HB2xp67 on output paths | `make own` |
| power | reported | 54.6 mW on the workload run (SRAMs 24.1, clock 10.5, leakage 1.5) | sign-off |
| utilization | 54% at floorplan | 54.0% at floorplan, 59.20% routed (11,462.7 um2 of cells) | sign-off |
| outline | height 1.3 times width, die at most 43,144.1 um2 | 180.252 x 234.360 um core (1.300), die 43,144.09 um2 | sign-off |
| size | about 50,000 placed cells | 80,465 cells (GATHER_STREAMS = 1; 1.0: 80,443) | sign-off |
| SLVT share | 32% or less | 12.4% of cells (9.9% of area) | `make own` |
| routing, DRC, LVS | clean | 0 router violations, 486,377 um of wire, 777,872 vias; DRC, LVS, routing checks pass | sign-off |
| clock tree | skew and slew within sign-off's limits | skew 48.8 ps, clock slew 34.7 ps at TT (limit 60) | sign-off |
| ECO 1 against 1.0 | ports, logic, pins, pin order, outline, clock tree and placement kept | all kept; 22 cells added, 0 moved, removed or resized, 115 nets rerouted (goals 40, 0, 0, 400) | sign-off (frozen, goals) |
| timing models | never optimistic against the block's derated timing | 27 arcs at SS, TT and FF: 0 optimistic, at most 0.1 ps pessimistic; the raw write_timing_model output fails with 44 misses | `make views-check`, `make views-check-bad` |
| scan | 8 chains, no mixed clocks | 7 core chains (1,761 to 1,766 flops), 1 fabric chain (263), ordered by clock leaf; all eight shift in gate-level simulation | `make own` |
| cycles a query, random draws | 600 or less at one stream | 514.4 | sign-off bench, workload run |
| cycles a query, no conflicts | 520 or less at one stream | 514.4 | sign-off bench, workload run |
| results | bit-exact against the model | 10 of 10 runs on the RTL and both netlists; equivalence proved | sign-off |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor changes no output (see below) | sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches, with listed exclusions | sign-off |

The one surviving mutant holds a bit of the leading-zero count in the last FP32 adder of
the dot stream at 1. It changes the count only for an adder sum of 2 or 3, which no pair of
operands gives, so no test can catch it; the proof of this was not completed by the tool.

## 900 MHz grade (release 1.2)

Release 1.2 is the 900 MHz grade: the same block, outline and pins closed at 1111 ps at SS
(runs/14_g900.rst, runs/15_g900_slew.rst, runs/16_g900_release.rst), and it is signed off.
`signoff run signoff/sse_engine_900.toml --release` at commit d21a723 on the slew-1
database (run release-1.2) gave SIGNOFF PASS sse_engine_900 with 29 checks passed (lock and
record included) and frozen, antenna, rebuilt, levels and faults not applicable. The grade
builds from the frozen RTL in its own tree (`make signoff-900`), maps for delay in
synthesis, places every pin from 1.1's pin table, and gives every output buffer its port
alone from the start. Its clean build (run clean-4) met setup and hold at every corner in
both modes, and its abstract equals 1.1's, supply straps included. A slew ECO on the final
database (flow/eco_slew.tcl, variant g900_slew, run slew-1) split the one scan-enable net
whose far pins were 3% over the slew limit at FF.

Sign-off times the grade with fabric_clk at 2.22 ns, not at the 2.5 ns (400 MHz) of the
requirements. The locked testbench runs fabric_clk at 2.0037 core periods, 2.226 ns at
1.111 ns, and sign-off's bench and workload apply the periods of the design description and
of the mode that it times. The limits' 2.5 ns is the longest fabric period, so 2.22 ns is
within them, and it only takes margin away: the worst fabric_clk path at SS, ahb_haddr[10]
into the AHB read data register, has +153.6 ps at 2.22 ns and +433.6 ps at 2.5 ns (an own
timing run of both SDCs on the slew-1 database), the crossings keep their 1.111 ns bounds,
and the power counts the faster fabric clock. The flow, the own scripts and the hand-off SDC
keep 2.5 ns (g900/README.md), and `make grade-clocks` runs the locked bench with fabric_clk
at 2.5 ns beside core_clk at 1.111 ns: 10 of 10 runs pass.

Sign-off figures are from run release-1.2, own-script figures from run clean-5 (`make
signoff-900` from a clean checkout, on the same g900_slew database: its final netlist and
DEF are byte-equal to slew-1's).

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1111 ps at SS | setup func +1.8 ps SS, +125.1 TT, +186.3 FF; shift +144.6, +451.1, +622.1; TNS 0 | sign-off |
| fabric clock | 2.5 ns or shorter | timed at 2.22 ns in sign-off; worst fabric path +153.6 ps SS, +631.1 FF (own timing run) | sign-off |
| hold | met at SS and FF | +20.7 ps SS, +15.9 TT, +6.7 FF, both modes | sign-off |
| merge loop | closes with no exception | setup +156.4 ps SS, +603.8 FF; hold +69.4, +28.9 | `make g900-own` |
| insertion delay | 350 ps or less at SS | 224.4 to 286.5 ps SS (mean 255.9), 144.9 to 195.2 FF (mean 163.6) | `make g900-own`, sign-off |
| port registers near the mean | 55.6 ps | -31.5 to +30.7 ps SS, -18.5 to +31.7 FF; port skew 31.7 ps | `make g900-own`, sign-off |
| ports against the neighbours | setup, and hold with 5 ps | worst setup +20.6 ps (grad_tready, SS); worst hold +29.6 ps (grad_tdata[46] output, FF) | `make g900-own` |
| slew | Liberty and SDC limits | 0 pins over at SS, TT and FF (clean-4 before the slew ECO: 12 over at FF, worst 330.9 ps against 320) | sign-off |
| port drive | each output buffer drives only its port | 126 of 126 | `make g900-own` |
| hold buffers | reported by class | 1,997 | `make g900-own` |
| pins, outline, supply straps | those of 1.1 | equal: 899 pins, 979 shapes; die 43,144.09 um2 | `make lef-check`, sign-off |
| SLVT share | 32% or less | 13.0% of cells (10.4% of area) | `make g900-own` |
| size, utilization | reported | 79,603 cells, 58.76%, cell area 11,274.3 um2 | sign-off |
| routing, DRC, LVS | clean | 0 router violations, 506,077 um of wire, 768,720 vias; DRC and LVS pass | sign-off |
| power | reported | 59.06 mW at TT on the workload (SRAMs 24.65, clock 11.85, leakage 1.47) | sign-off |
| IR drop | 3% | 1.67% on VDD (11.7 mV), 1.34% on VSS | sign-off |
| both clocks at once | core 1.111 ns with fabric 2.5 ns | 10 of 10 locked runs pass at 1.112 and 2.500 ns; sign-off's bench at 1.111 and 2.226 ns: 14 of 14 items | `make grade-clocks`, sign-off |
| timing models | never optimistic | views check PASS; raw models fail with 50 misses | `make g900-views-check` |
| function | bit-exact, 600 and 520 cycles | 514.4 cycles a query; RTL and netlists bit-exact; equivalence proved; mutants 96.7% | sign-off |

The worst func path at SS is grad_tready's load enable against the SDC budget (+1.8 ps).
Against the writer's clock it has +20.6 ps, and the worst register path, in the dot
product's FP32 adder, had +21.4 ps before the ECO stage. A clean `make signoff-900` (run
clean-5, 8 threads) took 291 minutes and ended with SIGNOFF PASS sse_engine_900 (29 passed)
and every own script, bad case, views check, pin check and clock stand-in passing. Detailed
routing took 79 minutes, and the ECO stage and the slew ECO each reroute the whole die (67
and 57 minutes), so the build is over the four hours aimed at.

![Routed wiring of the 900 MHz grade (run slew-1, drawn by flow/routed_image.py from the slew ECO's GDS)](runs/routed_g900.png)

## Dual-stream derivative (release 2.0, in progress)

The derivative `sse_engine_dual` is the frozen RTL with `GATHER_STREAMS` at 2, for cores
that need the full query rate: 257.4 cycles a query in the workload run, conflict-free and
sustained, against 514.4 for 1.1. It is a cell of its own, with its own outline (core
189.756 x 247.320 um, die 191.916 x 249.480 um, 47,879.2 um2) and its pins on 1.1's sides
in 1.1's order, and every hand-off view is to carry the name sse_engine_dual. Its top
(dual/rtl/sse_engine_dual.sv) and a bench shell named sse_engine, through which the locked
testbench reaches it, are written by `scripts/dual_files.py`. It builds in its own tree
(`make dual-TARGET`, dual/README.md) with 1.0's synthesis settings and 1.1's flow, the
grade's port buffering, and one ECO stage on the routed database (dual/flow/eco.tcl).

Release 2.0 is not declared and the derivative is not signed off. Its first build routed
clean, but the ECO stage's reroute stopped with DRT-1231 (a pin that lost its access point),
so there is no final database, GDS or views yet (runs/17_dual_trial.rst,
runs/18_dual_build.rst). The stage now routes the named pin's nets again and retries, which
has not run yet. What has been measured so far:

| target | limit | measured | source |
|---|---|---|---|
| cycles a query | 300 on average, 260 without conflicts | 257.4 and 257.4 | sign-off bench, workload run |
| size | 100,000 cells (1.5 times at synthesis) | 98,804 cells and 25,345.5 um2 at synthesis (98,794 counted by sign-off) | sign-off size check |
| outline | die at most 47,879.3 um2 | 191.916 x 249.480 um, 47,879.2 um2; 54.6% at floorplan | floorplan |
| core clock at global route | 1250 ps at SS | +3.5 ps SS, +304.5 ps FF; hold +27.8 ps SS, +10.0 ps FF | flow report, trial 2 |
| routed, before the ECO | setup and hold met | +11.3 ps SS, +282.3 ps FF on the extracted wires; hold -0.2 ps (sign-off's corner sessions) and 39 slew pins on one tie net, left to the ECO | ECO stage log, run dual-2 |
| detailed route | clean | 0 violations, 664,020 um, 1,042,494 vias; 106 minutes at a peak of 37.6 GB on 8 threads | trial 2 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 816 of 816 counted points; 28 of 30 and 20 of 20 | sign-off |
| IR drop at placement | 3% | estimate 1.31% VDD, 1.39% VSS at 52.6 mW (ideal clocks, so low) | scripts/ir_placed.tcl |

Two mutants survive at two streams. One removes the reset term from the enable of stream
1's clock gate, so the stream's registers are not clocked during reset until a row
arrives. The other holds a bit of the leading-zero count of stream 1's beat rounding at 0.
Neither changed an output in any run of the locked testbench, and the tool proved neither
equivalent. The locked testbench cannot take a new test for them, so they stay listed.

## Release 1.1

Release 1.1 is the 1.0 database with ECO 1 (runs/13_eco1.rst). The RTL and the scripts
that build 1.0 are unchanged, so `make` still rebuilds the 1.0 database, and
`eco/eco1.tcl` runs on it in a build folder of its own. It changed four things.

- The internal gates that read query_tready, refill_tready, grad_tvalid and grad_tlast
  back now hang on the net ahead of the port buffer, so every output buffer drives its
  port alone. Only connections changed (seven pins), and the logic is kept.
- An HB2xp67 delay cell sits ahead of the port buffer of the 22 outputs that had less than
  10 ps of neighbour-clock hold at SS or FF in the ECO's plan (query_tready, refill_tready
  and 20 grad_tdata bits). The smallest neighbour hold of any port went from +1.5 ps
  (query_tready, FF) to +10.4 ps (grad_tdata[22], FF), and `make own` now wants 5 ps at
  every port.
- The Liberty models are completed from the block's own timing (`flow/complete_model.py`):
  setup and hold carry the 5% derate share, and each output has an early clock-to-output
  arc. No compared arc is optimistic at any corner, derated or not.
- `make signoff` fails when any own script, bad case, views check or sign-off run fails.

tb/pending, the one list of open items, has no rows. Every own script passes on the 1.1 database, `make
own-bad` catches all ten of its broken inputs (seven in scripts/bad_cases.sh, the 1.0
database for the port drive check and two broken netlists), and both views checks pass.
What is still weak or unmet outside sign-off:

- The Liberty arcs are exact at the SDC's 5 fF port load only. At other loads the
  completed tables keep the slopes of write_timing_model's tables, and the early arc uses
  the late transition tables. The views check compares nine arcs a corner, and the other
  arcs rest on the generator alone.
- query_tready and refill_tready keep a long wire between their port buffer and the pin
  (18.9 fF and 15.8 fF in 1.1). Rerouted by the ECO, the query_tready wire is slower than
  in 1.0, with a slew at the pin of 173.2 ps at SS (125.8 ps in 1.0), within the 320 ps
  limit.
- Figures can move by a few picoseconds from one machine to another, and the record
  check's 2% holds them. On this machine, at 8 threads, run clean-3 rebuilt 1.0 with the
  same setup and hold as run clean-2 (+47.7 ps at SS, +4.4 ps at FF).
- signoff/sse_engine_eco1.toml keeps placement with no `except` list. The new cells move
  no cell of 1.0, so the frozen check finds no change for them, and an exception that
  matches no change fails it.
- Probes of the RTL against doc/interface.rst found behaviour that the frozen RTL keeps:
  refill has unbounded priority over queries, and a late-resolving synchronizer on the
  error acknowledge could merge one event into a cleared level. They are stated in the
  interface document.
- DRC ran on 92 of the die's 456 windows (sign-off draws the windows), and the fakerams have
  no layout, so their cells in the GDS are empty.

## Running

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, OpenROAD, KLayout's Python module (`PYTHON_EXE`), Verilator, Icarus Verilog
and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and vector check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, then side by side the placement checks in both constraint sets, the floorplan check and `signoff run --early` on the placed database; beside these, the derivative's file check, `signoff run --only lock,design,bench` on its RTL, and its flow to scan stitching with `signoff run --early` on that database |
| `make place` | synthesis through detailed placement (port buffers before global placement), into build/flow |
| `make cts global_route` | clock tree, scan order by clock leaf, global routing, timed and repaired at SS and FF |
| `make route eco finish gds` | decap and fill, detailed routing, the ECO on the routed database (it passes the database on unchanged when nothing is to repair), the final database, DEF, netlist and SPEF, and the GDS |
| `make views` | hand-off views of 1.0: GDS, LEF abstract, SDC of each mode, Liberty at SS, TT and FF (raw from write_timing_model, and completed by flow/complete_model.py), netlist and SPEF |
| `make eco1 eco1-views` | ECO 1 on the 1.0 database (eco/eco1.tcl) into build/flow/results/asap7/sse_engine/eco1, its final database, netlist, SPEF and GDS, and its views |
| `make views-check` | the views of 1.1 read back as an integrator would use them and compared with the block's own derated timing |
| `make views-check-bad` | the same check on the raw models, which must fail on their model rows |
| `make own` | the own sign-off scripts on the ECO's routed design (summary in build/own) |
| `make own-bad` | the own scripts on broken inputs, where each must fail (the port drive check on the 1.0 database) |
| `make signoff` | the whole flow from a clean checkout to the 1.0 GDS, ECO 1, the own scripts, their broken inputs, both views checks, and `signoff run` in full on signoff/sse_engine.toml and signoff/sse_engine_eco1.toml side by side; it fails if any of them fails (`RECORD=--record` renews the ECO's rows of runs/signoff.csv, `RECORD_BASE=--record` those of 1.0) |
| `make report check image` | placed timing and power, the floorplan and scan check, and the layout pictures |
| `make sources` | regenerates signoff/power_sources.toml, the IR-drop sources of the bump array |
| `python3 model/gen_cases.py` | regenerates tests/cases |
| `make g900-TARGET` | any flow target above for the 900 MHz grade, in its tree build/g900/root with the files of g900/ in place of the 800 MHz ones (for example `make g900-place`, `make g900-views`, `make g900-own`) |
| `make signoff-900` | the grade's whole sign-off from a clean checkout: its flow to GDS and views, the own scripts, their broken inputs, both views checks and the pin check in its tree, then `signoff run` in full on signoff/sse_engine_900.toml; it fails if any of them fails (`RECORD=--record` renews the grade's rows of runs/signoff.csv) |
| `make grade-clocks` | the locked bench at core_clk 1.111 ns and fabric_clk 2.5 ns together (scripts/grade_clocks.py); `make grade-clocks-bad` also runs it at the bench's own fabric period, where all ten runs must miss |
| `make lef-check` | the abstract of the judged database against 1.1's pin table (runs/lef_pins_1_1.txt), signal pins and supply straps (in the grade's tree: `make g900-lef-check`) |
| `make worst-paths` | the worst setup paths at SS by class (scripts/worst_paths.tcl); `WORST_PERIOD_PS=1111` projects 1.1's onto the grade |
| `python3 scripts/grade_files.py` | regenerates the grade's constraints and design description from the 800 MHz ones (`--check` in CI) |
| `make dual-TARGET` | any flow target for the dual-stream derivative, in its tree build/dual/root with the files of dual/ in place of the 800 MHz ones (for example `make dual-place`, `make dual-views`, `make dual-own`, `make dual-pin-order`) |
| `make signoff-dual` | the derivative's whole sign-off from a clean checkout: its flow to GDS and views, the own scripts, their broken inputs, both views checks and the pin order check with its broken input, then `signoff run` in full on signoff/sse_engine_dual.toml; it fails if any of them fails (`RECORD=--record` renews the derivative's rows of runs/signoff.csv) |
| `python3 scripts/dual_files.py` | regenerates the derivative's top, bench shell, design description and renamed scripts and benches (`--check` in CI) |
| `make dual-sources` | regenerates signoff/sse_engine_dual_power_sources.toml from the derivative's grid |

On 8 threads a clean `make signoff` takes about four hours (run clean-3, `make -j 3
signoff`). The 1.0 flow to GDS takes two hours, of which detailed routing is 86 minutes at
a peak of 30 GB. ECO 1 takes 63 minutes, nearly all of it in the detailed route of the
changed nets (51 minutes at a peak of 33 GB), since the router sweeps the whole die twice.
The ECO's final database, GDS and views take about 5 minutes, the own scripts, bad cases
and views checks about 17 minutes side by side, and the two sign-off runs about 40
minutes side by side on 7 threads each.

`.ci/run` installs what it needs and calls `make ci`. The last landed CI run took 20.7
minutes on a clean checkout. With the derivative's checks beside the others, `.ci/run` on a clean
checkout with an empty HOME took 21.9 minutes on this machine. The derivative's early run on
its scan-stitched database is the longest of its steps, about 10 minutes. The function checks (4 threads) and the flow (8 threads) run
side by side. On the function side the bench and coverage take about 5 minutes each, then
the mutants, about 10 minutes in all. The layout side is the longer one. Synthesis takes
about 4 minutes and the stages to detailed placement about 5.5 (run clean-2), and then the
early sign-off run, whose six timing sessions run at once on 8 cores, takes the rest with
the placement checks and the floorplan check beside it.

The design is one flat level, so flat timing across a hierarchy does not apply. The own
scripts cover what sign-off does not measure: insertion delay at SS and FF against the
cap, the port registers' arrivals and a neighbour-clock check of the ports, the hold
buffers by endpoint class, the merge loop's slack at each corner, the SLVT share, the floorplan and scan targets, a scan
shift simulation of every chain and a four-state reset simulation.

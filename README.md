# Kahawai-SSE

Kahawai-SSE is the sampled-softmax output engine of a recommendation training core. For
each query it draws 128 negatives from 512 resident catalog slots with a seeded xorshift
and alias sampler, gathers their BF16 embedding rows from eight row banks, takes exact dot
products against the query, reduces the corrected logits to a log-sum-exp, and streams a
BF16 gradient for every item, the positive's gradient, and the query's LSE and loss. The
block `sse_engine` is one flat ASAP7 level with ten SRAM macros, built for 800 MHz at SS
(0.63 V, 100 C). The design is not signed off. The closure rebuild (run clean-1, `make signoff` from a clean
checkout) passed every sign-off check but one: SIGNOFF FAIL on electrical, because
scan_out[7] shares its net with two gates and has no buffer. That item now stands in
signoff/pending, and release 1.0 is not declared.

![Floorplan of sse_engine: SRAMs named, cells coloured by top-level unit, pins by interface (run route-2, drawn by flow/image.py)](runs/floorplan.png)

The specification is in [doc/plan.rst](doc/plan.rst) (arithmetic, pipeline, clocks,
floorplan, verification plan) and [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, resets, concurrent requests). The review table is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip team are in
[doc/integration.rst](doc/integration.rst). The routed wiring of route-2 is in runs/routed.png.

The RTL is frozen at commit bfc9378. The core outline is fixed at 180.252 x 234.360 um
(42,243.9 um2), the die at 182.412 x 236.520 um (43,144.1 um2); later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

The figures come from three sources. The first is the closure rebuild, run clean-1:
`make signoff` from a clean checkout of commit d15552c, with build/ empty, resumed at the
ECO stage from commits 1a4ac58 and 1bb8dac, which changed no earlier stage. The others are
the first full pass (runs route-2 and signoff-1, runs/10_first_full_pass.rst) and the
trials of runs/11_closure.rst. Figures that rest on the typical-only fakeram Liberty are
estimates. The sign-off run of clean-1 (26 checks passed, electrical failed) took 37
minutes with 8 cores.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1250 ps at SS | setup WNS func +50.1 ps SS, +222.2 ps TT, +300.2 ps FF; shift +559.7 ps SS; TNS 0 | clean-1 sign-off |
| hold | met at SS and FF, 10 ps uncertainty | +16.7 ps SS, +12.6 ps TT, +3.1 ps FF, both modes; TNS 0 | clean-1 sign-off |
| merge loop | closes with no exception | setup +185.7 ps at SS, +640.9 ps at FF; hold +93.9 ps at SS, +40.0 ps at FF | clean-1, `make own` |
| core clock insertion delay | 350 ps or less at SS | 235.7 to 289.7 ps at SS (mean 262.1), 147.8 to 193.5 ps at FF (mean 167.3) | clean-1, `make own` |
| port registers near the mean | 5% of the period | 953 port registers, mean 266.0 ps at SS (-20.7 to +27.6 ps off the mean), 173.5 ps at FF (-11.4 to +26.1) | clean-1, `make own` |
| ports against the neighbours (R2-3) | setup and hold against 350 ps (SS) and 224 ps (FF) | all met; worst setup +88.9 ps (grad_tready, SS), worst hold +3.6 ps (query_tready, FF) | clean-1, `make own` |
| slew and port buffers | Liberty and SDC limits, a buffer at each port | slew and capacitance met; 1 port without a buffer (scan_out[7]): missed | clean-1 sign-off |
| static IR drop | 3% per rail | VDD 1.32% (9.2 mV), VSS 1.25% (8.7 mV) | clean-1 sign-off |
| hold buffers | reported by class | 1,754 (route-2: 7,899): ports 777, scan 542, other 379, SRAM 56; 179.0 um2 | clean-1, `make own` |
| power | reported | 54.6 mW on the workload run (SRAMs 24.1, clock 10.5, leakage 1.5) | clean-1 sign-off |
| utilization | 54% at floorplan | 54.0% at floorplan, 59.17% routed (11,449.1 um2 of cells) | clean-1 sign-off |
| outline | height 1.3 times width, die at most 43,144.1 um2 | 180.252 x 234.360 um core (1.300), die 43,144.09 um2 | clean-1 |
| size | about 50,000 placed cells | 80,329 cells (GATHER_STREAMS = 1) | clean-1 |
| SLVT share | 32% or less | 12.5% of cells (9.9% of area) | clean-1, `make own` |
| routing, DRC, LVS | clean | 0 router violations, 486,141 um of wire, 776,857 vias; DRC, LVS, routing checks pass | clean-1 sign-off |
| scan | 8 chains, no mixed clocks | 7 core chains (1,761 to 1,766 flops), 1 fabric chain (263), ordered by clock leaf | clean-1 |
| cycles a query, random draws | 600 or less at one stream | 514.4 | bench, workload run |
| cycles a query, no conflicts | 520 or less at one stream | 514.4 | bench, workload run |
| results | bit-exact against the model | 10 of 10 runs on the RTL and both netlists; equivalence proved | clean-1 sign-off |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor changes no output (see below) | clean-1 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches, with listed exclusions | clean-1 sign-off |

The one surviving mutant holds a bit of the leading-zero count in the last FP32 adder of
the dot stream at 1. It changes the count only for an adder sum of 2 or 3, which no pair of
operands gives, so no test can catch it; the proof of this was not completed by the tool.

What is open:

- scan_out[7] needs a buffer (signoff/pending). The flow buffers every switching port but the
  scan ports, which meet a flop; this one's flop also drives two gates. The release run
  waits for that fix.
- The Liberty models carry no OCV derate in their setup and hold, and one table per arc,
  so the early clock-to-output is late-valued (scripts/check_views.tcl, on the route-2
  views: up to 25.9 ps optimistic setup at SS and 10.1 ps optimistic hold). `make
  views-check` therefore fails; doc/integration.rst gives the margins the top must add.
- Probes of the RTL against doc/interface.rst found behaviour that the frozen RTL keeps:
  refill has unbounded priority over queries, a late-resolving synchronizer on the error
  acknowledge could merge one event into a cleared level, and a fabric reset during a
  configuration transfer can rewrite the crossing's held data. They are stated in the
  interface document.
- `make own-bad` on the clean-1 database caught the merge-loop, exception, SLVT, port-buffer
  and hold-buffer cases, but not the clock case as written: port-register clocks slowed by
  up to 75 ps break the insertion cap at SS but no longer the neighbour-clock hold, since
  the port paths now carry delay cells and the offset's margin. The case needs a stronger
  edit, and until then the neighbour check's failure on a bad input rests on run route-2.
- CI time after the change to parallel placement checks has not been measured on a clean
  checkout; the last green run took 22.75 minutes.

## Running

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with
read_slang, OpenROAD, KLayout's Python module (`PYTHON_EXE`), Verilator, Icarus Verilog
and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and vector check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, then side by side the placement checks in both constraint sets, the floorplan check and `signoff run --early` on the placed database |
| `make place` | synthesis through detailed placement (port buffers before global placement), into build/flow |
| `make cts global_route` | clock tree, scan order by clock leaf, global routing, timed and repaired at SS and FF |
| `make route eco finish gds` | decap and fill, detailed routing, the ECO on the routed database (it passes the database on unchanged when nothing is to repair), the final database, DEF, netlist and SPEF, and the GDS |
| `make views` | hand-off views: GDS, LEF abstract, SDC of each mode, Liberty at SS, TT and FF, netlist and SPEF |
| `make views-check` | the views read back as an integrator would use them and compared with the block's own timing |
| `make own` | the own sign-off scripts on the routed design (summary in build/own) |
| `make own-bad` | the own scripts on broken inputs, where each must fail |
| `make signoff` | the whole flow from a clean checkout to GDS, the own scripts, their broken inputs, the views check, and `signoff run` in full (`RECORD=--record` renews runs/signoff.csv) |
| `make report check image` | placed timing and power, the floorplan and scan check, and the layout pictures |
| `make sources` | regenerates signoff/power_sources.toml, the IR-drop sources of the bump array |
| `python3 model/gen_cases.py` | regenerates tests/cases |

Detailed routing takes about 100 minutes and 30 GB on 8 threads, and a whole sign-off run
about 31 minutes.

`.ci/run` installs what it needs and calls `make ci`. The function checks (4 threads) and
the flow (8 threads) run side by side. The function side took 10.2 minutes in a trial on
this machine while other runs shared it: the bench and coverage about 5 minutes each, then
the mutants. The layout side is the longer one: synthesis takes about 4.5 minutes and the
stages to detailed placement about 7, and then the early sign-off run, whose six timing
sessions run at once on 8 cores, takes the rest with the placement checks beside it.

The design is one flat level, so flat timing across a hierarchy does not apply. The own
scripts cover what sign-off does not measure: insertion delay at SS and FF against the
cap, the port registers' arrivals and a neighbour-clock check of the ports, the hold
buffers by endpoint class, the merge loop's slack at each corner, the SLVT share, the floorplan and scan targets, a scan
shift simulation of every chain and a four-state reset simulation.

# Kahawai-SSE

Kahawai-SSE is the sampled-softmax output engine of a recommendation training core. For
each query it draws 128 negatives from 512 resident catalog slots with a seeded xorshift
and alias sampler, gathers their BF16 embedding rows from eight row banks, takes exact dot
products against the query, reduces the corrected logits to a log-sum-exp, and streams a
BF16 gradient for every item, the positive's gradient, and the query's LSE and loss. The
block `sse_engine` is one flat ASAP7 level with ten SRAM macros, built for 800 MHz at SS
(0.63 V, 100 C). The design is not signed off: the first full pass reached GDS, and its
sign-off run leaves the static IR drop, two electrical items and the two throughput goals
open.

![Routed layout, signal wires on M3 (blue) and M4 (red), SRAMs in grey (run route-2)](runs/routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (arithmetic, pipeline, clocks,
floorplan, verification plan) and [doc/interface.rst](doc/interface.rst) (ports, formats,
registers, resets). The review table is [doc/design_review.rst](doc/design_review.rst).

The RTL is frozen at commit bfc9378. The core outline is fixed at 180.252 x 234.360 um
(42,243.9 um2), the die at 182.412 x 236.520 um (43,144.1 um2); later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the first full pass (runs/10_first_full_pass.rst) at commit bfc9378's
RTL: sign-off run signoff-1 on the routed design (both modes, SS, TT and FF, extracted
parasitics), the own scripts of `make own` on the same database, and runs cts-5, grt-2 and
route-2. Figures that rest on the typical-only fakeram Liberty are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1250 ps at SS | setup WNS +26.0 ps at SS, +369.9 ps at FF (func); shift +667.9 ps; TNS 0 | signoff-1 |
| hold | met at SS and FF, 10 ps uncertainty | +23.4 ps at SS, +4.4 ps at FF, both modes; TNS 0 | signoff-1 |
| merge loop | closes with no exception | setup +192.5 ps at SS, +645.2 ps at FF; hold +98.1 and +42.0 ps | `make own` |
| core clock insertion delay | 350 ps or less at SS | 233.9 to 295.5 ps at SS (mean 258.9), 152.5 to 199.8 ps at FF | `make own` |
| port registers' arrival (review case R2-3) | mean 330 to 350 ps at SS | 262.8 ps: missed; gradient outputs miss hold by 31.6 ps (SS) and 34.8 ps (FF) against a neighbour clocked at 350 ps | `make own` |
| port registers near the mean | 5% of the period | 36.7 ps port skew; clock skew 61.7 ps | signoff-1 |
| slew and port buffers | Liberty and SDC limits, a buffer at each port | 9 pins over 320 ps at SS (worst 408.5 ps); 58 ports without a buffer | signoff-1 |
| static IR drop | 3% per rail | VDD 4.07% (28.5 mV), VSS within 3% | signoff-1 |
| power | reported | 54.8 mW on the workload run (SRAMs 24.1, clock 10.5, leakage 1.5) | signoff-1 |
| SLVT share | 32% or less | 11.6% of cells (9.5% of area) | `make own` |
| utilization | 54% at floorplan | 54.0% at floorplan, 59.96% routed | `make check`, signoff-1 |
| outline | height 1.3 times width | 180.252 x 234.360 um core (1.300) | `make own` |
| size | about 50,000 placed cells | 85,666 routed cells (GATHER_STREAMS = 1), 74,058 synthesized | signoff-1 |
| routing, DRC, LVS, antenna | clean | 0 router violations; DRC clean on the 92 windows that the deck ran; LVS by traced metal clean | signoff-1 |
| scan | 8 chains, no mixed clocks | 7 core chains (1,761 to 1,766 flops), 1 fabric chain (263); shift simulation passes | `make own` |
| reset | no unknown control output | none in 600 core cycles after reset | `make own` |
| cycles a query, random draws | 600 or less at one stream | 514.4 at one stream; 257.4 with the default set to 2 in a local copy | bench, workload run |
| cycles a query, no conflicts | 520 or less at one stream | 514.4 at one stream | bench, workload run |
| results | bit-exact against the model | 10 of 10 runs pass on the RTL and, from random starts, on both netlists | signoff-1 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor changes no output (see below) | signoff-1 |
| coverage | 90% of lines and branches | 100% of 1,238 lines and 618 branches, with listed exclusions | signoff-1 |

The one surviving mutant holds a bit of the leading-zero count in the last FP32 adder of
the dot stream at 1. It changes the count only for an adder sum of 2 or 3, which no pair of
operands gives, so no test can catch it; the proof of this was not completed by the tool.

Open items, each with its reason, are listed in signoff/pending, and the record of the
pass names the next fix for each: M9 straps matched to the bump pitch for the IR drop, the
ECO stage for the slew and the port buffers (its first run, eco-1, stopped in detailed
routing on a pin without an access point, so the figures above are without it), and a
later clock for the port registers. The size
parameter was set to one stream because it comes nearest the planned cell count
(doc/plan.rst, Implementation), so the two throughput goals, which are stated at two
streams, stay open.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `sse_engine` |
| tb/ | self-checking testbench and behavioural fakeram models for local simulation |
| model/ | bit-exact Python model, its self-check and the vector generator |
| tests/cases/ | vectors generated by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes, and the flow's constraints |
| flow/ | ORFS synthesis settings and the Tcl stages from floorplan to GDS and the hand-off views |
| scripts/ | own sign-off scripts: clock insertion and port timing, merge loop, cell shares, floorplan and scan targets, scan shift and reset simulations, IR-drop sources |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | run table and run records |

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

name,figure,value
sse_engine,bench_cycles_per_query,514.4
sse_engine,bench_peak_cycles_per_query,514.4
sse_engine,cell_area_um2,11461.1
sse_engine,core_area_um2,42243.9
sse_engine,die_area_um2,43144.1
sse_engine,excepted_endpoints,1923
sse_engine,exceptions,18
sse_engine,hold_slack_ns,0.004362
sse_engine,max_delays_ns,1.25
sse_engine,period_ns,1.25
sse_engine,power_mw,54.5625
sse_engine,setup_slack_ns,0.047662
sse_engine,synth_cells,74058
sse_engine,timed_endpoints,53487
sse_engine,wire_length_um,486301
sse_engine_900,bench_cycles_per_query,514.4
sse_engine_900,bench_peak_cycles_per_query,514.4
sse_engine_900,cell_area_um2,11274.3
sse_engine_900,core_area_um2,42243.9
sse_engine_900,die_area_um2,43144.1
sse_engine_900,excepted_endpoints,1917
sse_engine_900,exceptions,18
sse_engine_900,hold_slack_ns,0.006722
sse_engine_900,max_delays_ns,1.111
sse_engine_900,period_ns,1.111
sse_engine_900,power_mw,59.0627
sse_engine_900,setup_slack_ns,0.001779
sse_engine_900,synth_cells,72951
sse_engine_900,timed_endpoints,53481
sse_engine_900,wire_length_um,506077
sse_engine_eco1,bench_cycles_per_query,514.4
sse_engine_eco1,bench_peak_cycles_per_query,514.4
sse_engine_eco1,cell_area_um2,11462.7
sse_engine_eco1,core_area_um2,42243.9
sse_engine_eco1,die_area_um2,43144.1
sse_engine_eco1,excepted_endpoints,1923
sse_engine_eco1,exceptions,18
sse_engine_eco1,hold_slack_ns,0.004352
sse_engine_eco1,max_delays_ns,1.25
sse_engine_eco1,period_ns,1.25
sse_engine_eco1,power_mw,54.5633
sse_engine_eco1,setup_slack_ns,0.04781
sse_engine_eco1,synth_cells,74058
sse_engine_eco1,timed_endpoints,53487
sse_engine_eco1,wire_length_um,486377

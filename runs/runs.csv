run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
synth-lvt,synth,,,,,,12389,,102698
synth-1,synth,,,,,,12383,,102599
place-timing-driven,global_place (stopped),,,,,,,,
place-1,detail_place,-171.6,-8212.0,-10.0,0.0997 / 0.10% tiles,not routed,14260.4,57.7,102693
place-2,detail_place,-7.5,-13.7,-10.0,0.0993 / 0.08% tiles,not routed,14034.9,58.0,100306
place-3,detail_place,-1.6,-1.6,-10.0,,not routed,10949.6,57.6,74622
cts-1,cts (stopped before writing),-17.9,-17.9,2.4,,not routed,,60.1,85886
cts-2,cts,-17.9,-17.9,8.1,,not routed,12000.4,60.1,86019
cts-3,cts,-17.9,-17.9,8.1,,not routed,12032.7,60.2,86461
cts-4,cts,-17.9,-17.9,8.1,,not routed,11994.5,60.1,85938
grt-0,global_route (cts-2 database),-21.6,-21.6,9.1,0,not routed,12017.0,60.1,86222
grt-1,global_route,-21.6,-21.6,9.4,0,not routed,12011.1,60.1,86149
route-1,detail_route (stopped in iteration 0),,,,,4624 at 30% of iteration 0,,,
cts-5,cts (SLVT tree),37.8,0.0,7.7,,not routed,11972.8,59.9,85466
grt-2,global_route,12.8,0.0,9.5,0,not routed,11987.5,60.0,85666
route-2,detail_route and finish,,,,0,0,11782.7,59.96,85666
signoff-1,signoff (routed; func and shift at SS TT FF),26.0,0.0,4.4,0,0,11782.7,59.96,85666
eco-1,eco (stopped: DRT-1231 in routing iteration 2),,,,,104 after iteration 1,,,
cts-hb,cts (HB delay cells for hold; stitched scan order),15.0,0.0,10.0,,not routed,11862.3,59.7,82553
dev-1,cts (scan order by leaf; HB delay cells),17.8,0.0,9.2,,not routed,11604.6,59.1,80028
dev-1,global_route (slew margin 30%),12.9,0.0,10.0,0,not routed,11654.0,59.2,80329
eco-2,eco on route-2 with the new SDC (stopped by hand in detailed routing),26.0,,-56.7,,,,,
ir-hyb,ir on route-2 with the new power grid (VDD 1.38%; VSS 1.05%),,,,,,,,
clean-1,global_route (clean checkout; same as dev-1),12.9,0.0,10.0,0,not routed,11654.0,59.2,80329
clean-1,detail_route,,,,0,0,,,
clean-1,eco (one corner a session; nothing to repair),50.1,,3.1,,,,,
clean-1,signoff (func and shift at SS TT FF; FAIL on electrical: scan_out[7]),50.1,0.0,3.1,0,0,11449.1,59.17,80329
clean-2,global_route (clean checkout 4b04499; scan outputs buffered at stitching),8.8,0.0,10.0,0,not routed,11665.9,59.2,80443
clean-2,detail_route,,,,0,0,,,
clean-2,eco (one corner a session; nothing to repair),47.7,,4.4,,,,,
clean-2,signoff (func and shift at SS TT FF; SIGNOFF PASS),47.7,0.0,4.4,0,0,11461.1,59.20,80443
clean-2,release (signoff run --release; SIGNOFF PASS, figures equal to clean-2),47.7,0.0,4.4,0,0,11461.1,59.20,80443
clean-3,detail_route (1.0 rebuilt from an empty build folder; figures as clean-2),,,,0,0,,,
clean-3,eco (1.0 stage; nothing to repair),47.7,,4.4,,,,,
clean-3-eco1,eco1 (22 delay cells; 7 loads moved; 115 nets rerouted),,,,,0,,,80465
clean-3,signoff 1.0 (SIGNOFF PASS; record 17 of 17),47.7,0.0,4.4,0,0,11461.1,59.20,80443
clean-3-eco1,signoff ECO 1 (SIGNOFF PASS; frozen and goals pass),47.8,0.0,4.4,0,0,11462.7,59.20,80465
clean-3-eco1,release (signoff run --release on sse_engine_eco1; SIGNOFF PASS, 30 checks),47.8,0.0,4.4,0,0,11462.7,59.20,80465
g900-t1,synth (900 MHz grade; delay mapping at 1111 ps; speed script 74068 cells),,,,,,,,72961
g900-t1,resize (1111 ps; placement estimate; -615.7 before repair),0.4,,,,,,,
g900-t1,cts,12.1,0.0,6.6,,not routed,11411.9,58.6,79143
g900-t1,global_route,5.3,0.0,10.1,0,not routed,11470.5,58.7,79549
g900-1,global_route (pins from the pin placer: 879 differ from 1.1; stopped in detailed route),5.8,0.0,10.0,0,not routed,11484.1,58.8,79582
clean-4,global_route (900 MHz grade; clean checkout a7d0b24; pins from 1.1's table),4.5,0.0,10.1,0,not routed,11470.2,58.7,79519
clean-4,eco (83 hold buffers; 12 slew pins left),,,,,0,,,
clean-4,signoff 900 MHz grade (SIGNOFF FAIL: bench and power on the locked testbench's fabric clock; 12 slew pins),2.8,0.0,6.8,0,0,11273.9,58.76,79602
slew-1,eco slew (grade; net1848 split: 42 of 83 SE loads to a second BUFx24),,,,,0,,,
slew-1,signoff 900 MHz grade (SIGNOFF FAIL: electrical on two stale pending rows only; bench power ir open),1.8,0.0,6.7,0,0,11274.3,58.76,79603
fabric-1,signoff 900 MHz grade on slew-1 with fabric_clk at 2.22 ns (SIGNOFF FAIL: record only; power_mw not yet recorded),1.8,0.0,6.7,0,0,11274.3,58.76,79603
release-1.2,signoff --release 900 MHz grade on slew-1 at d21a723 (SIGNOFF PASS; 59.06 mW; IR 1.67% VDD 1.34% VSS),1.8,0.0,6.7,0,0,11274.3,58.76,79603
clean-5,signoff-900 from a clean checkout (SIGNOFF PASS 29; own scripts bad cases views pin and clock checks pass; 291 min),1.8,0.0,6.7,0,0,11274.3,58.76,79603
dual-synth,synth sse_engine_dual (GATHER_STREAMS 2; 1.0 settings),,,,,,12274.1,,98804
dual-trial1-place,detail_place sse_engine_dual trial 1,-5.3,-19.7,17.1,,,14071.3,58.4,101013
dual-trial1-grt,global_route sse_engine_dual trial 1,1.1,0.0,10.0,0,,14858.2,60.1,106723
dual-trial2-grt,global_route sse_engine_dual trial 2 (grade port buffering),3.5,0.0,10.0,0,,14833.2,60.0,106530
dual-trial2-route,detail_route sse_engine_dual trial 2 (extracted; hold from sign-off corner sessions),11.3,0.0,-0.2,0,0,,,106530
dual-2,eco sse_engine_dual (failed in its reroute: DRT-1231),,,,,,,,

run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
synth-lvt,synth,,,,,,12389,,102698
synth-1,synth,,,,,,12383,,102599
place-timing-driven,global_place (stopped),,,,,,,,
place-1,detail_place,-171.6,-8212.0,-10.0,0.0997 / 0.10% tiles,not routed,14260.4,57.7,102693
place-2,detail_place,-7.5,-13.7,-10.0,0.0993 / 0.08% tiles,not routed,14034.9,58.0,100306
place-3,detail_place,-1.6,-1.6,-10.0,,not routed,10949.6,57.6,74622

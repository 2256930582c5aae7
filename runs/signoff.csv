name,figure,value
mdu,bench_mb_cycles,2728
mdu,cell_area_um2,892705
mdu,core_area_um2,2.93597e+06
mdu,die_area_um2,3.04275e+06
mdu,excepted_endpoints,330
mdu,exceptions,16
mdu,hold_slack_ns,0.049655
mdu,max_delays_ns,7.1428
mdu,period_ns,7.1428
mdu,power_mw,57.5286
mdu,setup_slack_ns,0.757079
mdu,synth_cells,42176
mdu,timed_endpoints,50963
mdu,wire_length_um,3.87028e+06

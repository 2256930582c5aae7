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
mdu_eco1,bench_mb_cycles,2728
mdu_eco1,cell_area_um2,935151
mdu_eco1,core_area_um2,2.93597e+06
mdu_eco1,die_area_um2,3.04275e+06
mdu_eco1,eco_moved_cells,150
mdu_eco1,excepted_endpoints,330
mdu_eco1,exceptions,16
mdu_eco1,hold_slack_ns,0.066393
mdu_eco1,max_delays_ns,7.1428
mdu_eco1,period_ns,7.1428
mdu_eco1,power_mw,58.1282
mdu_eco1,setup_slack_ns,0.27693
mdu_eco1,synth_cells,44802
mdu_eco1,timed_endpoints,51920
mdu_eco1,wire_length_um,4.19269e+06
mdu_eco2,bench_mb_cycles,2728
mdu_eco2,cell_area_um2,935900
mdu_eco2,core_area_um2,2.93597e+06
mdu_eco2,die_area_um2,3.04275e+06
mdu_eco2,eco_moved_cells,0
mdu_eco2,excepted_endpoints,336
mdu_eco2,exceptions,16
mdu_eco2,hold_slack_ns,0.066393
mdu_eco2,max_delays_ns,7.1428
mdu_eco2,period_ns,7.1428
mdu_eco2,power_mw,58.1514
mdu_eco2,setup_slack_ns,0.26799
mdu_eco2,synth_cells,44884
mdu_eco2,timed_endpoints,51965
mdu_eco2,wire_length_um,4.19745e+06
mdu_eco3,bench_mb_cycles,2728
mdu_eco3,cell_area_um2,946035
mdu_eco3,core_area_um2,2.93597e+06
mdu_eco3,die_area_um2,3.04275e+06
mdu_eco3,excepted_endpoints,336
mdu_eco3,exceptions,16
mdu_eco3,hold_slack_ns,0.066392
mdu_eco3,max_delays_ns,7.1428
mdu_eco3,period_ns,7.1428
mdu_eco3,power_mw,58.1557
mdu_eco3,setup_slack_ns,0.267216
mdu_eco3,synth_cells,44930
mdu_eco3,timed_endpoints,51965
mdu_eco3,wire_length_um,4.20361e+06
mdu_eco4,bench_mb_cycles,2728
mdu_eco4,cell_area_um2,928695
mdu_eco4,core_area_um2,2.63741e+06
mdu_eco4,die_area_um2,2.73841e+06
mdu_eco4,excepted_endpoints,336
mdu_eco4,exceptions,16
mdu_eco4,hold_slack_ns,0.070567
mdu_eco4,max_delays_ns,7.1428
mdu_eco4,mb_energy_nj,671.59
mdu_eco4,period_ns,7.1428
mdu_eco4,power_mw,34.4661
mdu_eco4,setup_slack_ns,0.127099
mdu_eco4,synth_cells,43749
mdu_eco4,timed_endpoints,52256
mdu_eco4,wire_length_um,4.14982e+06
mdu_spare,bench_mb_cycles,2728
mdu_spare,cell_area_um2,946035
mdu_spare,core_area_um2,2.93597e+06
mdu_spare,die_area_um2,3.04275e+06
mdu_spare,excepted_endpoints,336
mdu_spare,exceptions,16
mdu_spare,hold_slack_ns,0.066392
mdu_spare,max_delays_ns,7.1428
mdu_spare,period_ns,7.1428
mdu_spare,power_mw,58.1553
mdu_spare,setup_slack_ns,0.267216
mdu_spare,synth_cells,44884
mdu_spare,timed_endpoints,51965
mdu_spare,wire_length_um,4.20316e+06
mdu_step3,bench_mb_cycles,2728
mdu_step3,cell_area_um2,950796
mdu_step3,core_area_um2,2.93597e+06
mdu_step3,die_area_um2,3.04275e+06
mdu_step3,excepted_endpoints,336
mdu_step3,exceptions,16
mdu_step3,hold_slack_ns,0.001334
mdu_step3,max_delays_ns,7.1428
mdu_step3,mb_energy_nj,663.559
mdu_step3,period_ns,7.1428
mdu_step3,power_mw,34.0539
mdu_step3,setup_slack_ns,0.350101
mdu_step3,synth_cells,43974
mdu_step3,timed_endpoints,52238
mdu_step3,wire_length_um,4.4707e+06
mdu_step4,bench_mb_cycles,2733
mdu_step4,cell_area_um2,975171
mdu_step4,core_area_um2,2.93597e+06
mdu_step4,die_area_um2,3.04275e+06
mdu_step4,excepted_endpoints,413
mdu_step4,exceptions,18
mdu_step4,hold_slack_ns,0.066963
mdu_step4,max_delays_ns,13.3928
mdu_step4,mb_energy_nj,697.75
mdu_step4,period_ns,6.25
mdu_step4,power_mw,40.8489
mdu_step4,setup_slack_ns,0.182207
mdu_step4,synth_cells,42494
mdu_step4,timed_endpoints,55598
mdu_step4,wire_length_um,4.37979e+06
mdu_step5,bench_mb_cycles,2728
mdu_step5,cell_area_um2,928695
mdu_step5,core_area_um2,2.63741e+06
mdu_step5,die_area_um2,2.73841e+06
mdu_step5,excepted_endpoints,336
mdu_step5,exceptions,16
mdu_step5,hold_slack_ns,0.06962
mdu_step5,max_delays_ns,7.1428
mdu_step5,mb_energy_nj,671.146
mdu_step5,period_ns,7.1428
mdu_step5,power_mw,34.4433
mdu_step5,setup_slack_ns,0.127129
mdu_step5,synth_cells,43793
mdu_step5,timed_endpoints,52238
mdu_step5,wire_length_um,4.14512e+06
mdu_step6,bench_mb_cycles,2728
mdu_step6,cell_area_um2,981494
mdu_step6,core_area_um2,2.63741e+06
mdu_step6,die_area_um2,2.73841e+06
mdu_step6,excepted_endpoints,162
mdu_step6,exceptions,16
mdu_step6,hold_slack_ns,0.049362
mdu_step6,max_delays_ns,7.1428
mdu_step6,mb_energy_nj,683.59
mdu_step6,period_ns,7.1428
mdu_step6,power_mw,35.0819
mdu_step6,setup_slack_ns,0.269535
mdu_step6,synth_cells,46156
mdu_step6,timed_endpoints,56819
mdu_step6,wire_length_um,4.47635e+06

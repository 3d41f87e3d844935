name,figure,value
srs_engine,bench_re_cycles,8
srs_engine,cell_area_um2,1455.43
srs_engine,core_area_um2,94711.7
srs_engine,die_area_um2,97445.7
srs_engine,excepted_endpoints,340
srs_engine,exceptions,14
srs_engine,hold_slack_ns,0.001485
srs_engine,max_delays_ns,1.176
srs_engine,period_ns,1.176
srs_engine,power_mw,237.419
srs_engine,setup_slack_ns,0.008487
srs_engine,synth_cells,6921
srs_engine,timed_endpoints,9196
srs_engine,wire_length_um,184680
srs_engine_eco,bench_re_cycles,8
srs_engine_eco,cell_area_um2,1455.43
srs_engine_eco,core_area_um2,94711.7
srs_engine_eco,die_area_um2,97445.7
srs_engine_eco,excepted_endpoints,340
srs_engine_eco,exceptions,14
srs_engine_eco,hold_slack_ns,0.001485
srs_engine_eco,max_delays_ns,1.176
srs_engine_eco,period_ns,1.176
srs_engine_eco,power_mw,237.474
srs_engine_eco,setup_slack_ns,0.007437
srs_engine_eco,synth_cells,6921
srs_engine_eco,timed_endpoints,9208
srs_engine_eco,wire_length_um,184680
srs_lane,bench_re_cycles,8
srs_lane,cell_area_um2,5537.78
srs_lane,cell_power_mw,14.1864
srs_lane,core_area_um2,15519.7
srs_lane,die_area_um2,16617
srs_lane,excepted_endpoints,0
srs_lane,exceptions,2
srs_lane,hold_slack_ns,0.00729
srs_lane,period_ns,1.176
srs_lane,power_mw,44.0695
srs_lane,setup_slack_ns,0.010182
srs_lane,synth_cells,37500
srs_lane,timed_endpoints,16484
srs_lane,wire_length_um,226585
srs_tracker,bench_re_cycles,8
srs_tracker,cell_area_um2,2945.52
srs_tracker,cell_power_mw,4.83463
srs_tracker,core_area_um2,9973.19
srs_tracker,die_area_um2,10900.7
srs_tracker,excepted_endpoints,0
srs_tracker,exceptions,2
srs_tracker,hold_slack_ns,0.007401
srs_tracker,period_ns,1.176
srs_tracker,power_mw,52.0831
srs_tracker,setup_slack_ns,0.006662
srs_tracker,synth_cells,15368
srs_tracker,timed_endpoints,20392
srs_tracker,wire_length_um,144925
srs_tracker_eco,bench_re_cycles,8
srs_tracker_eco,cell_area_um2,2970.89
srs_tracker_eco,cell_power_mw,4.89015
srs_tracker_eco,core_area_um2,9973.19
srs_tracker_eco,die_area_um2,10900.7
srs_tracker_eco,excepted_endpoints,0
srs_tracker_eco,exceptions,2
srs_tracker_eco,hold_slack_ns,0.007306
srs_tracker_eco,period_ns,1.176
srs_tracker_eco,power_mw,52.1387
srs_tracker_eco,setup_slack_ns,0.005251
srs_tracker_eco,synth_cells,15528
srs_tracker_eco,timed_endpoints,20520
srs_tracker_eco,wire_length_um,150261

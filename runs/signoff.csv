name,figure,value
srs_tracker,bench_re_cycles,8
srs_tracker,cell_area_um2,2930.93
srs_tracker,core_area_um2,9973.19
srs_tracker,die_area_um2,10900.7
srs_tracker,excepted_endpoints,0
srs_tracker,exceptions,2
srs_tracker,hold_slack_ns,0.004384
srs_tracker,period_ns,1.176
srs_tracker,power_mw,52.0748
srs_tracker,setup_slack_ns,0.03274
srs_tracker,synth_cells,15368
srs_tracker,timed_endpoints,20392
srs_tracker,wire_length_um,145033

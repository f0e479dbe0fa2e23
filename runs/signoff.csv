name,figure,value
tgen,bench_frame_cycles,680
tgen,cell_area_um2,717477
tgen,core_area_um2,1.92359e+06
tgen,die_area_um2,1.98494e+06
tgen,excepted_endpoints,4
tgen,exceptions,4
tgen,hold_slack_ns,0.020466
tgen,max_delays_ns,7.5
tgen,period_ns,7.5
tgen,power_mw,47.4764
tgen,setup_slack_ns,0.213395
tgen,synth_cells,53213
tgen,timed_endpoints,15080
tgen,wire_length_um,2.06571e+06

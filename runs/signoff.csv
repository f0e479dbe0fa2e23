name,figure,value
tgen,bench_frame_cycles,680
tgen,cell_area_um2,744495
tgen,core_area_um2,1.92359e+06
tgen,die_area_um2,1.98494e+06
tgen,excepted_endpoints,4
tgen,exceptions,4
tgen,hold_slack_ns,0.022539
tgen,max_delays_ns,7.5
tgen,period_ns,7.5
tgen,power_mw,48.0186
tgen,setup_slack_ns,0.929472
tgen,synth_cells,54601
tgen,timed_endpoints,15080
tgen,wire_length_um,2.12683e+06
tgen_150,bench_frame_cycles,680
tgen_150,cell_area_um2,744495
tgen_150,core_area_um2,1.92359e+06
tgen_150,die_area_um2,1.98494e+06
tgen_150,excepted_endpoints,4
tgen_150,exceptions,4
tgen_150,hold_slack_ns,0.022539
tgen_150,max_delays_ns,6.667
tgen_150,period_ns,6.667
tgen_150,power_mw,54.009
tgen_150,setup_slack_ns,0.121462
tgen_150,synth_cells,54601
tgen_150,timed_endpoints,15080
tgen_150,wire_length_um,2.12683e+06
tgen_150_eco,bench_frame_cycles,680
tgen_150_eco,cell_area_um2,744495
tgen_150_eco,core_area_um2,1.92359e+06
tgen_150_eco,die_area_um2,1.98494e+06
tgen_150_eco,excepted_endpoints,4
tgen_150_eco,exceptions,4
tgen_150_eco,hold_slack_ns,0.022505
tgen_150_eco,max_delays_ns,6.667
tgen_150_eco,period_ns,6.667
tgen_150_eco,power_mw,54.0105
tgen_150_eco,setup_slack_ns,0.121462
tgen_150_eco,synth_cells,54612
tgen_150_eco,timed_endpoints,15080
tgen_150_eco,wire_length_um,2.1273e+06
tgen_eco,bench_frame_cycles,680
tgen_eco,cell_area_um2,744495
tgen_eco,core_area_um2,1.92359e+06
tgen_eco,die_area_um2,1.98494e+06
tgen_eco,excepted_endpoints,4
tgen_eco,exceptions,4
tgen_eco,hold_slack_ns,0.022505
tgen_eco,max_delays_ns,7.5
tgen_eco,period_ns,7.5
tgen_eco,power_mw,48.02
tgen_eco,setup_slack_ns,0.929472
tgen_eco,synth_cells,54612
tgen_eco,timed_endpoints,15080
tgen_eco,wire_length_um,2.1273e+06

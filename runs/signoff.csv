name,figure,value
quad_fit,bench_cycles,29050
quad_fit,bench_fit_rate,1
quad_fit,bench_latency_cycles,19
quad_fit,cell_area_um2,719489
quad_fit,core_area_um2,1.34676e+06
quad_fit,die_area_um2,1.37382e+06
quad_fit,excepted_endpoints,0
quad_fit,exceptions,2
quad_fit,hold_slack_ns,0.063029
quad_fit,period_ns,11.792
quad_fit,power_mw,38.1485
quad_fit,setup_slack_ns,0.050858
quad_fit,synth_cells,109551
quad_fit,timed_endpoints,24632
quad_fit,wire_length_um,3.52468e+06
trig_top,bench_cycles,29050
trig_top,bench_fit_rate,1
trig_top,bench_latency_cycles,19
trig_top,cell_area_um2,502823
trig_top,core_area_um2,2.00588e+07
trig_top,die_area_um2,2.04518e+07
trig_top,excepted_endpoints,1228
trig_top,exceptions,18
trig_top,hold_slack_ns,0.076633
trig_top,max_delays_ns,51.792
trig_top,period_ns,11.792
trig_top,power_mw,243.259
trig_top,setup_slack_ns,0.001048
trig_top,synth_cells,41612
trig_top,timed_endpoints,17081
trig_top,wire_length_um,6.03648e+06

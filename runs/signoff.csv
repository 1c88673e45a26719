name,figure,value
quad_fit,bench_cycles,28012
quad_fit,bench_fit_rate,1
quad_fit,bench_latency_cycles,19
quad_fit,cell_area_um2,719182
quad_fit,core_area_um2,1.34676e+06
quad_fit,die_area_um2,1.37382e+06
quad_fit,excepted_endpoints,0
quad_fit,exceptions,2
quad_fit,hold_slack_ns,0.069316
quad_fit,period_ns,11.792
quad_fit,power_mw,38.3316
quad_fit,setup_slack_ns,0.041764
quad_fit,synth_cells,109551
quad_fit,timed_endpoints,24632
quad_fit,wire_length_um,3.51755e+06

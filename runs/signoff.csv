name,figure,value
saguenay,bench_cycles,161597
saguenay,bench_cycles_per_pixel,544
saguenay,bench_training_cycles,92661
saguenay,bench_workload_end_ns,1.15276e+06
saguenay,bench_workload_start_ns,915471
saguenay,cell_area_um2,678602
saguenay,core_area_um2,2.47807e+06
saguenay,die_area_um2,2.56871e+06
saguenay,excepted_endpoints,220
saguenay,exceptions,16
saguenay,hold_slack_ns,0.072137
saguenay,max_delays_ns,7.27
saguenay,period_ns,7.27
saguenay,power_mw,91.1783
saguenay,setup_slack_ns,0.459882
saguenay,synth_cells,35774
saguenay,timed_endpoints,24206
saguenay,wire_length_um,2.74084e+06

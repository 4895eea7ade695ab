name,figure,value
saguenay,bench_cycles,161597
saguenay,bench_cycles_per_pixel,544
saguenay,bench_training_cycles,92661
saguenay,bench_workload_end_ns,1.15276e+06
saguenay,bench_workload_start_ns,915471
saguenay,cell_area_um2,696753
saguenay,core_area_um2,2.47807e+06
saguenay,die_area_um2,2.56871e+06
saguenay,excepted_endpoints,216
saguenay,exceptions,16
saguenay,hold_slack_ns,0.032696
saguenay,max_delays_ns,7.27
saguenay,period_ns,7.27
saguenay,power_mw,94.7527
saguenay,setup_slack_ns,0.332696
saguenay,synth_cells,35893
saguenay,timed_endpoints,24537
saguenay,wire_length_um,3.1222e+06
saguenay_160,bench_cycles,161933
saguenay_160,bench_cycles_per_pixel,544
saguenay_160,bench_training_cycles,92687
saguenay_160,bench_workload_end_ns,993128
saguenay_160,bench_workload_start_ns,789128
saguenay_160,cell_area_um2,698658
saguenay_160,core_area_um2,2.47807e+06
saguenay_160,die_area_um2,2.56871e+06
saguenay_160,excepted_endpoints,216
saguenay_160,exceptions,16
saguenay_160,hold_slack_ns,0.071908
saguenay_160,max_delays_ns,6.25
saguenay_160,period_ns,6.25
saguenay_160,power_mw,110.28
saguenay_160,setup_slack_ns,0.194198
saguenay_160,synth_cells,35915
saguenay_160,timed_endpoints,24541
saguenay_160,wire_length_um,3.15076e+06
saguenay_160_eco,bench_cycles,161933
saguenay_160_eco,bench_cycles_per_pixel,544
saguenay_160_eco,bench_training_cycles,92687
saguenay_160_eco,bench_workload_end_ns,993128
saguenay_160_eco,bench_workload_start_ns,789128
saguenay_160_eco,cell_area_um2,694630
saguenay_160_eco,core_area_um2,2.47807e+06
saguenay_160_eco,die_area_um2,2.56871e+06
saguenay_160_eco,excepted_endpoints,216
saguenay_160_eco,exceptions,16
saguenay_160_eco,hold_slack_ns,0.06217
saguenay_160_eco,max_delays_ns,6.25
saguenay_160_eco,period_ns,6.25
saguenay_160_eco,power_mw,109.773
saguenay_160_eco,setup_slack_ns,0.142717
saguenay_160_eco,synth_cells,35915
saguenay_160_eco,timed_endpoints,24491
saguenay_160_eco,wire_length_um,3.16922e+06
saguenay_eco,bench_cycles,161597
saguenay_eco,bench_cycles_per_pixel,544
saguenay_eco,bench_training_cycles,92661
saguenay_eco,bench_workload_end_ns,1.15276e+06
saguenay_eco,bench_workload_start_ns,915471
saguenay_eco,cell_area_um2,694053
saguenay_eco,core_area_um2,2.47807e+06
saguenay_eco,die_area_um2,2.56871e+06
saguenay_eco,excepted_endpoints,216
saguenay_eco,exceptions,16
saguenay_eco,hold_slack_ns,0.062528
saguenay_eco,max_delays_ns,7.27
saguenay_eco,period_ns,7.27
saguenay_eco,power_mw,94.1135
saguenay_eco,setup_slack_ns,0.504632
saguenay_eco,synth_cells,35893
saguenay_eco,timed_endpoints,24495
saguenay_eco,wire_length_um,3.25355e+06
saguenay_two_lane,bench_cycles,293805
saguenay_two_lane,bench_cycles_per_pixel,1088
saguenay_two_lane,bench_training_cycles,164212
saguenay_two_lane,bench_workload_end_ns,2.11368e+06
saguenay_two_lane,bench_workload_start_ns,1.6391e+06
saguenay_two_lane,cell_area_um2,519354
saguenay_two_lane,core_area_um2,1.89783e+06
saguenay_two_lane,die_area_um2,1.97729e+06
saguenay_two_lane,excepted_endpoints,216
saguenay_two_lane,exceptions,16
saguenay_two_lane,hold_slack_ns,0.042812
saguenay_two_lane,max_delays_ns,7.27
saguenay_two_lane,period_ns,7.27
saguenay_two_lane,power_mw,55.8144
saguenay_two_lane,setup_slack_ns,0.467461
saguenay_two_lane,synth_cells,24411
saguenay_two_lane,timed_endpoints,19762
saguenay_two_lane,wire_length_um,2.46e+06

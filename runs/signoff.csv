name,figure,value
saguenay,bench_cycles,161683
saguenay,bench_cycles_per_pixel,544
saguenay,bench_training_cycles,92661
saguenay,bench_workload_end_ns,1.15339e+06
saguenay,bench_workload_start_ns,916096
saguenay,cell_area_um2,698457
saguenay,core_area_um2,2.47807e+06
saguenay,die_area_um2,2.56871e+06
saguenay,excepted_endpoints,216
saguenay,exceptions,16
saguenay,hold_slack_ns,0.028553
saguenay,max_delays_ns,7.27
saguenay,period_ns,7.27
saguenay,power_mw,95.7281
saguenay,setup_slack_ns,0.521296
saguenay,synth_cells,35906
saguenay,timed_endpoints,24559
saguenay,wire_length_um,3.20885e+06
saguenay_160,bench_cycles,162029
saguenay_160,bench_cycles_per_pixel,544
saguenay_160,bench_training_cycles,92687
saguenay_160,bench_workload_end_ns,993728
saguenay_160,bench_workload_start_ns,789728
saguenay_160,cell_area_um2,697648
saguenay_160,core_area_um2,2.47807e+06
saguenay_160,die_area_um2,2.56871e+06
saguenay_160,excepted_endpoints,216
saguenay_160,exceptions,16
saguenay_160,hold_slack_ns,0.0791
saguenay_160,max_delays_ns,6.25
saguenay_160,period_ns,6.25
saguenay_160,power_mw,110.162
saguenay_160,setup_slack_ns,0.221362
saguenay_160,synth_cells,35888
saguenay_160,timed_endpoints,24557
saguenay_160,wire_length_um,3.1275e+06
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
saguenay_two_lane,bench_cycles,293891
saguenay_two_lane,bench_cycles_per_pixel,1088
saguenay_two_lane,bench_training_cycles,164212
saguenay_two_lane,bench_workload_end_ns,2.11431e+06
saguenay_two_lane,bench_workload_start_ns,1.63972e+06
saguenay_two_lane,cell_area_um2,519973
saguenay_two_lane,core_area_um2,1.89783e+06
saguenay_two_lane,die_area_um2,1.97729e+06
saguenay_two_lane,excepted_endpoints,216
saguenay_two_lane,exceptions,16
saguenay_two_lane,hold_slack_ns,0.020511
saguenay_two_lane,max_delays_ns,7.27
saguenay_two_lane,period_ns,7.27
saguenay_two_lane,power_mw,55.1592
saguenay_two_lane,setup_slack_ns,0.447224
saguenay_two_lane,synth_cells,24352
saguenay_two_lane,timed_endpoints,19776
saguenay_two_lane,wire_length_um,2.40967e+06

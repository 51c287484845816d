name,figure,value
lmu_slice,bench_lane_products_per_cycle,4
lmu_slice,bench_result_latency_cycles,16
lmu_slice,cell_area_um2,4101.27
lmu_slice,core_area_um2,11408.8
lmu_slice,die_area_um2,11827.8
lmu_slice,excepted_endpoints,68
lmu_slice,exceptions,18
lmu_slice,hold_slack_ns,0.012872
lmu_slice,max_delays_ns,15.909
lmu_slice,period_ns,0.909
lmu_slice,power_mw,28.2104
lmu_slice,setup_slack_ns,0.021015
lmu_slice,synth_cells,27766
lmu_slice,timed_endpoints,14814
lmu_slice,wire_length_um,169270
lmu_slice_r2,bench_lane_products_per_cycle,4
lmu_slice_r2,bench_result_latency_cycles,16
lmu_slice_r2,cell_area_um2,4101.27
lmu_slice_r2,changed_cells_pct,0.456621
lmu_slice_r2,core_area_um2,11408.8
lmu_slice_r2,die_area_um2,11827.8
lmu_slice_r2,excepted_endpoints,68
lmu_slice_r2,exceptions,18
lmu_slice_r2,hold_slack_ns,0.010407
lmu_slice_r2,max_delays_ns,15.8695
lmu_slice_r2,period_ns,0.8695
lmu_slice_r2,power_mw,28.955
lmu_slice_r2,setup_slack_ns,0.020074
lmu_slice_r2,synth_cells,27766
lmu_slice_r2,timed_endpoints,14814
lmu_slice_r2,wire_length_um,169270
lmu_top,bench_lane_products_per_cycle,4
lmu_top,bench_result_latency_cycles,16
lmu_top,cell_area_um2,4375.95
lmu_top,core_area_um2,129906
lmu_top,die_area_um2,131533
lmu_top,excepted_endpoints,160
lmu_top,exceptions,18
lmu_top,hold_slack_ns,0.012478
lmu_top,max_delays_ns,15.909
lmu_top,period_ns,0.909
lmu_top,power_mw,247.703
lmu_top,setup_slack_ns,0.015955
lmu_top,synth_cells,22114
lmu_top,timed_endpoints,23986
lmu_top,wire_length_um,434716
lmu_top_r2,bench_lane_products_per_cycle,4
lmu_top_r2,bench_result_latency_cycles,16
lmu_top_r2,cell_area_um2,4373.56
lmu_top_r2,changed_cells_pct,0.235188
lmu_top_r2,core_area_um2,129906
lmu_top_r2,die_area_um2,131533
lmu_top_r2,excepted_endpoints,160
lmu_top_r2,exceptions,18
lmu_top_r2,hold_slack_ns,0.009592
lmu_top_r2,max_delays_ns,15.8695
lmu_top_r2,period_ns,0.8695
lmu_top_r2,power_mw,254.646
lmu_top_r2,setup_slack_ns,0.015141
lmu_top_r2,synth_cells,22016
lmu_top_r2,timed_endpoints,23986
lmu_top_r2,wire_length_um,431501
lmu_top_r3,bench_lane_products_per_cycle,4
lmu_top_r3,bench_result_latency_cycles,16
lmu_top_r3,cell_area_um2,4380.4
lmu_top_r3,core_area_um2,129906
lmu_top_r3,die_area_um2,131533
lmu_top_r3,excepted_endpoints,160
lmu_top_r3,exceptions,18
lmu_top_r3,hold_slack_ns,0.009592
lmu_top_r3,max_delays_ns,15.8695
lmu_top_r3,period_ns,0.8695
lmu_top_r3,power_mw,254.648
lmu_top_r3,setup_slack_ns,0.015138
lmu_top_r3,synth_cells,22213
lmu_top_r3,timed_endpoints,23986
lmu_top_r3,wire_length_um,431734

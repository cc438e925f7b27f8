name,figure,value
tce_slice,bench_merge_ids_per_lane_cycle,3.966
tce_slice,bench_workload_start_ns,4276
tce_slice,bench_workload_stop_ns,7536
tce_slice,cell_area_um2,16799.1
tce_slice,core_area_um2,43303.1
tce_slice,die_area_um2,45167.7
tce_slice,excepted_endpoints,0
tce_slice,exceptions,2
tce_slice,hold_slack_ns,0.008746
tce_slice,period_ns,0.851
tce_slice,power_mw,74.2408
tce_slice,setup_slack_ns,0.021983
tce_slice,synth_cells,76088
tce_slice,timed_endpoints,114872
tce_slice,wire_length_um,976011
tce_slice-b,bench_merge_ids_per_lane_cycle,3.966
tce_slice-b,bench_workload_start_ns,4276
tce_slice-b,bench_workload_stop_ns,7536
tce_slice-b,cell_area_um2,16806.8
tce_slice-b,core_area_um2,43303.1
tce_slice-b,die_area_um2,45167.7
tce_slice-b,eco_instances,105
tce_slice-b,excepted_endpoints,0
tce_slice-b,exceptions,2
tce_slice-b,hold_slack_ns,0.008745
tce_slice-b,period_ns,0.851
tce_slice-b,power_mw,74.2627
tce_slice-b,setup_slack_ns,0.021951
tce_slice-b,synth_cells,76834
tce_slice-b,timed_endpoints,114904
tce_slice-b,wire_length_um,977938
tce_top,bench_merge_ids_per_lane_cycle,3.966
tce_top,bench_workload_start_ns,4276
tce_top,bench_workload_stop_ns,7536
tce_top,cell_area_um2,5148.69
tce_top,core_area_um2,269107
tce_top,die_area_um2,273735
tce_top,excepted_endpoints,1954
tce_top,exceptions,10
tce_top,hold_slack_ns,0.007363
tce_top,max_delays_ns,10.851
tce_top,period_ns,0.851
tce_top,power_mw,344.794
tce_top,setup_slack_ns,0.040684
tce_top,synth_cells,18360
tce_top,timed_endpoints,34825
tce_top,wire_length_um,866162
tce_top-b,bench_merge_ids_per_lane_cycle,3.966
tce_top-b,bench_workload_start_ns,4276
tce_top-b,bench_workload_stop_ns,7536
tce_top-b,cell_area_um2,5148.69
tce_top-b,core_area_um2,269107
tce_top-b,die_area_um2,273735
tce_top-b,excepted_endpoints,1954
tce_top-b,exceptions,10
tce_top-b,hold_slack_ns,0.007363
tce_top-b,max_delays_ns,10.851
tce_top-b,period_ns,0.851
tce_top-b,power_mw,344.882
tce_top-b,setup_slack_ns,0.040684
tce_top-b,synth_cells,18360
tce_top-b,timed_endpoints,34825
tce_top-b,wire_length_um,866162

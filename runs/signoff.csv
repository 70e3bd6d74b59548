name,figure,value
gayal_dpc,bench_cycles,88691
gayal_dpc,bench_standby_end_ns,67313
gayal_dpc,bench_standby_start_ns,63458
gayal_dpc,bench_symbols_per_cycle,24
gayal_dpc,bench_workload_end_ns,69737
gayal_dpc,bench_workload_start_ns,67290
gayal_dpc,cell_area_um2,9494.89
gayal_dpc,core_area_um2,29510.9
gayal_dpc,die_area_um2,31054.2
gayal_dpc,excepted_endpoints,1124
gayal_dpc,exceptions,11
gayal_dpc,hold_slack_ns,0.009488
gayal_dpc,max_delays_ns,0.85
gayal_dpc,period_ns,0.941176
gayal_dpc,power_mw,188.172
gayal_dpc,setup_slack_ns,0.020584
gayal_dpc,synth_cells,64627
gayal_dpc,timed_endpoints,49669
gayal_dpc,wire_length_um,384928
gayal_dpc_lane_fault,bench_cycles,88691
gayal_dpc_lane_fault,bench_standby_end_ns,67313
gayal_dpc_lane_fault,bench_standby_start_ns,63458
gayal_dpc_lane_fault,bench_symbols_per_cycle,24
gayal_dpc_lane_fault,bench_workload_end_ns,69737
gayal_dpc_lane_fault,bench_workload_start_ns,67290
gayal_dpc_lane_fault,cell_area_um2,9531.89
gayal_dpc_lane_fault,core_area_um2,29510.9
gayal_dpc_lane_fault,die_area_um2,31054.2
gayal_dpc_lane_fault,excepted_endpoints,1124
gayal_dpc_lane_fault,exceptions,11
gayal_dpc_lane_fault,hold_slack_ns,0.009599
gayal_dpc_lane_fault,max_delays_ns,0.85
gayal_dpc_lane_fault,period_ns,0.941176
gayal_dpc_lane_fault,power_mw,188.227
gayal_dpc_lane_fault,setup_slack_ns,0.020463
gayal_dpc_lane_fault,synth_cells,64579
gayal_dpc_lane_fault,timed_endpoints,49709
gayal_dpc_lane_fault,wire_length_um,387112

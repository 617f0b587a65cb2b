name,figure,value
flow_slice,bench_cycles,13693
flow_slice,bench_descriptors_per_kcycle,1000
flow_slice,bench_latency_cycles,9
flow_slice,cell_area_um2,2909.72
flow_slice,core_area_um2,15166.2
flow_slice,die_area_um2,16301.6
flow_slice,excepted_endpoints,0
flow_slice,exceptions,2
flow_slice,hold_slack_ns,0.008108
flow_slice,period_ns,1.176
flow_slice,power_mw,24.2864
flow_slice,setup_slack_ns,0.002598
flow_slice,synth_cells,16013
flow_slice,timed_endpoints,13942
flow_slice,wire_length_um,226914

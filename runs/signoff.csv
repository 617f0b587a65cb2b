name,figure,value
fdr_top,bench_cycles,13693
fdr_top,bench_descriptors_per_kcycle,1000
fdr_top,bench_latency_cycles,9
fdr_top,cell_area_um2,4382.24
fdr_top,core_area_um2,115267
fdr_top,die_area_um2,118601
fdr_top,excepted_endpoints,0
fdr_top,exceptions,2
fdr_top,hold_slack_ns,0.004615
fdr_top,period_ns,1.176
fdr_top,power_mw,178.659
fdr_top,setup_slack_ns,0.015867
fdr_top,synth_cells,21693
fdr_top,timed_endpoints,22940
fdr_top,wire_length_um,398012
flow_slice,bench_cycles,13693
flow_slice,bench_descriptors_per_kcycle,1000
flow_slice,bench_latency_cycles,9
flow_slice,cell_area_um2,2920.62
flow_slice,core_area_um2,15184.4
flow_slice,die_area_um2,16320.3
flow_slice,excepted_endpoints,0
flow_slice,exceptions,2
flow_slice,hold_slack_ns,0.007984
flow_slice,period_ns,1.176
flow_slice,power_mw,24.5302
flow_slice,setup_slack_ns,0.006074
flow_slice,synth_cells,16244
flow_slice,timed_endpoints,13962
flow_slice,wire_length_um,217389
reseq,bench_cycles,13693
reseq,bench_descriptors_per_kcycle,1000
reseq,bench_latency_cycles,9
reseq,cell_area_um2,3565.92
reseq,core_area_um2,9815.26
reseq,die_area_um2,10694.7
reseq,excepted_endpoints,0
reseq,exceptions,2
reseq,hold_slack_ns,0.007497
reseq,period_ns,1.176
reseq,power_mw,49.7578
reseq,setup_slack_ns,0.013934
reseq,synth_cells,22892
reseq,timed_endpoints,13742
reseq,wire_length_um,298884

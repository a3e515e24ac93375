name,figure,value
fvc_slice,bench_bus_latency_cycles,2
fvc_slice,bench_hit_latency_cycles,11
fvc_slice,bench_lookups_per_cycle,0.9921
fvc_slice,bench_results_per_cycle,0.9921
fvc_slice,cell_area_um2,4977
fvc_slice,core_area_um2,18269.5
fvc_slice,die_area_um2,18444
fvc_slice,excepted_endpoints,0
fvc_slice,exceptions,1
fvc_slice,hold_slack_ns,0.006588
fvc_slice,period_ns,0.8333
fvc_slice,power_mw,36.5372
fvc_slice,setup_slack_ns,0.036895
fvc_slice,synth_cells,29629
fvc_slice,timed_endpoints,36703
fvc_slice,wire_length_um,207104
fvc_top,bench_bus_latency_cycles,2
fvc_top,bench_hit_latency_cycles,11
fvc_top,bench_lookups_per_cycle,0.9921
fvc_top,bench_results_per_cycle,0.9921
fvc_top,cell_area_um2,5434.53
fvc_top,core_area_um2,88739
fvc_top,die_area_um2,91380.5
fvc_top,excepted_endpoints,261
fvc_top,exceptions,8
fvc_top,hold_slack_ns,0.009748
fvc_top,max_delays_ns,0.8333
fvc_top,period_ns,0.8333
fvc_top,power_mw,194.278
fvc_top,setup_slack_ns,0.008026
fvc_top,synth_cells,25133
fvc_top,timed_endpoints,36952
fvc_top,wire_length_um,511688

name,figure,value
cic,bench_cycles,7777
cic,bench_latency_cycles,8
cic,bench_throughput_permille,984
cic,bench_workload_end_ns,6611.9
cic,bench_workload_start_ns,965.9
cic,cell_area_um2,9988.03
cic,core_area_um2,26873.9
cic,die_area_um2,27606.4
cic,excepted_endpoints,352
cic,exceptions,7
cic,hold_slack_ns,0.002098
cic,max_delays_ns,10.941
cic,period_ns,0.941
cic,power_mw,143.377
cic,setup_slack_ns,0.007756
cic,synth_cells,47999
cic,timed_endpoints,49272
cic,wire_length_um,672932

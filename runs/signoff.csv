name,figure,value
cic,bench_cycles,7777
cic,bench_latency_cycles,8
cic,bench_throughput_permille,984
cic,bench_workload_end_ns,6611.9
cic,bench_workload_start_ns,965.9
cic,cell_area_um2,10050.9
cic,core_area_um2,26873.9
cic,die_area_um2,27606.4
cic,excepted_endpoints,352
cic,exceptions,7
cic,hold_slack_ns,0.007398
cic,max_delays_ns,10.941
cic,period_ns,0.941
cic,power_mw,115.608
cic,setup_slack_ns,0.011197
cic,synth_cells,48099
cic,timed_endpoints,49320
cic,wire_length_um,622788
cic_eco,bench_cycles,7777
cic_eco,bench_latency_cycles,8
cic_eco,bench_throughput_permille,984
cic_eco,bench_workload_end_ns,6611.9
cic_eco,bench_workload_start_ns,965.9
cic_eco,cell_area_um2,10141.5
cic_eco,core_area_um2,26873.9
cic_eco,die_area_um2,27606.4
cic_eco,excepted_endpoints,352
cic_eco,exceptions,7
cic_eco,hold_slack_ns,0.000871
cic_eco,max_delays_ns,10.941
cic_eco,period_ns,0.941
cic_eco,power_mw,115.755
cic_eco,setup_slack_ns,0.01141
cic_eco,synth_cells,48099
cic_eco,timed_endpoints,49320
cic_eco,wire_length_um,623734

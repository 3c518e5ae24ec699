name,figure,value
cic,bench_cycles,7777
cic,bench_latency_cycles,8
cic,bench_throughput_permille,984
cic,bench_workload_end_ns,6611.9
cic,bench_workload_start_ns,965.9
cic,cell_area_um2,9661.98
cic,core_area_um2,26873.9
cic,die_area_um2,27606.4
cic,excepted_endpoints,22564
cic,exceptions,7
cic,hold_slack_ns,0.005229
cic,max_delays_ns,10.941
cic,period_ns,0.941
cic,power_mw,109.401
cic,setup_slack_ns,0.011226
cic,synth_cells,48144
cic,timed_endpoints,60470
cic,wire_length_um,571884
cic_eco,bench_cycles,7777
cic_eco,bench_latency_cycles,8
cic_eco,bench_throughput_permille,984
cic_eco,bench_workload_end_ns,6611.9
cic_eco,bench_workload_start_ns,965.9
cic_eco,cell_area_um2,9752.72
cic_eco,core_area_um2,26873.9
cic_eco,die_area_um2,27606.4
cic_eco,excepted_endpoints,22564
cic_eco,exceptions,7
cic_eco,hold_slack_ns,0.003019
cic_eco,max_delays_ns,10.941
cic_eco,period_ns,0.941
cic_eco,power_mw,109.648
cic_eco,setup_slack_ns,0.010333
cic_eco,synth_cells,48144
cic_eco,timed_endpoints,60470
cic_eco,wire_length_um,573072
cic_tall,bench_cycles,7777
cic_tall,bench_latency_cycles,8
cic_tall,bench_throughput_permille,984
cic_tall,bench_workload_end_ns,6611.9
cic_tall,bench_workload_start_ns,965.9
cic_tall,cell_area_um2,10269.5
cic_tall,core_area_um2,26873.9
cic_tall,die_area_um2,27606.4
cic_tall,excepted_endpoints,22564
cic_tall,exceptions,7
cic_tall,hold_slack_ns,0.004726
cic_tall,max_delays_ns,10.941
cic_tall,period_ns,0.941
cic_tall,power_mw,108.415
cic_tall,setup_slack_ns,0.001503
cic_tall,synth_cells,48144
cic_tall,timed_endpoints,60470
cic_tall,wire_length_um,509698

name,figure,value
carob_jam,bench_idle_from_ns,2223.8
carob_jam,bench_idle_to_ns,5046.8
carob_jam,bench_latency_cycles,28.02
carob_jam,bench_throughput_gbps,2045.5
carob_jam,cell_area_um2,7694.57
carob_jam,core_area_um2,102121
carob_jam,die_area_um2,104909
carob_jam,excepted_endpoints,265
carob_jam,exceptions,17
carob_jam,hold_slack_ns,0.003173
carob_jam,max_delays_ns,0.7
carob_jam,period_ns,0.941
carob_jam,power_mw,239.929
carob_jam,setup_slack_ns,0.016086
carob_jam,synth_cells,30350
carob_jam,timed_endpoints,64803
carob_jam,wire_length_um,629688
carob_jam_eco,bench_idle_from_ns,2223.8
carob_jam_eco,bench_idle_to_ns,5046.8
carob_jam_eco,bench_latency_cycles,28.02
carob_jam_eco,bench_throughput_gbps,2045.5
carob_jam_eco,cell_area_um2,7740.99
carob_jam_eco,core_area_um2,102121
carob_jam_eco,die_area_um2,104909
carob_jam_eco,excepted_endpoints,265
carob_jam_eco,exceptions,17
carob_jam_eco,hold_slack_ns,0.003045
carob_jam_eco,max_delays_ns,0.7
carob_jam_eco,period_ns,0.941
carob_jam_eco,power_mw,240.955
carob_jam_eco,setup_slack_ns,0.011028
carob_jam_eco,synth_cells,30384
carob_jam_eco,timed_endpoints,64831
carob_jam_eco,wire_length_um,629306
jam_port,bench_idle_from_ns,2223.8
jam_port,bench_idle_to_ns,5046.8
jam_port,bench_latency_cycles,28.02
jam_port,bench_throughput_gbps,2045.5
jam_port,cell_area_um2,5269.62
jam_port,core_area_um2,9097.92
jam_port,die_area_um2,9517.82
jam_port,excepted_endpoints,538
jam_port,exceptions,12
jam_port,hold_slack_ns,0.00302
jam_port,max_delays_ns,0.7
jam_port,period_ns,0.941
jam_port,power_mw,5.25681
jam_port,setup_slack_ns,0.0013
jam_port,synth_cells,20855
jam_port,timed_endpoints,33174
jam_port,wire_length_um,217183

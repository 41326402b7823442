name,figure,value
jam_port,bench_idle_from_ns,2223.8
jam_port,bench_idle_to_ns,5046.8
jam_port,bench_latency_cycles,28.03
jam_port,bench_throughput_gbps,2045.5
jam_port,cell_area_um2,5272.24
jam_port,core_area_um2,9097.92
jam_port,die_area_um2,9517.82
jam_port,excepted_endpoints,538
jam_port,exceptions,12
jam_port,hold_slack_ns,-0.022065
jam_port,max_delays_ns,0.7
jam_port,period_ns,0.941
jam_port,power_mw,5.20658
jam_port,setup_slack_ns,-0.016497
jam_port,synth_cells,21014
jam_port,timed_endpoints,33158
jam_port,wire_length_um,216831

name,figure,value
calmar_ll,bench_replay_latency_pin_ns,78.33
calmar_ll,bench_rx_cycles_per_100_packets,6601
calmar_ll,bench_tx_cycles_per_100_packets,6588
calmar_ll,cell_area_um2,8028.42
calmar_ll,core_area_um2,110765
calmar_ll,die_area_um2,110848
calmar_ll,excepted_endpoints,438
calmar_ll,exceptions,18
calmar_ll,hold_slack_ns,0.002101
calmar_ll,max_delays_ns,0.7
calmar_ll,period_ns,0.8888
calmar_ll,power_mw,117.975
calmar_ll,setup_slack_ns,0.005383
calmar_ll,synth_cells,48236
calmar_ll,timed_endpoints,40166
calmar_ll,wire_length_um,620507
lane_east,bench_replay_latency_pin_ns,78.33
lane_east,bench_rx_cycles_per_100_packets,6601
lane_east,bench_tx_cycles_per_100_packets,6588
lane_east,cell_area_um2,2896.16
lane_east,core_area_um2,4679.6
lane_east,die_area_um2,4980.53
lane_east,excepted_endpoints,856
lane_east,exceptions,14
lane_east,hold_slack_ns,0.004334
lane_east,max_delays_ns,0.7
lane_east,period_ns,0.8888
lane_east,power_mw,2.76253
lane_east,setup_slack_ns,0.09624
lane_east,synth_cells,15188
lane_east,timed_endpoints,18190
lane_east,wire_length_um,77766.7
lane_north,bench_replay_latency_pin_ns,78.33
lane_north,bench_rx_cycles_per_100_packets,6601
lane_north,bench_tx_cycles_per_100_packets,6588
lane_north,cell_area_um2,2898.66
lane_north,core_area_um2,4679.6
lane_north,die_area_um2,4980.53
lane_north,excepted_endpoints,856
lane_north,exceptions,14
lane_north,hold_slack_ns,0.003318
lane_north,max_delays_ns,0.7
lane_north,period_ns,0.8888
lane_north,power_mw,2.76564
lane_north,setup_slack_ns,0.113935
lane_north,synth_cells,15188
lane_north,timed_endpoints,18190
lane_north,wire_length_um,81066.7

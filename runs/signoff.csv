name,figure,value
lane_east,bench_replay_latency_pin_ns,77.94
lane_east,bench_rx_cycles_per_100_packets,6601
lane_east,bench_tx_cycles_per_100_packets,6588
lane_east,cell_area_um2,3146.89
lane_east,core_area_um2,4679.6
lane_east,die_area_um2,4980.53
lane_east,excepted_endpoints,672
lane_east,exceptions,12
lane_east,hold_slack_ns,0.002131
lane_east,max_delays_ns,0.7
lane_east,period_ns,0.8888
lane_east,power_mw,2.78153
lane_east,setup_slack_ns,0.113036
lane_east,synth_cells,15050
lane_east,timed_endpoints,18182
lane_east,wire_length_um,81483.4

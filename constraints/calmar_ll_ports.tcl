# phy receive
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival rx_rclk$lane]
    set_input_delay {*}$outside -max 1400 [get_ports phy_rx${lane}_data*]
    set_input_delay {*}$outside -min 0 [get_ports phy_rx${lane}_data*]
}

# phy transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 1240 [get_ports phy_tx*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx*]

# fabric
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 480 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$outside -max 445 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" fab_*]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$outside -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" apb_*]

# lane resets
# Each lane's receive reset is asynchronous and is synchronized inside the lane, so the path to the lane is held to the crossing bound and has no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst*_n]
set_false_path -hold -from [get_ports rx_rst*_n]

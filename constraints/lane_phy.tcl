# phy receive
set outside [at_mean_arrival rx_rclk]
set_input_delay {*}$outside -max 1430 [get_ports phy_rx_data*]
set_input_delay {*}$outside -min 0 [get_ports phy_rx_data*]

# phy transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 1270 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]

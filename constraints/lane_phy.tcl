# phy receive
# The PHY launches phy_rx_data with rx_rclk, which reaches the partition's pin
# beside the data, so the window counts from the clock pin itself (pin
# timing): the partition's own tree delays capture, and its hold repair must
# cover that tree. Counted from the registers' mean arrival instead, the tree
# vanished from the check and the top, which sees the partition only as its
# timing view, met a hold arc of the tree's length at every data pin.
set_input_delay -clock rx_rclk -max 1430 [get_ports phy_rx_data*]
set_input_delay -clock rx_rclk -min 0 [get_ports phy_rx_data*]

# phy transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 1270 [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]

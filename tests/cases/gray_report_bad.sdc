create_clock -name rx_rclk -period 3102.6 [get_ports rx_rclk]
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name tx_clk -period 3102.9 [get_ports tx_clk]

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_rclk -period 10000 [get_ports rx_rclk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

# scan on
# Shift mode holds scan_en and test_mode at 1, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] lane_common.tcl]

# rx_rclk ports
# The receive reset keeps no input delay here, as in functional mode. Its paths into the reset synchronizer and the status synchronizers carry the 0.7 ns crossing bound, which would count a 5.5 ns input delay into the path and could never be met.
set inside [expr {0.55 * [get_property [get_clocks rx_rclk] period]}]
set outside [at_mean_arrival rx_rclk]
set_input_delay {*}$outside -max $inside [get_ports phy_rx_data*]
set_input_delay {*}$outside -min 0 [get_ports phy_rx_data*]

# receive reset
# With test_mode at 1 the receive reset synchronizer is bypassed, so rx_rst_n reaches register D pins through the synchronous receive reset; the registered copy of it that the pulse synchronizers cross has no other input in this mode. As at the top, the paths from the port are held to the 0.7 ns crossing bound and the port has no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# phy transmit
set inside [expr {0.55 * [get_property [get_clocks tx_clk] period]}]
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max $inside [get_ports phy_tx_data*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_data*]

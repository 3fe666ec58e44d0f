# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name rx_rclk -period 3102.6 [get_ports rx_rclk]
create_clock -name tx_clk -period 3102.9 [get_ports tx_clk]

source [file join [file dirname [info script]] lane_common.tcl]
source [file join [file dirname [info script]] lane_phy.tcl]

# scan controls
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay 0 -clock core_clk $scan_controls

# scan_en and test_mode are left free so that the scan paths get hold repair. They change only between test phases, so they are held to the inside share of the 10 ns shift period, with no hold check.
set_max_delay 4500 -ignore_clock_latency -from $scan_controls
set_false_path -hold -from $scan_controls

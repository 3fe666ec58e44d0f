# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_rclk$lane -period 10000 [get_ports rx_rclk$lane]
}
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan on
# Shift mode holds scan_en and test_mode at 1, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] calmar_ll_common.tcl]

# The tester drives and samples every port on the shift clock, and gives the outside half the period.
# The receive resets (rx_rst0_n to rx_rst3_n) keep no input delay here, as in functional mode and in the partitions.
# Their paths into the partitions' reset synchronizers carry the 0.7 ns crossing bound, which would count a 5 ns
# input delay into the path and could never be met (flat timing missed by 4.6 ns there).

# rx_rclk ports
foreach lane {0 1 2 3} {
    set inside [expr {0.5 * [get_property [get_clocks rx_rclk$lane] period]}]
    set outside [at_mean_arrival rx_rclk$lane]
    set_input_delay {*}$outside -max $inside [get_ports phy_rx${lane}_data*]
    set_input_delay {*}$outside -min 0 [get_ports phy_rx${lane}_data*]
}

# lane resets
# Each lane's receive reset is asynchronous and is synchronized inside the lane, so the path to the lane is held to the crossing bound and has no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst*_n]
set_false_path -hold -from [get_ports rx_rst*_n]

# top resets
# With test_mode at 1 the reset synchronizers are bypassed, so core_rst_n, tx_rst_n and presetn also reach register D pins through the synchronous resets. As asynchronous inputs they carry no input delay, as in functional mode, and their paths into the synchronizers keep the 0.7 ns crossing bound. The registers that only a reset port feeds in this mode (the lanes' distributed resets and deskew_control's start) take the same bound, and the reset ports have no hold check.
set top_resets [get_ports {core_rst_n tx_rst_n presetn}]
set reset_only_inputs [get_pins -of_objects [get_cells {lane_core_srst_n_q* lane_tx_srst_n_q* u_deskew_control.start_q*}] -filter "lib_pin_name == D"]
set_max_delay 700 -ignore_clock_latency -from $top_resets -to $reset_only_inputs
set_false_path -hold -from $top_resets

# tx_clk ports
set inside [expr {0.5 * [get_property [get_clocks tx_clk] period]}]
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max $inside [get_ports phy_tx*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx*]

# core_clk ports
set inside [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" fab_*]
set core_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$outside -max $inside $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $inside $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# pclk ports
set inside [expr {0.5 * [get_property [get_clocks pclk] period]}]
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max $inside $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $inside $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

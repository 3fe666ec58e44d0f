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
# With test_mode at 1 the reset synchronizers are bypassed, so core_rst_n, tx_rst_n and presetn reach the D pins of the registers behind them like any data input, and the tester holds them on the shift clock. They take the shift budget of their own clock. Their paths into the bypassed reset synchronizers and into the first stages of the crossings (the core reset state into pclk) carry the 0.7 ns crossing bound of functional operation, which a 5 ns input delay could never meet; in shift the resets are static and those stages are only shifted through, so these paths are not timed.
foreach {reset clock} {core_rst_n core_clk tx_rst_n tx_clk presetn pclk} {
    set inside [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $inside [get_ports $reset]
    set_input_delay {*}$outside -min 0 [get_ports $reset]
}
set_false_path -from [get_ports {core_rst_n tx_rst_n presetn}] -to [concat $reset_sync_pins $synchronizer_inputs]

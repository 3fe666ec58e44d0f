# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_rclk$lane -period 3102.6 [get_ports rx_rclk$lane]
}
create_clock -name tx_clk -period 3102.9 [get_ports tx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] calmar_ll_common.tcl]
source [file join [file dirname [info script]] calmar_ll_ports.tcl]

# scan controls
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay 0 -clock core_clk $scan_controls

# scan_en and test_mode are left free so that the scan paths get hold repair. They change only between test phases, so they are held to the inside half of the 10 ns shift period, with no hold check.
set_max_delay 5000 -ignore_clock_latency -from $scan_controls
set_false_path -hold -from $scan_controls

# top resets
# With test_mode free, the flow sees the shift mode's bypass of the reset synchronizers, by which core_rst_n, tx_rst_n and presetn reach the registers that only a reset port feeds in that mode (the lanes' distributed resets and deskew_control's start). The shift mode holds those paths to the 0.7 ns crossing bound, so the flow does too: left unconstrained here, the seventh build's route missed that bound by 17.3 ps in shift mode, on a path that no stage had repaired.
set top_resets [get_ports {core_rst_n tx_rst_n presetn}]
set reset_only_inputs [get_pins -of_objects [get_cells {lane_core_srst_n_q* lane_tx_srst_n_q* u_deskew_control.start_q*}] -filter "lib_pin_name == D"]
set_max_delay 700 -ignore_clock_latency -from $top_resets -to $reset_only_inputs
set_false_path -hold -from $top_resets

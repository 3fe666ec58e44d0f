# uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 90 [get_clocks {rx_rclk0 rx_rclk1 rx_rclk2 rx_rclk3 tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
source [file join [file dirname [info script]] calmar_ll_variation.tcl]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set chain_clocks {}
foreach lane {0 1 2 3} {
    lappend chain_clocks core_clk core_clk core_clk rx_rclk$lane rx_rclk$lane tx_clk
}
lappend chain_clocks {*}[lrepeat 14 core_clk] tx_clk pclk
foreach clock [lsort -unique $chain_clocks] {
    set inside [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    foreach chain [lsearch -all -exact $chain_clocks $clock] {
        set_input_delay {*}$outside -max $inside [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $inside [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

source [file join [file dirname [info script]] crossings.tcl]

# apb words
set request_words [get_cells -hierarchical {*u_apb_slave*request_write* *u_apb_slave*request_address* *u_apb_slave*request_data*}]
set response_words [get_cells -hierarchical {*u_reg_file*response_data* *u_reg_file*response_error*}]

# The APB request and response words are held while the handshake toggle crosses, and are read only after it has passed a synchronizer, so their paths into the other clock are held to the crossing bound and have no hold check.
set_max_delay 700 -ignore_clock_latency -from $request_words -to [get_clocks core_clk]
set_false_path -hold -from $request_words -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from $response_words -to [get_clocks pclk]
set_false_path -hold -from $response_words -to [get_clocks pclk]

# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_rclk$lane -period 3102.6 [get_ports rx_rclk$lane]
}
create_clock -name tx_clk -period 3102.9 [get_ports tx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan off
# A working part ties scan_en and test_mode low, so functional timing holds both at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] calmar_ll_common.tcl]
source [file join [file dirname [info script]] calmar_ll_ports.tcl]

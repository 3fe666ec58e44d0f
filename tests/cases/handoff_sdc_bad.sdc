create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay 400 -clock clk [get_ports d_in]
set_output_delay 400 -clock clk [get_ports q_out]
set_false_path -to [get_ports scan_out]

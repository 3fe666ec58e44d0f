# clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]

# ports
set_input_delay -clock core_clk -max 100 [get_ports data_in]
set_output_delay -clock core_clk -max 100 [get_ports data_out]

# The captured bit is read by software only after the link has settled, so its output path has two cycles.
set_multicycle_path 2 -setup -from [get_cells u_capture] -through [get_ports data_out]

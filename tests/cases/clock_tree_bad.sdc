create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_max_transition 60 -clock_path [get_clocks core_clk]

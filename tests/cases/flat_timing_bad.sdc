create_clock -name core_clk -period 888.8 [get_ports core_clk]

create_clock -name clk -period 904.224 [get_ports clk]

create_clock -name clk -period 151 [get_ports clk]
set_max_transition 80 [current_design]
set_case_analysis 0 [get_ports scan_en]

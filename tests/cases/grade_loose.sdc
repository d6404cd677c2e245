# the grade without aging or the typical-view derate of the macros, with a looser clock-path limit and uncertainty
create_clock -name clk -period 904.224 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_transition 80 [current_design]
set_max_transition -clock_path 80 [all_clocks]

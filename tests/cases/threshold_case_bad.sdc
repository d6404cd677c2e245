source tests/cases/threshold_case.sdc
set_max_transition 60 [current_design]
set_clock_uncertainty -hold 200 [get_clocks clk]

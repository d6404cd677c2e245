create_clock -name clk -period 904.223999 [get_ports {clk}]
set_clock_uncertainty -setup 27.127001 clk
set_clock_uncertainty -hold 8.000000 clk
set_load -pin_load 5.000000 [get_ports {m_axis_rxout_tvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -cell_delay -late 1.090000
set_timing_derate -net_delay -late 1.050000

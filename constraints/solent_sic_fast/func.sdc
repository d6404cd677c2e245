# core clock
set core_period 813.802
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 24.415 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock, divided by two outside with rising edges aligned
set register_period 1627.604
create_clock -name s_axil_aclk -period $register_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 48.829 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 8 [get_clocks s_axil_aclk]

# scan shift is a mode of its own, so the scan enable is held low here
set_case_analysis 0 [get_ports scan_en]

# neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# grade
source build/grade/grade.sdc

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival s_axil_aclk]

# transmit reference
set txref_inputs [get_ports {s_axis_txref_tdata* s_axis_txref_tvalid}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $txref_inputs
set_input_delay {*}$core_outside -min 0 $txref_inputs
set_output_delay {*}$core_outside -max [expr {0.35 * $core_period}] [get_ports s_axis_txref_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_txref_tready]

# receive in
set rxin_inputs [get_ports {s_axis_rxin_tdata* s_axis_rxin_tvalid}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $rxin_inputs
set_input_delay {*}$core_outside -min 0 $rxin_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports s_axis_rxin_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_rxin_tready]

# cancelled receive out
set rxout_outputs [get_ports {m_axis_rxout_tdata* m_axis_rxout_tvalid}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $rxout_outputs
set_output_delay {*}$core_outside -min 0 $rxout_outputs
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports m_axis_rxout_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_rxout_tready]

# register port and its reset
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register_outside -max [expr {0.55 * $register_period}] $axil_inputs
set_input_delay {*}$register_outside -min 0 $axil_inputs
set_output_delay {*}$register_outside -max [expr {0.55 * $register_period}] $axil_outputs
set_output_delay {*}$register_outside -min 0 $axil_outputs

# core reset and scan
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# shift clock on both clock pins, in phase
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name s_axil_aclk -period $shift_period [get_ports s_axil_aclk]
set_clock_uncertainty -setup 300 [get_clocks {clk s_axil_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk s_axil_aclk}]

# this mode times scan shift alone, so the scan enable is held high
set_case_analysis 1 [get_ports scan_en]

# neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# grade
source build/grade/grade.sdc

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival s_axil_aclk]
set budget [expr {0.40 * $shift_period}]

# streams, core reset and scan
set core_inputs [get_ports {s_axis_txref_tdata* s_axis_txref_tvalid s_axis_rxin_tdata* s_axis_rxin_tvalid m_axis_rxout_tready rst_n scan_en scan_in*}]
set core_outputs [get_ports {s_axis_txref_tready s_axis_rxin_tready m_axis_rxout_tdata* m_axis_rxout_tvalid scan_out*}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port and its reset
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register_outside -max $budget $axil_inputs
set_input_delay {*}$register_outside -min 0 $axil_inputs
set_output_delay {*}$register_outside -max $budget $axil_outputs
set_output_delay {*}$register_outside -min 0 $axil_outputs

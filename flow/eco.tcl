source flow/block.tcl
set start_db $build/route/solent_sic.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source build/grade/clock_trunk.tcl

# timing on the extracted routed wires
extract_timing $build/eco/solent_sic.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
tee -variable limits_log {report_check_types -max_slew -max_capacitance -violators}
set_case_analysis 0 [get_ports scan_en]

source $block_dir/eco.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco/limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $build/eco/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $build/eco/hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -format full_clock_expanded > $build/eco/hold_ss.rpt
report_design_area

write_db $build/eco/solent_sic.odb
write_def $build/eco/solent_sic.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $build/eco/solent_sic.v

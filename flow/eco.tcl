set start_db build/route/solent_sic.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source build/grade/clock_trunk.tcl

# timing on the extracted routed wires
proc extract_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
extract_timing build/eco/solent_sic.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
tee -variable limits_log {report_check_types -max_slew -max_capacitance -violators}
set_case_analysis 0 [get_ports scan_en]

# Repair only where the routed design misses hold or a limit. Limits are read with the scan enable free, since
# sign-off holds its net to them in every mode.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 0 || [string match *VIOLATED* $limits_log]} {
  set fillers [lmap inst [$block getInsts] {
    expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }

  # Only new and resized cells may move, so cells that stay keep their wires.
  set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin 3
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc build/eco/drc.rpt -droute_end_iter 64 -verbose 1

  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  extract_timing build/eco/solent_sic.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/eco/limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > build/eco/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > build/eco/hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -format full_clock_expanded > build/eco/hold_ss.rpt
report_design_area

write_db build/eco/solent_sic.odb
write_def build/eco/solent_sic.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} build/eco/solent_sic.v

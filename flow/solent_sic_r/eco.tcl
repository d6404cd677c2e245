# Setup repair sizes cells until the worst slack reaches the threshold stage's floor, which that stage then
# holds alone. Hold and the limits are repaired where the routed design misses them. Limits are read with the
# scan enable free, since sign-off holds its net to them in every mode.
source $block_dir/threshold.tcl
set floor [setup_floor 0.0]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup at ss %.2f ps against the floor of %.2f ps, worst hold %.2f ps" $setup_slack $floor $hold_slack]
if {$setup_slack < $floor || $hold_slack < 0 || [string match *VIOLATED* $limits_log]} {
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
  if {$setup_slack < $floor} {
    repair_timing -setup -setup_margin $floor -sequence size
  }
  repair_timing -hold -hold_margin 3
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc.rpt -droute_end_iter 64 -verbose 1

  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  extract_timing $build/eco/solent_sic.spef
  puts [format "worst setup at ss after repair %.2f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
}

# On the extracted wires the block is repaired to the limits and sized up to the threshold stage's floor where
# setup falls short. Drive strength that earlier repair gave on estimated wires is then given back on the
# paths with more than 60 ps of slack, which the threshold stage could not use up, and the paths nearer the
# floor are left to that stage, which turns their slack into lower leakage. Hold is repaired only at the ends
# that miss the sign-off's +8.3 ps at FF, with 0.7 ps in hand. Limits are read with the scan enable free,
# since sign-off holds its net to them in every mode.
source $block_dir/threshold.tcl
source $::env(ECO_HOOK)
set floor [setup_floor 0.0]
set recover_margin 60.0
set hold_floor 9.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup at ss %.2f ps against the floor of %.2f ps, worst hold %.2f ps against %.2f ps" \
  $setup_slack $floor $hold_slack $hold_floor]

set fillers [lmap inst [$block getInsts] {
  expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $fillers {
  odb::dbInst_destroy $inst
}

# Only new and resized cells may move, so cells that stay keep their wires.
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
global_route -start_incremental
if {[string match *VIOLATED* $limits_log]} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
if {$setup_slack < $floor} {
  repair_timing -setup -setup_margin $floor -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}
repair_timing -recover_power 100 -setup_margin $recover_margin -skip_vt_swap
report_worst_slack -max -digits 2
report_design_area
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
  repair_missed_hold $hold_floor
}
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
puts [format "worst setup at ss after repair %.2f ps, worst hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

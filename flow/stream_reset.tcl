source flow/block.tcl
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/threshold/solent_sic.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/stream_reset"}]
file mkdir $out
source flow/corners.tcl
set_thread_count 4
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# The mend's nets stay below the clock trunks, since on M6 and M7 they ran beside a trunk net and slowed
# its tree.
set_routing_layers -signal M2-M5
source build/grade/clock_trunk.tcl
set design [$block getName]

extract_timing $out/$design.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The stream handshake flops take the core reset from the port as well as from the central reset copy: each
# flop's data is ANDed with the port's reset net, so the flop is low after every edge that samples rst_n low.
set handshake_flops {
  txref u_sequencer.s_axis_txref_tready$_SDFF_PP0_
  rxin u_sequencer.u_receive.s_axis_rxin_tready$_SDFF_PP0_
  rxout u_sequencer.u_output.m_axis_rxout_tvalid$_SDFF_PP0_
}
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# the port's reset net behind its input buffer
set port_net [[$block findBTerm rst_n] getNet]
set input_buffers [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
if {[llength $input_buffers] != 1 || ![string match BUF* [[[lindex $input_buffers 0] getMaster] getName]]} {
  error "rst_n drives [llength $input_buffers] cells, not one input buffer"
}
set reset_net [[[lindex $input_buffers 0] findITerm Y] getNet]
puts "core reset at the port: [$reset_net getName], driven by [[lindex $input_buffers 0] getName]"

foreach inst [$block getInsts] {
  set starting([$inst getId]) 1
}
global_route -start_incremental

set changed_nets [list $reset_net]
foreach {port flop_name} $handshake_flops {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "no flop $flop_name"
  }
  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  set gate [odb::dbInst_create $block $and_master port_reset_and_$port]
  set gated_net [odb::dbNet_create $block port_reset_$port]
  $data_pin disconnect
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $gated_net
  $data_pin connect $gated_net
  lassign [$flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend changed_nets $data_net $gated_net
  puts "$flop_name: D from [$data_net getName] through [$gate getName] on [$gated_net getName]"
}

# The reset runs from its input buffer at the south edge to gates up to 135 um away, so it is buffered at
# the places that a repair of the data transition limit chose on each block, which the block's own list
# gives. Repair itself is not run, since it also touches nets that the mend does not change.
source $block_dir/stream_reset.tcl
foreach {name cell location loads} $reset_buffers {
  set pins [lmap load $loads { get_pins port_reset_and_$load/B }]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
}
global_connect

# Only the new cells may move, into room cleared of fill around each, so that cells that stay keep their
# wires.
set cleared 1.5
set added [lmap inst [$block getInsts] { expr {[info exists starting([$inst getId])] ? [continue] : $inst} }]
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [$inst getLocation] x y
  set reach [expr {round($cleared * $dbu)}]
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) < $reach && abs($other_y - $y) < $reach} {
      puts "fill removed: [$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
    }
  }
}
set standing [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added ? $inst : [continue]}
}]
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# every net whose pins changed is routed again
foreach inst $added {
  puts "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed_nets} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $changed_nets]: [lmap net $changed_nets { $net getName }]"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# the reset net is long, so its antenna ratio is checked again before fill
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
puts "nets with antenna violations after routing: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas
  detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets keep antenna violations"
  }
}

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix FILLER_RESET_ $fill_cells
global_connect
check_placement -verbose

extract_timing $out/$design.spef
puts [format "worst setup at ss %.2f ps before the mend, %.2f ps after; worst hold %.2f ps before, %.2f ps after" \
  $setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {port flop_name} $handshake_flops {
  report_checks -through [get_pins port_reset_and_$port/B] -path_delay max -corner ss -format full_clock_expanded
  report_checks -through [get_pins port_reset_and_$port/B] -path_delay min -corner ff -format full_clock_expanded
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/hold_ff.rpt
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out/$design.v

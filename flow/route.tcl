source flow/block.tcl
set start_db $build/cts/solent_sic.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# signals on M2 to M7, trunks on M6 and M7
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal M2-M7
source build/grade/clock_trunk.tcl

# clock nets from the clock ports through buffers and gates, where a net with a register or macro clock pin is a leaf
set pending [lmap port {clk s_axil_aclk} { [$block findBTerm $port] getNet }]
set trunks {}
set leaves {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      lappend pending [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    } else {
      set leaf 1
    }
  }
  lappend [expr {$leaf ? "leaves" : "trunks"}] [$net getName]
}

# The global router takes a net into a leaf gate for a leaf net, since it reaches a gate's clock pin, so the
# trunk layers are given to every trunk net by name.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# global route and repair on its wires
global_route -guide_file $build/route/route.guide -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# detailed route
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -droute_time_limit 3000 -verbose 1

# share of the trunks' routed length on the trunk layers
tee -quiet -variable trunk_log [list report_wire_length -net $trunks -detailed_route -verbose]
set lengths {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  dict set lengths $layer 0.0
}
foreach {line layer length} [regexp -all -inline {Layer (\S+)\s*:\s*([0-9.]+)um} $trunk_log] {
  dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
set on_trunk_layers 0.0
foreach layer $clock_trunk_layers {
  set on_trunk_layers [expr {$on_trunk_layers + [dict get $lengths $layer]}]
}
set report [open $build/route/clock_trunks.txt w]
puts $report [format "trunk nets %d, leaf nets %d" [llength $trunks] [llength $leaves]]
dict for {layer length} $lengths {
  puts $report [format "%-4s %9.1f um" $layer $length]
}
puts $report [format "on %s: %.1f of %.1f um, %.1f %%" [join $clock_trunk_layers " and "] $on_trunk_layers $total \
  [expr {100.0 * $on_trunk_layers / $total}]]
close $report
puts [exec cat $build/route/clock_trunks.txt]

# fill every row in each threshold flavour, decaps first
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/route/solent_sic.odb
write_def $build/route/solent_sic.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $build/route/solent_sic.v

# timing on extracted wires
extract_timing $build/route/solent_sic.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $build/route/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $build/route/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/limits.rpt
report_design_area

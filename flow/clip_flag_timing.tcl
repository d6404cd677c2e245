source flow/block.tcl
set out $::env(OUT)
set start_db $out/solent_sic.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set mapping $block_dir/clip_flag.tcl
if {[info exists ::env(MAPPING)]} {
  set mapping $::env(MAPPING)
}
source $mapping

# timing on the extracted wires of the changed layout
extract_timing $out/solent_sic.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/hold_ff.rpt

# The change's own paths at each corner. A mapping may name them by pin patterns, and the default is the
# four paths of the clip flag.
if {[info exists change_paths]} {
  set paths {}
  foreach {path ends} $change_paths {
    set options {}
    foreach {option pattern} $ends {
      set pins [get_pins $pattern]
      if {![llength $pins]} {
        error "path $path: no pin matches $pattern"
      }
      lappend options $option $pins
    }
    lappend paths $path $options
  }
} else {
  set residual [get_pins {u_residual.residual[*]$_DFF_P_/D}]
  set clear_from [get_pins -of_objects [get_cells {u_regs.write_*}] -filter "direction == output"]
  set paths [list \
    residual [list -to $residual] \
    clip [list -to [get_pins $clip_flop/D]] \
    flag [list -from [get_pins $clip_flop/CLK] -to [get_pins $flag_flop/D]] \
    clear [list -from $clear_from -to [get_pins $flag_flop/D]] \
    read [list -from [get_pins $flag_flop/CLK] -to [get_pins {u_regs.s_axil_rdata[1]$_DFFE_PP_/D}]]]
}
file delete $out/paths.rpt
set table [open $out/paths.txt w]
foreach {path ends} $paths {
  report_checks {*}$ends -path_delay max -corner ss -format full_clock_expanded -fields {cap slew} >> $out/paths.rpt
  report_checks {*}$ends -path_delay min -corner ff -format full_clock_expanded -fields {cap slew} >> $out/paths.rpt
  set line [format "%-9s setup at ss %7.1f ps, hold at ff %7.1f ps" $path \
    [get_property [lindex [find_timing_paths {*}$ends -path_delay max -corner ss] 0] slack] \
    [get_property [lindex [find_timing_paths {*}$ends -path_delay min -corner ff] 0] slack]]
  puts $line
  puts $table $line
}
close $table

# every changed net: driver, load, routed wire, worst slew at the slow corner, and for a tapped net the slack
# of the paths through it before and after
set before {}
set channel [open $out/tapped_before.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set before {*}$line
  }
}
close $channel
set table [open $out/nets.txt w]
puts $table [format "%-26s %-8s %-34s %8s %8s %8s %9s %9s" net change driver load_ff wire_um slew_ps before_ps after_ps]
set channel [open $out/changes.txt]
foreach line [split [read $channel] \n] {
  set fields [lsearch -all -inline -not -exact [split $line " "] ""]
  if {![llength $fields]} {
    continue
  }
  lassign $fields name kind
  set net [$block findNet $name]
  set driver ""
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    }
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  set load 0.0
  if {$driver ne ""} {
    tee -quiet -variable net_log [list report_net -corner ss [get_full_name [get_nets $name]]]
    regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $net_log line load
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  set slack_before [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}]
  set slack_after "-"
  if {$slack_before ne "-"} {
    set slack_after [format %.1f [get_property [get_pins $driver] slack_max]]
  }
  puts $table [format "%-26s %-8s %-34s %8.2f %8.1f %8.1f %9s %9s" $name $kind $driver $load $length $slew \
    $slack_before $slack_after]
}
close $table
puts [exec cat $out/nets.txt]

# every endpoint that was within 10 ps of the worst slack before the change, and its slack after
set table [open $out/near_paths.txt w]
set channel [open $out/near_before.txt]
set count 0
set moved 0
set worst_loss 0.0
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line endpoint before
  set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]
  set loss [expr {$before - $after}]
  puts $table [format "%-60s %8.2f %8.2f %7.2f" $endpoint $before $after [expr {-$loss}]]
  incr count
  if {abs($loss) > 0.5} {
    incr moved
  }
  set worst_loss [expr {max($worst_loss, $loss)}]
}
close $channel
close $table
puts [format "endpoints within 10 ps of the worst before the change: %d, %d moved by more than 0.5 ps, largest loss %.2f ps" \
  $count $moved $worst_loss]

write_db $out/solent_sic.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out/solent_sic.v

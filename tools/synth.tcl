lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count 4

# slow corner in three flavours, macros last, as the corner's Liberty list names them
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Every flop is DFFHQNx1, which scan swaps for SDFHx1 after the floorplan. Clock gates are ICGx1, the RTL's
# own instances and those inferred where a level asks for them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFF* DHL* DLL*}
unset_dont_use {DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n s_axil_aresetn}

# Gates on register enables of at least SYNTH_GATE_BITS bits, at most 8 flops behind each, since the
# clock stage builds no tree behind a gate. None goes behind the RTL's own gates, so no gate stands in
# series with another, and none on the registers of SYNTH_UNGATED. The inferred gates get a constant test
# enable, which scan swap moves to scan_en.
set gated [expr {[info exists ::env(SYNTH_GATE_BITS)] && $::env(SYNTH_GATE_BITS) ne ""}]
if {$gated} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATE_BITS) -max_bits 8 -not_behind_gates \
    -except $::env(SYNTH_UNGATED)
}

# a level's defines select its restructured stages
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top solent_sic {*}$defines $sources
read_sdc -read_dir /opt/signoff -read_dir build/grade $sdc

set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages
write_netlist $out/solent_sic.v
if {$gated} {
  write_hints $out/hints
}

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# counts and threshold mix
set cells [get_cells *]
set buffers 0
set area 0.0
set flavours {L 0 R 0 SL 0}
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
  }
}
set total [llength $cells]
set summary [open $out/counts.txt w]
puts $summary "cells $total"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$total - $buffers}]"
puts $summary "registers [llength [all_registers]]"
puts $summary "area_um2 [format %.1f $area]"
dict for {flavour count} $flavours {
  puts $summary [format "vt_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"

# every clock gate with its clock, enable net, sinks and their registers
set gates [get_cells -filter {ref_name =~ ICG*} *]
puts $summary "clock_gates [llength $gates]"
close $summary

set report [open $out/clock_gates.txt w]
puts $report [format "%-60s %-12s %-12s %5s  %s" gate clock enable sinks registers]
foreach gate [lsort -dictionary [lmap cell $gates { get_full_name $cell }]] {
  set clock [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
  set enable [get_full_name [get_nets -of_objects [get_pins $gate/ENA]]]
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter {direction == input}]
  set registers {}
  foreach sink $sinks {
    regsub {(\[[0-9]+\])*(\$_[A-Z0-9_]+)?/[A-Z]+$} [get_full_name $sink] {} register
    dict incr registers $register
  }
  set names [lmap {register count} $registers { expr {$count > 1 ? "$register ($count)" : $register} }]
  puts $report [format "%-60s %-12s %-12s %5d  %s" $gate $clock $enable [llength $sinks] [join $names ", "]]
}
close $report

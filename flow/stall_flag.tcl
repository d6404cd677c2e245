# the base must be the released layout of 1.1
set start_def $::env(START_DEF)
set recorded [lindex [split [string trim [exec cat eco/stall_flag/base.sha256]]] 0]
set found [lindex [exec sha256sum $start_def] 0]
if {$found ne $recorded} {
  error "$start_def has sha256 $found, release 1.1 has $recorded"
}
set out $::env(OUT)
file mkdir $out

set start_db [file rootname $start_def].odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
set_routing_layers -signal M2-M7
source build/grade/clock_trunk.tcl

# Spare pins and the nets they join, by function. A net that does not exist yet is created. Unused inputs
# stay on their module's ties: an AOI22 with A2 and B2 tied high is a NOR2 of A1 and B1, and an OAI21 with A2
# tied low a NAND2 of A1 and B.
set connections {
  stall {
    spare_0_2_nor0 A _08098_
    spare_0_2_nor0 B net93348
    spare_0_2_nor0 Y rxout_stall_local
    spare_0_2_buffer1 A rxout_stall_local
    spare_0_2_buffer1 Y rxout_stall
  }
  clear {
    spare_2_0_nor0 A _12304_
    spare_2_0_nor0 B _12307_
    spare_2_0_nor0 Y status_write_bits_0_1
    spare_2_0_nor1 A _46494_
    spare_2_0_nor1 B _08042_
    spare_2_0_nor1 Y status_write_bits_2_9
    spare_2_0_aoi0 A1 _46482_
    spare_2_0_aoi0 B1 _46492_
    spare_2_0_aoi0 Y status_write_bits_3_8
    spare_2_0_nand0 A status_write_bits_2_9
    spare_2_0_nand0 B _12305_
    spare_2_0_nand0 Y status_write_address_high_n
    spare_2_0_nand1 A status_write_bits_0_1
    spare_2_0_nand1 B status_write_bits_3_8
    spare_2_0_nand1 Y status_write_address_low_n
    spare_2_0_or0 A status_write_address_low_n
    spare_2_0_or0 B status_write_address_high_n
    spare_2_0_or0 Y status_write_address_n
    spare_2_0_and0 A _10829_
    spare_2_0_and0 B _12303_
    spare_2_0_and0 Y status_write_enable
    spare_2_0_oai0 A1 status_write_enable
    spare_2_0_oai0 B net97556
    spare_2_0_oai0 Y status_write_data_n
    spare_2_0_buffer0 A status_write_data_n
    spare_2_0_buffer0 Y status_write_data_n_buffered
  }
  flag {
    spare_2_1_aoi0 A1 _10940_
    spare_2_1_aoi0 A2 status_write_address_n
    spare_2_1_aoi0 B1 _10940_
    spare_2_1_aoi0 B2 status_write_data_n_buffered
    spare_2_1_aoi0 Y status_clear_or_reset
    spare_2_1_nand0 A rxout_stall
    spare_2_1_nand0 B _10940_
    spare_2_1_nand0 Y rxout_stall_qualified_n
    spare_2_1_oai0 A1 spare_2_1_flop0_scan
    spare_2_1_oai0 A2 status_clear_or_reset
    spare_2_1_oai0 B rxout_stall_qualified_n
    spare_2_1_oai0 Y status_flag_next
    spare_2_1_flop0 D status_flag_next
    spare_2_1_buffer0 A spare_2_1_flop0_scan
    spare_2_1_buffer0 Y status_flag_n
  }
  read {
    spare_1_0_nor0 A net97486
    spare_1_0_nor0 B net97485
    spare_1_0_nor0 Y status_read_bits_0_1
    spare_1_0_nor1 A net97480
    spare_1_0_nor1 B net97479
    spare_1_0_nor1 Y status_read_bits_3_8
    spare_1_0_aoi0 A1 net105142
    spare_1_0_aoi0 B1 _10962_
    spare_1_0_aoi0 Y status_read_bits_4_7_9
    spare_1_0_nand0 A status_read_bits_0_1
    spare_1_0_nand0 B status_read_bits_3_8
    spare_1_0_nand0 Y status_read_address_low_n
    spare_1_0_and0 A net97481
    spare_1_0_and0 B _10953_
    spare_1_0_and0 Y status_read_decode
    spare_1_0_nand1 A status_read_bits_4_7_9
    spare_1_0_nand1 B status_read_decode
    spare_1_0_nand1 Y status_read_address_high_n
    spare_1_0_or0 A status_read_address_low_n
    spare_1_0_or0 B status_read_address_high_n
    spare_1_0_or0 Y status_read_select_n
    spare_1_0_buffer1 A status_read_select_n
    spare_1_0_buffer1 Y status_read_select_n_buffered
    spare_3_1_inverter0 A _10974_
    spare_3_1_inverter0 Y register_term_n
    spare_3_1_oai0 A1 status_read_select_n_buffered
    spare_3_1_oai0 A2 status_flag_n
    spare_3_1_oai0 B register_term_n
    spare_3_1_oai0 Y register_term
    _48543_ C register_term
  }
}

# nets whose pins change: every net a pin leaves or joins
set touched {}
dict for {function pins} $connections {
  foreach {name pin net_name} $pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]

    # the base marks spare gates, ties and tie nets dont_touch, which forbids the edit, so the mark is lifted
    # for the edit and put back after it
    set held [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]]
    set marks [lmap object $held { $object isDoNotTouch }]
    foreach object $held {
      $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    foreach object $held mark $marks {
      $object setDoNotTouch $mark
    }
    dict set touched $net_name $net
  }
}
puts "[dict size $touched] nets touched"

# Only the touched nets lose their wires. The router keeps every other wire that meets the rules, and may
# move a neighbour only where a new wire needs its track.
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/solent_sic.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/solent_sic.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set_case_analysis 0 [get_ports scan_en]

# the three new paths at each corner
set flag spare_2_1_flop0
set clear_from [get_pins -of_objects [get_cells {u_regs.write_*}] -filter "direction == output"]
set paths [list \
  clear [list -from $clear_from -to [get_pins $flag/D]] \
  stall [list -from [get_ports m_axis_rxout_tready] -to [get_pins $flag/D]] \
  read [list -from [get_pins $flag/CLK] -to [get_pins {u_regs.s_axil_rdata[0]$_DFFE_PP_/D}]]]
file delete $out/paths.rpt
foreach {path ends} $paths {
  report_checks {*}$ends -path_delay max -corner ss -format full_clock_expanded -fields {cap slew} >> $out/paths.rpt
  report_checks {*}$ends -path_delay min -corner ff -format full_clock_expanded -fields {cap slew} >> $out/paths.rpt
  puts [format "%-6s setup at ss %7.1f ps, hold at ff %7.1f ps" $path \
    [get_property [lindex [find_timing_paths {*}$ends -path_delay max -corner ss] 0] slack] \
    [get_property [lindex [find_timing_paths {*}$ends -path_delay min -corner ff] 0] slack]]
}

# every touched net: driver, load, routed wire and worst slew at the slow corner
set table [open $out/nets.txt w]
puts $table [format "%-34s %-28s %8s %8s %8s" net driver load_ff wire_um slew_ps]
foreach name [lsort [dict keys $touched]] {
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
  tee -quiet -variable net_log [list report_net -corner ss [get_full_name [get_nets $name]]]
  regexp {Total capacitance:\s*([0-9.]+)} $net_log line load
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  puts $table [format "%-34s %-28s %8.2f %8.1f %8.1f" $name $driver $load $length $slew]
}
close $table
puts [exec cat $out/nets.txt]

write_db $out/solent_sic.odb
write_def $out/solent_sic.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out/solent_sic.v

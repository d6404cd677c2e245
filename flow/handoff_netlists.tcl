set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set out $::env(OUT)

# physical-only cells by their LEF class: taps, end caps, fill and decaps
set physical {}
set counts {logic 0 physical 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    dict set physical [$master getName] 1
    dict incr counts physical
  } elseif {[$master isBlock]} {
    dict incr counts macros
  } else {
    dict incr counts logic
  }
}

# the netlist for timing and simulation, and the one for LVS with every cell and its supply pins
write_verilog -remove_cells [dict keys $physical] $out/solent_sic.v
write_verilog -include_pwr_gnd $out/solent_sic.physical.v
puts [format "netlists: %d standard cells and %d macros, and %d physical-only cells of %d masters" \
  [dict get $counts logic] [dict get $counts macros] [dict get $counts physical] [dict size $physical]]

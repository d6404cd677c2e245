source flow/block.tcl
set start_db $build/floorplan/solent_sic.odb
source flow/setup.tcl
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# cell and macro area over the core in each of the block's density quarters
proc report_density {stage} {
  set core [core_regions]
  set quarters [density_quarters]
  set total_core 0.0
  set total_used 0.0
  set total_spare 0.0
  foreach {name quarter} $quarters {
    lassign $quarter qx1 qy1 qx2 qy2
    set area 0.0
    foreach rect $core {
      lassign $rect x1 y1 x2 y2
      set area [expr {$area + max(0.0, min($x2, $qx2) - max($x1, $qx1)) * max(0.0, min($y2, $qy2) - max($y1, $qy1))}]
    }
    set used 0.0
    set spare 0.0
    foreach inst [$::block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $qx2) - max([$box xMin], $qx1)}]
      set dy [expr {min([$box yMax], $qy2) - max([$box yMin], $qy1)}]
      if {$dx > 0 && $dy > 0} {
        set used [expr {$used + double($dx) * $dy}]
        if {[string match spare_* [$inst getName]]} {
          set spare [expr {$spare + double($dx) * $dy}]
        }
      }
    }
    puts [format "%s density %s: %.1f %%" $stage $name [expr {100.0 * $used / $area}]]
    set total_core [expr {$total_core + $area}]
    set total_used [expr {$total_used + $used}]
    set total_spare [expr {$total_spare + $spare}]
  }
  puts [format "%s utilization of the core: %.1f %% of %.0f um2, %.1f %% without the spares" $stage \
    [expr {100.0 * $total_used / $total_core}] [expr {$total_core / 1e6}] \
    [expr {100.0 * ($total_used - $total_spare) / $total_core}]]
}

# macros legal: fixed, turned R0 or MY, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] is not fixed or is turned"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [macro_outside_core $box]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
        && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# first placement, timing driven with ideal clocks, with the netlist left as it is
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
report_density "global placement"
write_def $build/place/global.def

source flow/spares.tcl

# the pin-side strips only steer global placement, since legalization would take them as full
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/scan_stitch.tcl

# constraints cover every endpoint, scan ports included
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "check_setup found gaps"
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# The worst transition on a net, over its driver and load pins
proc net_transition {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  return $worst
}

# Drivers sized for their loads. Synthesis leaves every scan flop and most inverters at their smallest size,
# and repair buffers such a net rather than sizing its driver, so a driver whose net breaks the transition limit
# first takes the smallest size of its cell and flavour that meets it. A driver that no size helps is left to
# repair.
set transition_limit 80.0
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base - flavour]
        && ![regexp {^(SDFL|ICG|DFFHQx4|TIE|TAP|FILLER|DECAP)} $base]} {
      dict lappend sizes $base/$flavour [list [expr {[$master getWidth] * [$master getHeight]}] [$master getName]]
    }
  }
}
set driver_sized 0
set driver_left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> base - flavour]
      || ![dict exists $sizes $base/$flavour]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  if {![llength $outputs] || [tcl::mathfunc::max {*}[lmap net $outputs { net_transition $net }]] <= $transition_limit} {
    continue
  }
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set met 0
  foreach size [lsort -real -index 0 [dict get $sizes $base/$flavour]] {
    lassign $size size_area size_master
    if {$size_area <= $area} {
      continue
    }
    replace_cell [$inst getName] $size_master
    if {[tcl::mathfunc::max {*}[lmap net $outputs { net_transition $net }]] <= $transition_limit} {
      set met 1
      break
    }
  }
  if {$met} {
    incr driver_sized
  } else {
    replace_cell [$inst getName] $master
    incr driver_left
  }
}
puts "drivers sized for their loads: $driver_sized, left to repair: $driver_left"

# scan_en is a constant in the functional mode, so repair would leave its fanout whole
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1

detailed_placement
check_placement -verbose
report_density placement

# every supply pin on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place/timing.rpt
report_design_area
report_cell_usage

# threshold voltage mix
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "threshold %s: %d cells, %.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db $build/place/solent_sic.odb
write_def $build/place/solent_sic.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place/solent_sic.v

# congestion estimate
global_route -allow_congestion -verbose

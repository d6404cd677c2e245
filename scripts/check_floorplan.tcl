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
set checks $::env(CHECKS)
set passed 0
set failed 0

# targets of the specification
set start_utilization 52.0
set utilization_tolerance 2.0
set quarter_limit 60.0
set chain_limit 300
set halo_x 1.08
set halo_y 0.54
set top_signal_layer 7

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc result {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: [lindex $faults 0][expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more)" : ""}]"
    incr ::failed
  }
}

proc physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {min([$box xMax], $x2) > max([$box xMin], $x1) && min([$box yMax], $y2) > max([$box yMin], $y1)}]
}

# the L: bounding box, inner corner of the notch and the core margin, with the corners read from the DEF text
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set def [open $::env(DEF)]
while {[gets $def line] >= 0 && ![regexp {^DIEAREA (.*);} $line -> outline]} {}
close $def
set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $outline]
set points [lmap point $points {string trim $point "( )"}]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
    set inner $point
  }
}
lassign [expr {$inner eq "" ? [list $width $height] : $inner}] inner_x inner_y
set margin $height
foreach row [$block getRows] {
  set margin [expr {min($margin, [[$row getBBox] yMin])}]
}
set core_area [expr {(double($width) - 2 * $margin) * ($height - 2 * $margin) - double($width - $inner_x) * ($height - $inner_y)}]

# core area of each quarter of the bounding box
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set quarters [dict create \
  southwest [list $margin $margin $half_x $half_y] \
  southeast [list $half_x $margin [expr {$width - $margin}] [expr {$inner_y - $margin}]] \
  northwest [list $margin $half_y [expr {$inner_x - $margin}] [expr {$height - $margin}]]]

if {"outline" in $checks} {
  set faults {}
  if {[llength $points] != 6 || $inner eq ""} {
    lappend faults "the die is not an L"
  } elseif {$inner_x != $half_x || $inner_y != $half_y} {
    lappend faults "the notch is not the northeast quarter: inner corner at [um $inner_x] [um $inner_y]"
  }
  result outline $faults [format "%.3f by %.3f um, L core %.0f um2" [um $width] [um $height] [expr {$core_area / 1e6}]]
}

if {"utilization" in $checks} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![physical $inst]} {
      set area [expr {$area + [[$inst getMaster] getArea]}]
    }
  }
  set utilization [expr {100.0 * $area / $core_area}]
  set faults {}
  if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    lappend faults [format "%.1f %% of the L, not %.0f %%" $utilization $start_utilization]
  }
  result utilization $faults [format "%.1f %% of the L (cells and macros %.0f um2)" $utilization [expr {$area / 1e6}]]
}

if {"density" in $checks} {
  set faults {}
  set detail {}
  dict for {name quarter} $quarters {
    lassign $quarter qx1 qy1 qx2 qy2
    set used 0.0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $qx2) - max([$box xMin], $qx1)}]
      set dy [expr {min([$box yMax], $qy2) - max([$box yMin], $qy1)}]
      if {$dx > 0 && $dy > 0} {
        set used [expr {$used + double($dx) * $dy}]
      }
    }
    set density [expr {100.0 * $used / ((double($qx2) - $qx1) * ($qy2 - $qy1))}]
    lappend detail [format "%s %.1f %%" $name $density]
    if {$density > $quarter_limit} {
      lappend faults [format "%s quarter at %.1f %%" $name $density]
    }
  }
  result density $faults [join $detail ", "]
}

if {"notch" in $checks} {
  set faults {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $inner_x $inner_y $width $height]} {
      lappend faults "cell [$inst getName] in the notch"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $inner_x $inner_y $width $height]} {
      lappend faults "row [$row getName] in the notch"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps $shape $inner_x $inner_y $width $height]} {
          lappend faults "[$net getName] wire in the notch"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] $inner_x $inner_y $width $height]} {
      lappend faults "[$net getName] wire in the notch"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_notch [expr {[$box xMax] == $inner_x && [$box yMin] >= $inner_y || [$box yMax] == $inner_y && [$box xMin] >= $inner_x}]
        if {[overlaps $box $inner_x $inner_y $width $height] || $on_notch && ![string match s_axis_txref_* [$bterm getName]]} {
          lappend faults "pin [$bterm getName] in or on the notch"
        }
      }
    }
  }
  result notch $faults "no cell, row, wire or pin but the transmit reference"
}

if {"halos" in $checks} {
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - round($halo_x * 1000)}]
    set y1 [expr {[$box yMin] - round($halo_y * 1000)}]
    set x2 [expr {[$box xMax] + round($halo_x * 1000)}]
    set y2 [expr {[$box yMax] + round($halo_y * 1000)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend faults "[$inst getName] within the halo of [$macro getName]"
      }
    }
  }
  result halos $faults "no cell within $halo_x um beside or $halo_y um above or below a macro"
}

if {"strips" in $checks} {
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage getMaxDensity] > 0 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
          && ($pins_west && [$area xMax] <= [$box xMin] && [$area xMax] > [$box xMin] - 2000
              || !$pins_west && [$area xMin] >= [$box xMax] && [$area xMin] < [$box xMax] + 2000)} {
        set found 1
      }
    }
    if {!$found} {
      lappend faults "no reserved strip on the pin side of [$inst getName]"
    }
  }
  result strips $faults "a part-density strip on the pin side of every macro"
}

if {"pins" in $checks} {
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend faults "$name is not placed"
      continue
    }
    set west [expr {[$box xMin] == 0}]
    set south [expr {[$box yMin] == 0}]
    set east [expr {[$box xMax] == $width}]
    set north [expr {[$box yMax] == $height}]
    set notch_west [expr {[$box xMax] == $inner_x && [$box yMin] >= $inner_y}]
    set notch_south [expr {[$box yMax] == $inner_y && [$box xMin] >= $inner_x}]
    set elbow_west [expr {$west && [$box yMax] <= $half_y}]
    set elbow_south [expr {$south && [$box xMax] <= $half_x}]
    if {[string match s_axis_txref_* $name]} {
      set side [expr {$notch_west || $notch_south}]
    } elseif {[string match s_axis_rxin_* $name] || [string match m_axis_rxout_* $name]} {
      set side $elbow_west
    } elseif {[string match s_axil_* $name] || $name in {clk rst_n}} {
      set side $elbow_south
    } elseif {$name eq "scan_en"} {
      set side [expr {$elbow_west || $elbow_south}]
    } elseif {[string match scan_* $name]} {
      set side [expr {$west || $south || $east || $north}]
    } else {
      set side [expr {$west || $south || $east || $north}]
    }
    if {!$side} {
      lappend faults [format "%s on the wrong edge at %.3f %.3f" $name [um [$box xCenter]] [um [$box yCenter]]]
    }
  }

  # transmit reference in the written order
  set order [open flow/txref_pins.txt]
  set last {}
  while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line edge offset port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend faults "$port of the pin order is not a port"
      continue
    }
    set box [$bterm getBBox]
    set distance [expr {$edge eq "notch_west" ? [$box yCenter] - $inner_y : [$box xCenter] - $inner_x}]
    if {[dict exists $last $edge] && $distance <= [dict get $last $edge]} {
      lappend faults "$port out of the written order"
    }
    dict set last $edge $distance
  }
  close $order
  result pins $faults "transmit reference on the notch, receive on the west and register port on the south edge of the elbow"
}

if {"macros" in $checks} {
  set faults {}
  set lanes {}
  set alignment {}
  set placed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
      lappend faults "[$inst getName] turned [$inst getOrient]"
    }
    if {$master in {fakeregfile_64x64 fakeregfile_32x46} && [regexp {lane[^0-9./]*([0-9]+)} [$inst getName] -> lane]} {
      dict set lanes $lane $master $inst
    } elseif {$master eq "fakeram7_256x32"} {
      set box [$inst getBBox]
      if {[$box xMax] > $half_x || [$box yMax] > $half_y} {
        lappend faults "alignment memory [$inst getName] outside the elbow"
      }
      lappend alignment $inst
    }
    if {![[$inst getMaster] isBlock] && ![physical $inst] && [$inst isPlaced]} {
      incr placed
    }
  }
  set north_count [expr {([dict size $lanes] + 1) / 2}]
  set lane_cells {}
  if {$placed > 0} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [regexp {lane[^0-9./]*([0-9]+)} [$inst getName] -> lane]} {
        set box [$inst getBBox]
        dict lappend lane_cells $lane [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  foreach lane [lsort -integer [dict keys $lanes]] {
    set history [[dict get $lanes $lane fakeregfile_64x64] getBBox]
    set taps [[dict get $lanes $lane fakeregfile_32x46] getBBox]
    set north [expr {[lsearch [lsort -integer [dict keys $lanes]] $lane] < $north_count}]
    if {$north && ([$history yMin] < $half_y || [$history xMax] > $half_x || [$history yMax] < $height - $margin - 100
        || [$taps yMax] > [$history yMin] || [$history yMin] - [$taps yMax] > 1000)} {
      lappend faults "lane $lane is not a column on the north edge with its history bank over its tap bank"
    }
    if {!$north && ([$history yMax] > $half_y || [$history xMin] < $half_x || [$history yMin] > $margin + 100
        || [$taps yMin] < [$history yMax] || [$taps yMin] - [$history yMax] > 1000)} {
      lappend faults "lane $lane is not a column on the south edge with its history bank under its tap bank"
    }
    if {[dict exists $lane_cells $lane]} {
      set xs [lsort -real [dict get $lane_cells $lane]]
      set centre [lindex $xs [expr {[llength $xs] / 2}]]
      foreach master {fakeregfile_64x64 fakeregfile_32x46} {
        set inst [dict get $lanes $lane $master]
        set box [$inst getBBox]
        set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$inst getOrient] eq "R0" && $centre > $middle || [$inst getOrient] eq "MY" && $centre < $middle} {
          lappend faults [format "%s faces away from its lane's cells (median at x %.1f um)" [$inst getName] $centre]
        }
      }
    }
  }

  # an alignment memory faces the cells on its data, address and enable pins, the clock left out
  foreach inst [expr {$placed > 0 ? $alignment : {}}] {
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] <= 4} {
        foreach other [[$iterm getNet] getITerms] {
          set box [[$other getInst] getBBox]
          if {[$other getInst] ne $inst} {
            lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
          }
        }
      }
    }
    set box [$inst getBBox]
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    if {[$inst getOrient] eq "R0" && $centre > $middle || [$inst getOrient] eq "MY" && $centre < $middle} {
      lappend faults [format "%s faces away from its cells (median at x %.1f um)" [$inst getName] $centre]
    }
  }
  result macros $faults "[dict size $lanes] lanes in columns, pins on vertical edges facing their logic"
}

if {"chains" in $checks} {
  set faults {}

  # clock port of a net, through buffers and clock gates
  proc clock_port {net} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_port [$input getNet]]
          }
        }
      }
    }
    return ""
  }

  # the next scan input or scan output that a net reaches, through buffers and
  # inverter pairs, since repair may put either on a chain
  proc follow {net {inverted 0}} {
    foreach iterm [$net getITerms] {
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$master in $::buffers} {
        set next [follow [[$inst findITerm Y] getNet] $inverted]
      } elseif {$master in $::inverters} {
        set next [follow [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      if {$next ne ""} {
        return $next
      }
    }
    return ""
  }

  set buffers {}
  set inverters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend buffers [$master getName]
      } elseif {[regexp {^INV} [$master getName]]} {
        lappend inverters [$master getName]
      }
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
      lappend faults "[$inst getName] is no scan flop"
    }
  }
  set stitched 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set next [follow [$bterm getNet]]
    set length 0
    set domains {}
    while {$next ne "" && [string match *dbInst* $next]} {
      incr length
      set clock [[$next findITerm CLK] getNet]
      lappend domains [expr {$clock eq "NULL" ? "none" : [clock_port $clock]}]
      set next [follow [[$next findITerm QN] getNet]]
      if {$length > $flops} {
        break
      }
    }
    set domains [lsort -unique $domains]
    set chain [$bterm getName]
    if {$next eq "" || [string map {scan_out scan_in} [$next getName]] ne $chain} {
      lappend faults "$chain does not end on its scan output"
    }
    if {$length > $chain_limit} {
      lappend faults "$chain holds $length flops"
    }
    if {[llength $domains] != 1} {
      lappend faults "$chain mixes clocks: $domains"
    }
    incr stitched $length
    lappend lengths $length
  }
  if {$stitched != $flops} {
    lappend faults "$stitched of $flops flops are stitched"
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  result chains $faults "[llength $lengths] chains over $flops flops, the longest $longest"
}

if {"layers" in $checks} {
  set faults {}
  foreach script [glob flow/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {- top} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text] {
      if {$top > $top_signal_layer} {
        lappend faults "$script routes signals up to M$top"
      }
    }
  }
  set mesh {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            dict set mesh [[$shape getTechLayer] getName] 1
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # paths, junctions, shorts and vias of the decoded wire name their layer
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {0 1 2 3 7} && [[$decoder getLayer] getRoutingLevel] > $top_signal_layer} {
        lappend faults "[$net getName] routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} {
            lappend faults "pin [$bterm getName] on [[$shape getTechLayer] getName]"
          }
        }
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $mesh $layer]} {
      lappend faults "no supply mesh on $layer"
    }
  }
  result layers $faults "signals on M7 and below, supply mesh on M8 and M9"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

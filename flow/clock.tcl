source flow/block.tcl
set start_db $build/place/solent_sic.odb
source flow/corners.tcl
source $block_dir/clock.tcl
set_routing_layers -signal M2-M7
source build/grade/clock_trunk.tcl
set_wire_rc -clock -layer M6

# the macros join the register tree after it is built, so no macro tree is made for them
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# A clock gate whose output reaches only one macro pin is that pin's port gate. It leaves the root with the
# pin and later stands beside it on the macro's branch, in place of a copy of the lane gate.
set port_gates {}
foreach pair $macro_clocks {
  lassign $pair iterm net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    set gate [$driver getInst]
    dict set port_gates $iterm $gate
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}

# Split the sinks by their places into halves, cutting across the longer side, until each holds at most size
# and spans at most span database units in x plus y. A group of a few far-apart flops on one gate otherwise
# gets a long leaf net and a slow edge at its flops.
proc split_sinks {sinks size span} {
  set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set ranked [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [$iterm getAvgXY] $index] }]]
  set half [expr {[llength $ranked] / 2}]
  concat [split_sinks [lmap pair [lrange $ranked 0 $half-1] { lindex $pair 0 }] $size $span] \
    [split_sinks [lmap pair [lrange $ranked $half end] { lindex $pair 0 }] $size $span]
}

# clock gates cloned to the leaf level, each copy amid the flops that it drives
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in [dict values $port_gates]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
  set groups [split_sinks $sinks $gate_group_size $gate_group_span]
  $gate swapMaster $gate_master
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set name "[$gate getName]_leaf$count"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] ok sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  set x 0
  set y 0
  foreach iterm [lindex $groups 0] {
    lassign [$iterm getAvgXY] ok sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $gate setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
  puts "clock gate [$gate getName]: [llength $sinks] sinks in [llength $groups] leaf gates"
}

detailed_placement
global_connect

# tree on the ungated nets alone, so that each leaf gate drives its flops directly
clock_tree_synthesis -clk_nets {clk s_axil_aclk} -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance

# flops that drive an instance's inputs, through the inverters, buffers and delay cells in between
proc driving_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        lappend flops $source
        break
      }
      set inputs [lmap pin [$source getITerms] {
        expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $flops]
}

proc input_net {inst pin} {
  [$inst findITerm $pin] getNet
}

proc macro_pins {macro} {
  lmap pair $::macro_clocks { expr {[[lindex $pair 0] getInst] eq $macro ? [lindex $pair 0] : [continue]} }
}

# the lead of a macro clock pin over the mean clock of the flops that feed it
proc macro_lead {macro} {
  set pin [lindex [macro_pins $macro] 0]
  set macro_arrival [get_property [get_pins [$macro getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  set total 0.0
  set flops [driving_flops $macro]
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  expr {$total / [llength $flops] - $macro_arrival}
}

# the tree net that drives the given net's driver
proc net_above {net} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [input_net $driver CLK]
  }
  input_net $driver A
}

# a cell of the macro clock, placed at the given pin
proc macro_clock_cell {pin master name output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign [$pin getAvgXY] ok x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  return $inst
}

# A head buffer stands beside the tree buffer that drives it. Where that is over the repeater reach from the
# head's loads, a repeater halfway gives the macro's gate or pin buffers a fast edge; it is placed anew each
# time the head moves.
proc place_head {head} {
  set head_cell [$head getInst]
  lassign [[[[$head getNet] getFirstOutput] getInst] getLocation] head_x head_y
  $head_cell setLocation $head_x $head_y
  set net [[$head_cell findITerm Y] getNet]
  set name [string map {_clock_head _clock_repeater} [$head_cell getName]]
  set repeater [$::block findInst $name]
  if {$repeater ne "NULL"} {
    set far [[$repeater findITerm Y] getNet]
    foreach iterm [$far getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $far
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {abs($x - $head_x) + abs($y - $head_y) <= $::repeater_reach} {
    return
  }
  set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $repeater setLocation [expr {($x + $head_x) / 2}] [expr {($y + $head_y) / 2}]
  $repeater setPlacementStatus PLACED
  set far [odb::dbNet_create $::block "${name}_clock"]
  $far setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far
}

# Each macro clock pin is hung one level above the leaf drivers of the flops that feed it, or higher until it
# leads them by 25 ps, so that its inputs gain hold. A clock pin loads 25 fF, so each gets a buffer of its own,
# and a gated macro gets a clock gate of its own ahead of them. A head buffer beside the tree buffer then takes
# the branch, so the tree net keeps the load it was built for.
set macro_taps {}
foreach macro [lsort -unique [lmap pair $macro_clocks { [lindex $pair 0] getInst }]] {
  set leaves {}
  foreach flop [driving_flops $macro] {
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set leaf [$block findNet [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaves] 0]]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set tap [net_above $leaf]
  set first_pin [lindex [macro_pins $macro] 0]
  if {[dict exists $port_gates $first_pin]} {
    if {[string match ICG* [[$leaf_driver getMaster] getName]]} {
      set tap [net_above $tap]
    }
    set head_buffer [macro_clock_cell $first_pin BUFx12f_ASAP7_75t_L "[$macro getName]_clock_head" Y]
    foreach iterm [macro_pins $macro] {
      set gate [dict get $port_gates $iterm]
      lassign [$iterm getAvgXY] ok x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect [[$head_buffer findITerm Y] getNet]
      set pin_name [[$iterm getMTerm] getName]
      set buffer [macro_clock_cell $iterm BUFx12f_ASAP7_75t_L "[$macro getName]_${pin_name}_buffer" Y]
      $iterm connect [[$buffer findITerm Y] getNet]
      [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    }
    set head [$head_buffer findITerm A]
    $head connect $tap
    place_head $head
    dict set macro_taps $macro $head
    continue
  }
  if {[string match ICG* [[$leaf_driver getMaster] getName]]} {
    set tap [net_above $tap]
    set gate [macro_clock_cell $first_pin ICGx4_ASAP7_75t_L "[$macro getName]_clock_gate" GCLK]
    foreach pin {ENA SE} {
      [$gate findITerm $pin] connect [input_net $leaf_driver $pin]
    }
    set branch_net [[$gate findITerm GCLK] getNet]
    set branch [$gate findITerm CLK]
  } else {
    set branch_net ""
  }
  foreach iterm [macro_pins $macro] {
    set pin_name [[$iterm getMTerm] getName]
    set buffer [macro_clock_cell $iterm BUFx12f_ASAP7_75t_L "[$macro getName]_${pin_name}_buffer" Y]
    $iterm connect [[$buffer findITerm Y] getNet]
    if {$branch_net eq ""} {
      set branch_net [odb::dbNet_create $block "[$macro getName]_clock_branch"]
      $branch_net setSigType CLOCK
    }
    [$buffer findITerm A] connect $branch_net
  }
  set head_buffer [macro_clock_cell $first_pin BUFx12f_ASAP7_75t_L "[$macro getName]_clock_head" Y]
  if {[string match ICG* [[$leaf_driver getMaster] getName]]} {
    $branch connect [[$head_buffer findITerm Y] getNet]
  } else {
    odb::dbNet_destroy [[$head_buffer findITerm Y] getNet]
    [$head_buffer findITerm Y] connect $branch_net
  }
  set head [$head_buffer findITerm A]
  $head connect $tap
  place_head $head
  dict set macro_taps $macro $head
}
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# heads raised until every macro leads by 25 ps
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {macro head} $macro_taps {
    if {[macro_lead $macro] >= 25} {
      continue
    }
    set tap [net_above [$head getNet]]
    $head disconnect
    $head connect $tap
    place_head $head
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# the tree buffers that drive head buffers are made strong
set tap_drivers [lsort -unique [lmap head [dict values $macro_taps] { [[$head getNet] getFirstOutput] getInst }]]
foreach driver $tap_drivers {
  $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
}

# The cells of a macro branch, from its head to the buffers at the macro's pins. Where a gated macro leads by
# over 40 ps, its gate is made weaker, as long as the lead stays 25 ps or more. The pin buffers keep their
# strength, since they set the transition at the macro's clock pin. The ungated macros are the alignment
# memories, whose inputs and outputs have over 400 ps of setup slack, so their lead is left as built.
proc macro_branch {macro} {
  set cells [list [[dict get $::macro_taps $macro] getInst]]
  set nets {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    set cell [lindex $cells $i]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  list [lsort -unique $cells] [lsort -unique $nets]
}

set gate_sizes {ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R}
dict for {macro head} $macro_taps {
  set trimmed [lmap cell [lindex [macro_branch $macro] 0] {
    expr {[string match ICG* [[$cell getMaster] getName]] ? $cell : [continue]}
  }]
  foreach size [expr {[llength $trimmed] ? $gate_sizes : {}}] {
    if {[macro_lead $macro] <= 40} {
      break
    }
    set previous [lmap cell $trimmed { $cell getMaster }]
    foreach cell $trimmed {
      $cell swapMaster [[ord::get_db] findMaster $size]
    }
    if {[macro_lead $macro] < 25} {
      foreach cell $trimmed master $previous {
        $cell swapMaster $master
      }
      break
    }
  }
}

# Repair would buffer and resize the macro branches for the paths that leave the macros, which undoes the
# leads, so they are kept as built.
dict for {macro head} $macro_taps {
  lassign [macro_branch $macro] cells nets
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
}

# macro leads
proc report_macro_leads {} {
  dict for {macro head} $::macro_taps {
    puts [format "macro %s: clock from %s, %.1f ps ahead of its flops" [$macro getName] \
      [[$head getNet] getName] [macro_lead $macro]]
  }
}
report_macro_leads

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean clock arrival at a clock's flops, at the slow corner
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

# The register tree is shorter than the core tree, so buffers at its root bring both to one mean arrival.
for {set step 0} {$step < 16} {incr step} {
  set gap [expr {[mean_arrival clk] - [mean_arrival s_axil_aclk]}]
  puts [format "mean arrival of clk over s_axil_aclk: %.1f ps" $gap]
  if {$gap < $balance_gap} {
    break
  }
  set root [get_nets -of_objects [get_ports s_axil_aclk]]
  insert_buffer -net $root -buffer_cell $balance_buffer -buffer_name register_clock_delay
  estimate_parasitics -placement
}

# The median of a list of numbers
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  expr {$count % 2 ? [lindex $values [expr {$count / 2}]] :
    ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# A change that takes a spare flop connects it to the flops around it. A block that sets spare_gate_reach
# therefore moves each spare module whose clock lies over spare_move_above from the median of the flops within
# that reach, late at SS or early at FF, to the leaf among theirs that comes nearest it. A gated leaf is
# reached through an always-enabled copy of its gate on the gate's own clock net, so the spare is clocked with
# those flops and never held, and the copy then takes the size that brings the spare nearest. A module keeps
# its clock, since scan chains it with that clock's flops, and one that serves a lane keeps its lane's gate and
# chooses among its leaves. SPARE_LEAVES=ungated leaves the spares as placement clocked them, for the check's
# failing case.
# the clock port that a clock net comes from, through the tree's buffers and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc spare_flop_pins {module} {
  lmap cell {flop0 flop1} { get_pins ${module}_$cell/CLK }
}

# the worst distance of a module's flops from the median arrivals, late and early
proc spare_cost {module late early} {
  set cost 0.0
  foreach pin [spare_flop_pins $module] {
    set cost [expr {max($cost, abs([get_property $pin arrival_max_rise] - $late),
      abs([get_property $pin arrival_min_rise] - $early))}]
  }
  return $cost
}

set spare_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
proc size_spare_gates {} {
  dict for {module near} $::spare_gate_targets {
    set late [median [lmap pin $near { get_property $pin arrival_max_rise }]]
    set early [median [lmap pin $near { get_property $pin arrival_min_rise }]]
    set copy [$::block findInst "${module}_clock_gate"]
    set best [list [$copy getMaster] [spare_cost $module $late $early]]
    foreach size $::spare_gate_sizes {
      $copy swapMaster [[ord::get_db] findMaster $size]
      set cost [spare_cost $module $late $early]
      if {$cost < [lindex $best 1]} {
        set best [list [$copy getMaster] $cost]
      }
    }
    $copy swapMaster [lindex $best 0]
  }
}

set spare_gate_targets {}
if {[info exists spare_gate_reach] && !([info exists ::env(SPARE_LEAVES)] && $::env(SPARE_LEAVES) eq "ungated")} {
  estimate_parasitics -placement
  set serving {}
  set listing [open $build/place/spares.txt]
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^(spare_\S+)\s.*\slane [0-9]+$} $line -> module]} {
      lappend serving $module
    }
  }
  close $listing
  set placed_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [[$inst findITerm CLK] getAvgXY] ok x y
      lappend placed_flops [list $inst $x $y]
    }
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set moved_spares 0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.*)_flop0$} [$inst getName] -> module]} {
      continue
    }
    set own_root [clock_root [[$inst findITerm CLK] getNet]]
    set own_driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set lane_gate [regsub {_leaf[0-9]+$} [$own_driver getName] {}]
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    set leaves {}
    set near {}
    foreach flop $placed_flops {
      lassign $flop other other_x other_y
      if {hypot($other_x - $x, $other_y - $y) <= $spare_gate_reach} {
        set pin [get_pins [$other getName]/CLK]
        lappend near $pin
        dict lappend leaves [[$other findITerm CLK] getNet] \
          [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      }
    }
    if {![dict size $leaves]} {
      continue
    }
    set arrivals [concat {*}[dict values $leaves]]
    set late [median [lmap pair $arrivals { lindex $pair 0 }]]
    set early [median [lmap pair $arrivals { lindex $pair 1 }]]
    set own [spare_cost $module $late $early]
    set ranked {}
    dict for {net pairs} $leaves {
      set driver [[$net getFirstOutput] getInst]
      if {$module in $serving && [regsub {_leaf[0-9]+$} [$driver getName] {}] ne $lane_gate} {
        continue
      }
      if {[clock_root $net] ne $own_root} {
        continue
      }
      lappend ranked [list $net [expr {max(abs([median [lmap pair $pairs { lindex $pair 0 }]] - $late),
        abs([median [lmap pair $pairs { lindex $pair 1 }]] - $early))}]]
    }
    if {$own <= $spare_move_above || ![llength $ranked]} {
      continue
    }

    # The leaves that promise most are tried in turn on the layout, and the one that measures nearest stays.
    set flop_pins [lmap cell {flop0 flop1} { [$block findInst "${module}_$cell"] findITerm CLK }]
    set own_nets [lmap iterm $flop_pins { $iterm getNet }]
    set best [list "" "" $own]
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 3] {
      set net [lindex $candidate 0]
      set driver [[$net getFirstOutput] getInst]
      set sizes [list ""]
      if {[string match ICG* [[$driver getMaster] getName]] && $module ni $serving} {
        set copy [$block findInst "${module}_clock_gate"]
        if {$copy eq "NULL"} {
          set copy [odb::dbInst_create $block [$driver getMaster] "${module}_clock_gate"]
          set high [$block findNet "${module}_high"]
          $high setDoNotTouch 0
          [$copy findITerm ENA] connect $high
          $high setDoNotTouch 1
          [$copy findITerm SE] connect $scan_enable
          set gate_net [odb::dbNet_create $block "${module}_gclk"]
          $gate_net setSigType CLOCK
          [$copy findITerm GCLK] connect $gate_net
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
        }
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [[$driver findITerm CLK] getNet]
        set net [[$copy findITerm GCLK] getNet]
        set sizes $spare_gate_sizes
      }
      foreach iterm $flop_pins {
        $iterm disconnect
        $iterm connect $net
      }
      estimate_parasitics -placement
      foreach size $sizes {
        if {$size ne ""} {
          $copy swapMaster [[ord::get_db] findMaster $size]
        }
        set cost [spare_cost $module $late $early]
        if {$cost < [lindex $best 2]} {
          set best [list $net $size $cost $driver]
        }
      }
    }
    lassign $best net size cost driver
    foreach iterm $flop_pins own_net $own_nets {
      $iterm disconnect
      $iterm connect [expr {$net eq "" ? $own_net : $net}]
    }
    set copy [$block findInst "${module}_clock_gate"]
    if {$size ne ""} {
      $copy swapMaster [[ord::get_db] findMaster $size]
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect [[$driver findITerm CLK] getNet]
      dict set spare_gate_targets $module $near
    } elseif {$copy ne "NULL"} {
      set gate_net [[$copy findITerm GCLK] getNet]
      set high [[$copy findITerm ENA] getNet]
      $high setDoNotTouch 0
      odb::dbInst_destroy $copy
      $high setDoNotTouch 1
      odb::dbNet_destroy $gate_net
    }
    estimate_parasitics -placement
    if {$net eq ""} {
      puts [format "spare module %s: %.1f ps from the median of %d flops within reach, kept" $module $own [llength $arrivals]]
      continue
    }
    incr moved_spares
    puts [format "spare module %s: %.1f ps from the median of %d flops within reach, now on %s (%.1f ps)" \
      $module $own [llength $arrivals] [[[$net getFirstOutput] getInst] getName] $cost]
  }
  puts "spare modules moved to another leaf: $moved_spares"
}

detailed_placement
read_constraints
estimate_parasitics -placement
report_clock_skew
puts [format "mean clock arrival at ss: clk %.1f ps, s_axil_aclk %.1f ps" [mean_arrival clk] [mean_arrival s_axil_aclk]]

# Repair after the tree. The leaf gates put a copy of the scan enable on every gate, and repair leaves a
# constant net whole, so the case analysis is lifted while it runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_macro_leads
report_clock_slew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/limits.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $build/cts/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $build/cts/hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -format full_clock_expanded > $build/cts/hold_ss.rpt
report_design_area

# the spare gate copies sized again on the repaired layout
if {[dict size $spare_gate_targets]} {
  size_spare_gates
  detailed_placement
  estimate_parasitics -placement
}

# Each spare flop's clock against the median of the flops within 10 um, late at SS and early at FF. An ECO
# that takes the spare connects it to flops there, and it cannot move the spare's clock pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    lappend flops [list $inst $x $y]
  }
}
set report [open $build/cts/spare_clocks.txt w]
puts $report [format "%-22s %-28s %5s %9s %9s %9s %9s" flop clock_net flops ss_ps ss_skew_ps ff_ps ff_skew_ps]
set worst {ss 0.0 ff 0.0}
foreach spare $flops {
  lassign $spare inst x y
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set near {}
  foreach flop $flops {
    lassign $flop other other_x other_y
    if {![string match spare_* [$other getName]] && hypot($other_x - $x, $other_y - $y) <= 10000} {
      lappend near [get_pins [$other getName]/CLK]
    }
  }
  set pin [get_pins [$inst getName]/CLK]
  set late [expr {[get_property $pin arrival_max_rise]}]
  set early [expr {[get_property $pin arrival_min_rise]}]
  if {![llength $near]} {
    puts $report [format "%-22s %-28s %5d %9.1f %9s %9.1f %9s" [$inst getName] [[[$inst findITerm CLK] getNet] getName] \
      0 $late none $early none]
    continue
  }
  set late_skew [expr {$late - [median [lmap other $near { get_property $other arrival_max_rise }]]}]
  set early_skew [expr {$early - [median [lmap other $near { get_property $other arrival_min_rise }]]}]
  foreach corner {ss ff} skew [list $late_skew $early_skew] {
    if {abs($skew) > abs([dict get $worst $corner])} {
      dict set worst $corner $skew
      dict set worst ${corner}_flop [$inst getName]
    }
  }
  puts $report [format "%-22s %-28s %5d %9.1f %9.1f %9.1f %9.1f" [$inst getName] [[[$inst findITerm CLK] getNet] getName] \
    [llength $near] $late $late_skew $early $early_skew]
}
close $report
puts [format "spare flop clock against the flops within 10 um: worst %+.1f ps at ss (%s), %+.1f ps at ff (%s)" \
  [dict get $worst ss] [dict get $worst ss_flop] [dict get $worst ff] [dict get $worst ff_flop]]
if {[info exists spare_clock_limit]} {
  foreach corner {ss ff} {
    if {abs([dict get $worst $corner]) > $spare_clock_limit} {
      error [format "spare flop %s is clocked %+.1f ps from the flops within 10 um at %s, over %.1f ps" \
        [dict get $worst ${corner}_flop] [dict get $worst $corner] $corner $spare_clock_limit]
    }
  }
}

write_db $build/cts/solent_sic.odb
write_def $build/cts/solent_sic.def

source flow/block.tcl
set out $::env(OUT)
file mkdir $out

# The change's mapping and the sums of its base default to those of release 3.1.
set mapping $block_dir/clip_flag.tcl
if {[info exists ::env(MAPPING)]} {
  set mapping $::env(MAPPING)
}
set base_sums eco/clip_flag/$block_name.sha256
if {[info exists ::env(BASE_SUMS)]} {
  set base_sums $::env(BASE_SUMS)
}

# the base must be the released layout
set start_def $build/stream_reset/solent_sic.def
set recorded [lindex [exec grep " $start_def\$" $base_sums] 0]
set found [lindex [exec sha256sum $start_def] 0]
if {$found ne $recorded} {
  error "$start_def has sha256 $found, the released layout has $recorded"
}
set start_db $build/stream_reset/solent_sic.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the block's mapping: spare pins and the nets they join
source $mapping

# boxes of a layer that the change's routes keep out of, in um, for the router's scratch copy
set keepouts [open $out/keepouts.txt w]
if {[info exists route_keepouts]} {
  foreach {layer x1 y1 x2 y2} $route_keepouts {
    puts $keepouts "$layer $x1 $y1 $x2 $y2"
  }
}
close $keepouts

# timing of the base on its own extraction, for the paths through every tapped net and every endpoint within
# 10 ps of the worst, which a new wire beside one of their nets would slow
extract_timing $out/base.spef
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set file [open $out/near_before.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$worst + 10.0}]] {
  puts $file "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
}
close $file
set tapped_before {}
foreach {name pin net_name old_name} $connections {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && ![string match spare_* $net_name]} {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    dict set tapped_before $net_name [get_property $driver slack_max]
  }
}

# Each pin joins its net, a new one if the name is not in the layout. Where the mapping names the pin's old
# net it must be the one found, since a pin that a change moves off a working net cuts that net.
set changes {}
foreach {name pin net_name old_name} $connections {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  set old [$iterm getNet]
  set found_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne "-" && $found_name ne $old_name} {
    error "$name/$pin is on $found_name, the mapping expects $old_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set changes $net_name new
  } elseif {![dict exists $changes $net_name]} {
    dict set changes $net_name [expr {[$iterm isOutputSignal] ? "new" : "tapped"}]
  }

  # the base marks spare gates, ties and tie nets dont_touch, which forbids the edit, so the mark is lifted
  # for the edit and put back after it
  set held [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]]
  set marks [lmap object $held { $object isDoNotTouch }]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changes [$old getName] rerouted
  }
  $iterm connect $net
  foreach object $held mark $marks {
    $object setDoNotTouch $mark
  }
  if {[dict get $changes $net_name] eq "tapped"} {
    dict lappend new_pins $net_name "$name/$pin"
  }
}

# A tapped net keeps its wires and gains a branch from the old pin nearest to its new pins, scan pins aside,
# since a flop's scan input has room for one via only, or from the pin
# that the mapping names where the nearest one leaves no room. A net that loses a pin, or that is new, is
# routed whole.
if {![info exists taps]} {
  set taps {}
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set table [open $out/changes.txt w]
dict for {net_name kind} $changes {
  set net [$block findNet $net_name]
  if {$kind ne "tapped"} {
    puts $table "$net_name $kind"
    continue
  }
  if {[dict exists $taps $net_name]} {
    set pin [dict get $taps $net_name]
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    if {[$iterm getNet] ne $net} {
      error "tap $pin is not on $net_name"
    }
    puts $table "$net_name tapped $pin [join [dict get $new_pins $net_name] ,] named"
    continue
  }
  set targets [lmap pin [dict get $new_pins $net_name] { pin_centre [[$block findInst [file dirname $pin]] findITerm [file tail $pin]] }]
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in [dict get $new_pins $net_name] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set distance 0
    foreach target $targets {
      lassign $target tx ty
      incr distance [expr {abs($x - $tx) + abs($y - $ty)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  puts $table "$net_name tapped $best [join [dict get $new_pins $net_name] ,] [format %.1f [expr {$best_distance / 1000.0}]]"
}
close $table
puts [exec cat $out/changes.txt]
puts "[dict size $changes] nets whose pins change"

# slack of the paths through each tapped net before the change
set file [open $out/tapped_before.txt w]
dict for {net_name slack} $tapped_before {
  puts $file [format "%-24s %8.1f" $net_name $slack]
}
close $file

write_def $out/patched.def

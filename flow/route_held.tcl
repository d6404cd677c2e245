set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set_thread_count 4
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}

# A scratch copy of the patched layout, read from its DEF. Only the changed nets are routed in it, and their
# wires are spliced into the patched DEF afterwards.
read_def $out/patched.def
set block [ord::get_db_block]

# nets whose pins change, and for a tapped net the old pin its branch starts from
set changes {}
set channel [open $out/changes.txt]
foreach line [split [read $channel] \n] {
  set fields [lsearch -all -inline -not -exact [split $line " "] ""]
  if {[llength $fields]} {
    dict set changes [lindex $fields 0] [lrange $fields 1 end]
  }
}
close $channel

# Every held wire becomes a special wire of its own net, which the router keeps as it is and routes around.
# The old wires and old pins of a tapped net go to a special net of their own, and the net keeps only the pins
# of its branch: the old pin that the branch starts from, and the new ones.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold {net wire} {
  set rects {}
  set vias {}
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set box [$via getBBox]
      lappend vias $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}]
    } else {
      lappend rects [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {layer x1 y1 x2 y2} $rects {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  }
  foreach {via x y} $vias {
    odb::dbSBox_create $swire $via $x $y NONE
  }
}

set held 0
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {![dict exists $changes $name]} {
    if {$wire ne "NULL"} {
      hold $net $wire
      odb::dbWire_destroy $wire
      incr held
    }
    $net setSpecial
    continue
  }
  lassign [dict get $changes $name] kind tap new_pins
  if {$kind eq "tapped"} {
    set old [odb::dbNet_create $block ${name}_held]
    hold $old $wire
    $old setSpecial
    set keep [list $tap {*}[split $new_pins ,]]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $keep} {
        $iterm disconnect
        $iterm connect $old
      }
    }
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend routed $name
  }
}
puts "$held nets held, [llength $routed] routed: $routed"

# A mapping may keep the changed nets out of boxes of one layer, beside critical wires that a new wire would
# slow. The boxes stand in the scratch copy alone.
set keepouts 0
if {[file exists $out/keepouts.txt]} {
  set channel [open $out/keepouts.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "keep-out on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]
    incr keepouts
  }
  close $channel
}
puts "keep-out boxes: $keepouts"

# the changed nets on M2 to M4 alone
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 30 -output_drc $out/scratch_drc.rpt -verbose 1
write_def $out/scratch.def

# The router reports each branch's new via beside the old one on its tap pin as a short and a small M1 area
# between the net and its held copy, which are one net in the spliced layout, and an old wire of a held copy
# that crosses a keep-out as a short with it. Any other marker that involves a changed net or a held copy,
# same-net end-of-line spacing on M2 and up included, fails the stage.
set channel [open $out/scratch_drc.rpt]
set report [read $channel]
close $channel
set faults {}
foreach {all type sources layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $report] {
  set nets [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
  set ours [lmap net $nets { expr {$net in $routed || [regsub {_held$} $net {} base] && $base in $routed ? $net : [continue]} }]
  if {![llength $ours]} {
    continue
  }
  if {[lsearch -glob $sources obstruction*] >= 0 && [llength $nets] == 1 && [string match *_held [lindex $nets 0]]} {
    continue
  }
  if {$layer eq "M1" && $type in {Short {Min Area}} && [llength $nets] <= 2
      && [llength [lsort -unique [lmap net $nets { regsub {_held$} $net {} }]]] == 1} {
    continue
  }
  lappend faults "$type on $layer: $sources"
}
if {[llength $faults]} {
  error "[llength $faults] router markers on the changed nets: [join [lrange $faults 0 4] {; }]"
}
puts "router markers on the changed nets: none but the tap vias"

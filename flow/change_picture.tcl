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

# changed nets by kind, from the change stage's list
set colours {new 4 tapped 1 rerouted 2}
set channel [open $::env(CHANGES)]
set counts {}
while {[gets $channel line] >= 0} {
  lassign $line name kind
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $colours $kind]} {
    error "$::env(CHANGES) names $name as '$kind', which is no changed net of $::env(DEF)"
  }
  gui::highlight_net $name [dict get $colours $kind]
  dict incr counts $kind
}
close $channel
puts "change_picture: [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }] nets"

# the layout under the nets in dark grey, without its supply grid
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#333333"
  }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set die [$block getDieArea]
save_image -width $::env(WIDTH) -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] $::env(PICTURE)
exit

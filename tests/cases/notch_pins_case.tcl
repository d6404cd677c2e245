set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

# cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/liberty.tcl
foreach library [liberty_files TT {*_INVBUF_RVT_* *_SEQ_RVT_*}] {
  read_liberty $library
}
check_liberty TT "" {*_INVBUF_RVT_* *_SEQ_RVT_*}
read_verilog tests/cases/notch_pins_case.v
link_design notch_pins_case

# an L of 21.6 by 21.6 um with the northeast quarter cut away, built as the block's outline
set die_width 21.6
set die_height 21.6
set margin 1.08
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core [list $margin $margin $core_right $margin $core_right [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $core_top $margin $core_top]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# notch pins with the shape and track snap of the block's pin loop, 2.016 um from the inner corner
set offset 2.016
set y [expr {ceil(($notch_y + $offset - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012}]
set x [expr {ceil(($notch_x + $offset - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012}]
place_pin -pin_name notch_west_in -layer M4 -pin_size {0.084 0.024} -location [list [expr {$notch_x - 0.042}] $y]
place_pin -pin_name notch_south_in -layer M5 -pin_size {0.024 0.084} -location [list $x [expr {$notch_y - 0.042}]]

# the same shapes on the outer west and south edges
place_pin -pin_name outer_west_out -layer M4 -pin_size {0.084 0.024} -location [list 0.042 $y]
place_pin -pin_name outer_south_out -layer M5 -pin_size {0.024 0.084} -location [list $x 0.042]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.084} -location [list [expr {$x - 2.016}] 0.042]

# cells between the pins
place_inst -name u_west_in -location [list [expr {$notch_x - 3.24}] [expr {$notch_y + 1.62}]]
place_inst -name u_west_flop -location [list [expr {$notch_x - 4.86}] [expr {$notch_y + 1.08}]]
place_inst -name u_west_out -location [list 2.16 [expr {$notch_y + 1.62}]]
place_inst -name u_south_in -location [list [expr {$notch_x + 2.16}] [expr {$notch_y - 3.24}]]
place_inst -name u_south_flop -location [list [expr {$notch_x + 1.62}] [expr {$notch_y - 4.86}]]
place_inst -name u_south_out -location [list [expr {$notch_x + 2.16}] 2.16]
detailed_placement
check_placement

# route, then check the routed layout afresh
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
drt::check_drc -output_file $out/check_drc.rpt
write_def $out/notch_pins_case.def

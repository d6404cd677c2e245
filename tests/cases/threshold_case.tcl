set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

# cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source flow/liberty.tcl
foreach library [liberty_files SS {*_INVBUF_* *_SEQ_*}] {
  read_liberty $library
}
check_liberty SS "" {*_INVBUF_* *_SEQ_*}
read_verilog tests/cases/threshold_case.v
link_design threshold_case

# a square of 21.6 um
initialize_floorplan -site asap7sc7p5t -die_area {0 0 21.6 21.6} -core_area {1.08 1.08 20.52 20.52}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5

# a buffer with its loads some way off, and a short path between two flops behind a clock buffer
place_inst -name drive -location {2.16 4.32}
place_inst -name load0 -location {12.96 4.32}
place_inst -name load1 -location {12.96 4.86}
place_inst -name clock_root -location {2.16 10.80}
place_inst -name launch -location {2.16 12.96}
place_inst -name path_first -location {4.32 12.96}
place_inst -name path_middle -location {5.40 12.96}
place_inst -name path_last -location {6.48 12.96}
place_inst -name capture -location {8.64 12.96}
detailed_placement
check_placement

# route
global_route
detailed_route -verbose 0
write_db $out/threshold_case.odb

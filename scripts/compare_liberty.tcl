set out $::env(OUT)

# the worst path through every port that is not a clock, in the units of the session
proc write_port_paths {file} {
  set target [open $file w]
  foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} {
      continue
    }
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
      }
      foreach end $ends {
        set points [get_property $end points]
        puts $target [join [list $name $direction $side [get_name [get_property $end startpoint_clock]] \
          [get_name [get_property $end endpoint_clock]] [get_property $end slack] \
          [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]] \t]
      }
    }
  }
  close $target
}

# port delays on the clock alone, for every port and side that the constraints time
proc set_port_delays {file} {
  set source [open $file]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name direction side clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock -$side -add_delay [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock -$side -add_delay [get_ports $name]
    }
  }
  close $source
}

# only single-line statements of the given kinds, from the constraints that the block session wrote
proc read_settings {file pattern} {
  set source [open $file]
  set text [read $source]
  close $source
  set kept {}
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

switch $::env(STEP) {
  signoff {
    # the block under the constraints of its sign-off, port drivers included
    source flow/timing_model.tcl
    write_sdc -digits 6 $out/signoff.sdc
    write_port_paths $out/signoff.tsv
  }
  arcs {
    # the same block with every port delay on the bare clock. A delay on a register's clock pin would give
    # input paths a common clock path with their capture, which no top shares with the block.
    set plain [open $out/arcs.sdc w]
    puts $plain [read_settings $out/signoff.sdc {^(?!set_input_delay|set_output_delay)\S}]
    close $plain
    set ::env(SDC) $out/arcs.sdc
    source flow/timing_model.tcl
    set_port_delays $out/signoff.tsv
    write_port_paths $out/arcs.tsv
  }
  model {
    # the view as a lone cell. The clocks, loads, drivers and derates of the block go on the wrapper, so
    # the top's cell derate reaches the delay arcs of the view as it will at integration.
    source flow/liberty.tcl
    set groups {*_AO_* *_INVBUF_* *_OA_* *_SIMPLE_*}
    foreach library [liberty_files $::env(CORNER) $groups] {
      read_liberty $library
    }
    check_liberty $::env(CORNER) "" $groups
    read_liberty $::env(LIBERTY)
    set cell [get_lib_cells */$::env(CELL)]
    if {[llength $cell] != 1} {
      error "$::env(LIBERTY) holds no single cell $::env(CELL)"
    }

    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        if {![dict exists $widths $bus] || $bit > [dict get $widths $bus]} {
          dict set widths $bus $bit
        }
      } else {
        dict set directions $name [get_property $pin direction]
      }
    }
    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
      set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
      puts $wrapper "  $direction $range$name;"
    }
    puts $wrapper "  $::env(CELL) block ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/wrapper.v
    link_design wrapper

    set settings [open $out/model.sdc w]
    puts $settings [read_settings $::env(SETTINGS) \
      {^(create_clock|set_clock_uncertainty|set_load|set_driving_cell|set_input_transition|set_timing_derate [^\[]*$)}]
    close $settings
    read_sdc $out/model.sdc
    set_propagated_clock [all_clocks]
    set_port_delays $::env(PORTS)
    write_port_paths $out/model.tsv
  }
}

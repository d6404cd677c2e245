package require json

proc read_text {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

proc refuse {message} {
  global out
  file delete -force $out/grade.sdc $out/clock_trunk.tcl $out/grade.txt
  puts stderr "grade set-up refused: $message"
  exit 1
}

proc picoseconds {value unit} {
  if {![regexp {^1(ps|ns)$} $unit -> scale]} {
    refuse "time unit $unit is not read"
  }
  expr {$scale eq "ns" ? $value * 1000.0 : $value}
}

lassign $argv platform out
if {$platform eq "" || $out eq ""} {
  puts stderr "usage: tclsh scripts/grade_setup.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
file mkdir $out
set report {}

# kit limits on transition, over the Liberty lists of all three corners
source flow/liberty.tcl
set listed {}
foreach corner {SS TT FF} {
  if {[catch {liberty_files $corner} files]} {
    refuse $files
  }
  lappend listed {*}$files
}
set listed [lsort -unique $listed]
if {[file normalize [file dirname [lindex $listed 0]]] ne [file normalize $platform/lib/NLDM]} {
  refuse "the Liberty lists take the kit from [file dirname [lindex $listed 0]], not from $platform"
}
set cell_libraries [lsearch -all -inline -glob $listed */asap7sc7p5t_*]
if {[llength $cell_libraries] < 45} {
  refuse "found [llength $cell_libraries] cell libraries in the Liberty lists, expected 45"
}
set design [json::json2dict [read_text design.json]]
set macros [dict get $design macros]
set time_unit ""
set kit_transition_ps 1e9
set kit_transition_where ""
foreach path $cell_libraries {
  set text [read_text $path]
  if {![regexp {time_unit\s*:\s*"([^"]+)"} $text -> unit]} {
    refuse "no time unit in $path"
  }
  if {$time_unit eq ""} {
    set time_unit $unit
  } elseif {$unit ne $time_unit} {
    refuse "$path has time unit $unit, the others $time_unit"
  }
  if {[regexp {ocv_|timing_derate} $text]} {
    refuse "$path carries derates of its own, which flat derates would replace"
  }
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
    set limit [picoseconds $value $unit]
    if {$limit < $kit_transition_ps} {
      set kit_transition_ps $limit
      set kit_transition_where [file tail $path]
    }
  }
}
lappend report "cell libraries read: [llength $cell_libraries], time unit $time_unit"
lappend report "tightest transition limit of the cells: $kit_transition_ps ps ($kit_transition_where)"

# macro views
set typical_only {}
foreach macro $macros {
  set views [lmap path $listed {
    expr {[string match $macro.lib* [file tail $path]] || [string match ${macro}_*.lib* [file tail $path]] ? $path : [continue]}
  }]
  if {![llength $views]} {
    refuse "no Liberty view of $macro in the kit"
  }
  set points {}
  foreach path $views {
    set text [read_text $path]
    regexp {time_unit\s*:\s*"([^"]+)"} $text -> unit
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> temperature
    lappend points "[format %g $voltage] V [format %g $temperature] C"
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
      set limit [picoseconds $value $unit]
      if {$limit < $kit_transition_ps} {
        set kit_transition_ps $limit
        set kit_transition_where [file tail $path]
      }
    }
  }
  set points [lsort -unique $points]
  if {[llength $points] == 1} {
    lappend typical_only $macro
    lappend report "$macro: one view only, at [lindex $points 0]"
  } else {
    lappend report "$macro: views at [join $points {, }]"
  }
}

# transition limits
set data_transition_ps 80
set clock_transition_ps 50
if {$data_transition_ps > $kit_transition_ps || $clock_transition_ps > $kit_transition_ps} {
  refuse "the kit limits transition to $kit_transition_ps ps ($kit_transition_where), looser grade limits would hide it"
}
set scale [expr {$time_unit eq "1ns" ? 0.001 : 1.0}]

# derates
set variation 0.05
set aging 0.04
set typical_view 0.10
set cell_early [expr {1.0 - $variation}]
set cell_late [expr {1.0 + $variation + $aging}]
set net_early [expr {1.0 - $variation}]
set net_late [expr {1.0 + $variation}]
set macro_early [expr {1.0 - $typical_view}]
set macro_late [expr {1.0 + $typical_view + $aging}]
foreach value [list $cell_early $net_early $macro_early] {
  if {$value > 1.0} {
    refuse "an early derate above 1 would loosen hold"
  }
}
foreach value [list $cell_late $net_late $macro_late] {
  if {$value < 1.0} {
    refuse "a late derate below 1 would loosen setup"
  }
}

# clock trunk layers
set technology [read_text $platform/lef/asap7_tech_1x_201209.lef]
set routing {}
set layer ""
set kind ""
foreach line [split $technology \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set kind ""
  }
  regexp {^\s*TYPE\s+(\S+)} $line -> kind
  if {$kind eq "ROUTING" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    dict set routing $layer $direction
  }
}
set names [dict keys $routing]
set platform_config [read_text $platform/config.mk]
if {![regexp -line {^export MIN_CLK_ROUTING_LAYER\s*\??=\s*(\S+)} $platform_config -> kit_clock_low]
    || ![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $platform_config -> kit_clock_high]} {
  refuse "no clock routing range in $platform/config.mk"
}
set trunk_low M6
set trunk_high M7
foreach layer [list $trunk_low $trunk_high $kit_clock_low $kit_clock_high] {
  if {$layer ni $names} {
    refuse "$layer is no routing layer of the technology LEF"
  }
}
if {[lsearch $names $trunk_low] < [lsearch $names $kit_clock_low] || [lsearch $names $trunk_high] > [lsearch $names $kit_clock_high]} {
  refuse "trunk layers $trunk_low-$trunk_high leave the kit's clock range $kit_clock_low-$kit_clock_high"
}
if {[dict get $routing $trunk_low] eq [dict get $routing $trunk_high]} {
  refuse "trunk layers $trunk_low and $trunk_high run the same way"
}

set sdc [open $out/grade.sdc w]
puts $sdc "# on-chip variation and aging"
puts $sdc [format "set_timing_derate -early -cell_delay %.3f" $cell_early]
puts $sdc [format "set_timing_derate -late -cell_delay %.3f" $cell_late]
puts $sdc [format "set_timing_derate -early -net_delay %.3f" $net_early]
puts $sdc [format "set_timing_derate -late -net_delay %.3f" $net_late]
if {[llength $typical_only]} {
  puts $sdc "\n# macros with a typical view alone"
  foreach macro $typical_only {
    puts $sdc [format "set_timing_derate -early -cell_delay %.3f \[get_lib_cells */%s\]" $macro_early $macro]
    puts $sdc [format "set_timing_derate -late -cell_delay %.3f \[get_lib_cells */%s\]" $macro_late $macro]
  }
}
puts $sdc "\n# transition limits"
puts $sdc [format "set_max_transition %g \[current_design\]" [expr {$data_transition_ps * $scale}]]
puts $sdc [format "set_max_transition -clock_path %g \[all_clocks\]" [expr {$clock_transition_ps * $scale}]]
close $sdc
lappend report [format "derates: cells %.3f/%.3f, nets %.3f/%.3f, typical-only macros %.3f/%.3f (early/late)" \
  $cell_early $cell_late $net_early $net_late $macro_early $macro_late]
lappend report "transition limits: data $data_transition_ps ps, clock paths $clock_transition_ps ps"

set trunk [open $out/clock_trunk.tcl w]
puts $trunk "# clock nets above the leaf buffers route on $trunk_low and $trunk_high, leaf nets on the signal layers"
puts $trunk "set clock_trunk_layers {$trunk_low $trunk_high}"
puts $trunk "set_routing_layers -clock $trunk_low-$trunk_high"
close $trunk
lappend report "clock trunks: $trunk_low ([dict get $routing $trunk_low]) and $trunk_high ([dict get $routing $trunk_high]), within the kit's $kit_clock_low-$kit_clock_high"

set summary [open $out/grade.txt w]
puts $summary [join $report \n]
close $summary
puts [join $report \n]

set_thread_count 4

# inputs
foreach name {DEF SPEF SIGNOFF_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set within [expr {[info exists ::env(WITHIN)] ? $::env(WITHIN) : 60}]
if {![string is double -strict $within] || $within < 0} {
  error "WITHIN must be a number of ps, not $within"
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SIGNOFF_TSV) $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Sign-off setup slack by endpoint, in ps from the table's ns. A line of an unknown kind, or a recorded worst
# slack that the endpoints do not give, stops the run, because either means a cut or altered table.
set known {call cell cell_arc clock end loaded macro_pin nearest port reference register sdc sink slack width worst}
set signoff {}
set cells {}
set recorded_worst ""
set channel [open $::env(SIGNOFF_TSV)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[lindex $fields 0] ni $known} {
    error "line $number of $::env(SIGNOFF_TSV) is not understood: [string range $line 0 80]"
  }
  if {[lindex $fields 0] eq "slack"} {
    lassign $fields -> side role port slack endpoint
    if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] || $endpoint eq ""} {
      error "slack line $number of $::env(SIGNOFF_TSV) is not understood: $line"
    }
    if {$side eq "max"} {
      if {[dict exists $signoff $endpoint]} {
        error "$endpoint has two setup slacks in $::env(SIGNOFF_TSV)"
      }
      dict set signoff $endpoint [expr {1000.0 * $slack}]
    }
  } elseif {[lindex $fields 0] eq "cell"} {
    dict set cells [lindex $fields 1] [lrange $fields 3 end]
  } elseif {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq "max"} {
    set recorded_worst [lindex $fields 2]
    if {[llength $fields] != 3 || ![string is double -strict $recorded_worst]} {
      error "worst line $number of $::env(SIGNOFF_TSV) is not understood: $line"
    }
    set recorded_worst [expr {1000.0 * $recorded_worst}]
  }
}
close $channel
if {![dict size $signoff] || ![dict size $cells] || $recorded_worst eq ""} {
  error "$::env(SIGNOFF_TSV) lacks its cells, its setup slacks or its worst setup slack"
}
set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff]]
if {abs($signoff_worst - $recorded_worst) > 0.001} {
  error [format "%s records a worst setup slack of %.3f ps, and its endpoints give %.3f ps" \
    $::env(SIGNOFF_TSV) $recorded_worst $signoff_worst]
}

# flow session: both corners, routed layout, the router's extraction
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach library [liberty_files $process] {
    read_liberty -corner $corner $library
  }
}
foreach {corner process} {ss SS ff FF} {
  check_liberty $process $corner
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Every cell of the table must be the layout's, with the same master and no more or fewer, because tables of
# other layouts of this netlist hold the same endpoints.
set layout {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $cells $master]} {
    dict set layout [string map {\\ {}} [$inst getName]] $master
  }
}
set listed 0
dict for {master instances} $cells {
  foreach name $instances {
    if {![dict exists $layout $name] || [dict get $layout $name] ne $master} {
      error "$::env(SIGNOFF_TSV) lists $name as $master, which $::env(DEF) does not hold"
    }
    incr listed
  }
}
if {$listed != [dict size $layout]} {
  error "$::env(DEF) holds [dict size $layout] cells of the masters that $::env(SIGNOFF_TSV) lists, and the table $listed"
}

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "constraint names nothing: $unmatched"
}
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}

# flow setup slack at ss, in ps
set worst 1e30
foreach end [find_timing_paths -path_delay max -corner ss] {
  set worst [expr {min($worst, 1e12 * [$end slack])}]
}
if {$worst == 1e30} {
  error "no constrained setup path at ss"
}
set limit [sta::time_sta_ui [expr {1e-12 * ($worst + $within)}]]
set flow {}
foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set endpoint [get_full_name [$end pin]]
  set slack [expr {1e12 * [$end slack]}]
  if {![dict exists $flow $endpoint] || $slack < [dict get $flow $endpoint]} {
    dict set flow $endpoint $slack
  }
}
if {![dict size $flow]} {
  error "no endpoint within $within ps of the worst setup slack"
}

# credit of each endpoint, sign-off minus flow
set rows {}
foreach {endpoint slack} $flow {
  if {![dict exists $signoff $endpoint]} {
    error "$endpoint is timed by the flow and missing from $::env(SIGNOFF_TSV)"
  }
  set signoff_slack [dict get $signoff $endpoint]
  lappend rows [list $endpoint $slack $signoff_slack [expr {$signoff_slack - $slack}]]
}
set rows [lsort -real -index 1 $rows]

set table [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]
puts $table "endpoint\tflow_ps\tsignoff_ps\tcredit_ps"
foreach row $rows {
  puts $table [format "%s\t%.3f\t%.3f\t%.3f" {*}$row]
}
if {$table ne "stdout"} {
  close $table
}

# summary
set credits [lsort -real -index 3 $rows]
set count [llength $credits]
set middle [expr {$count / 2}]
if {$count % 2} {
  set median [lindex $credits $middle 3]
} else {
  set median [expr {([lindex $credits $middle-1 3] + [lindex $credits $middle 3]) / 2.0}]
}
puts [format "worst setup slack at ss: flow %.3f ps, sign-off %.3f ps" $worst $signoff_worst]
puts [format "credit over %d endpoints within %s ps of the flow's worst: smallest %.3f ps at %s, median %.3f ps, largest %.3f ps" \
  $count $within [lindex $credits 0 3] [lindex $credits 0 0] $median [lindex $credits end 3]]

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set corners {ss tt ff}
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.5}]
foreach name {DEF SPEF SDC BASE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL reference_arrival: $name is not set or cannot be read"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
source flow/liberty.tcl
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach library [liberty_files $process] {
    read_liberty -corner $corner $library
  }
  check_liberty $process $corner
}
read_def $::env(DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the reference register of each clock in the other layout's constraints
set references {}
set channel [open $::env(BASE_SDC)]
while {[gets $channel line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict lappend references $clock $pin
  }
}
close $channel
if {![dict size $references]} {
  puts "FAIL reference_arrival: $::env(BASE_SDC) names no reference pin"
  exit 1
}

# Each register is measured on this layout as the constraints measure the mean, midway between its early and
# late arrival of the rising edge, at every corner. The constraints' own choice on this layout is the register
# nearest the mean at its worst corner, so another layout's choice serves where it stands within the margin
# of that distance.
proc offsets {clock pin means} {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    error "$pin of $clock is no pin of $::env(DEF)"
  }
  set rising [::clock_arrival::at_vertex [lindex [[lindex $found 0] vertices] 0] rise 1]
  if {![dict exists $rising $clock]} {
    error "$clock does not reach $pin"
  }
  set text {}
  set worst 0.0
  dict for {corner mean} $means {
    set offset [sta::time_sta_ui [expr {[dict get $rising $clock $corner] - $mean}]]
    lappend text [format "%s %+.2f" [string toupper $corner] $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  list $worst [join $text {, }]
}

set faults 0
dict for {clock pins} $references {
  lassign [::clock_arrival::measure $clock] name registers means
  set own [sta::get_full_name [lindex [at_mean_arrival $clock] 3]]
  lassign [offsets $name $own $means] own_worst own_text
  foreach pin [lsort -unique $pins] {
    if {[catch {offsets $name $pin $means} result]} {
      puts "FAIL reference_arrival: $result"
      incr faults
      continue
    }
    lassign $result worst text
    set verdict [expr {$worst <= $own_worst + $margin ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr faults
    }
    puts [format "%s reference_arrival: %s at %s stands %s ps from this layout's mean, its own choice %s at %s ps, margin %.2f ps" \
      $verdict $clock $pin $text $own $own_text $margin]
  }
}
exit [expr {$faults ? 1 : 0}]

set_thread_count 8

# slow and fast corners, with the one typical view of each macro read into both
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

read_db $start_db

# constraints and grade
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
    error "constraint names nothing: $unmatched"
  }
}
read_constraints

# wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Worst transition at the pins of both clock trees, at the slow corner, and every pin within 5 ps of the
# grade's 50 ps, so that a tree that the routed layout would take over the limit is seen at this stage.
proc report_clock_slew {} {
  set pending [lmap port {clk s_axil_aclk} { [$::block findBTerm $port] getNet }]
  set seen {}
  set worst 0.0
  set worst_pin ""
  set count 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      incr count
      if {$slew > 45.0} {
        puts [format "clock pin %s (%s): %.1f ps" $name $master $slew]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "$name ($master)"
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} $master]} {
        lappend pending [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  puts [format "worst clock pin transition at ss: %.1f ps at %s, of %d pins" $worst $worst_pin $count]
}

# the block's own settings
source $block_dir/setup.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set corners {ss ff tt}
set limit_ps 50.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# libraries of each corner; the macros have one view only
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
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# parasitics of the route, else extracted, else estimated from placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {

  # a stage writes its SPEF and DEF in one run, so a SPEF far older than the DEF is left from an earlier layout
  if {![file exists $::env(SPEF)] || [file mtime $::env(SPEF)] < [file mtime $::env(DEF)] - 300} {
    puts "FAIL clock_slew: $::env(SPEF) is missing or older than $::env(DEF)"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set source "SPEF $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set source "extraction from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate, no routed wires"
}
puts "check_clock_slew: $::env(MODE), parasitics from $source"

# the clock tree from each clock source: nets through buffers, inverters, muxes and clock gates
set tree {}
set seen {}
proc walk {net} {
  if {[dict exists $::seen [$net getName]]} {
    return
  }
  dict set ::seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    dict set ::tree [$bterm getName] port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    dict set ::tree [$inst getName]/[[$iterm getMTerm] getName] [$master getName]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
    if {$sequential && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {!$sequential || [regexp {^ICG} [$master getName]]} {
          walk [$output getNet]
        }
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      walk [$bterm getNet]
    }
  }
}

# worst slew at every pin of the tree, at each corner
set faults 0
set report [open $::env(OUT)/clock_slew_$::env(MODE).txt w]
foreach corner $corners {
  set worst 0.0
  set worst_pin ""
  set over 0
  dict for {name master} $tree {
    set pin [expr {$master eq "port" ? [get_ports $name] : [get_pins $name]}]
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 2 $pin
    set slews [sta::redirect_string_end]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [string range $slews [string first " " $slews] end]]
    set slew [tcl::mathfunc::max 0.0 {*}$values]
    if {$slew > $limit_ps} {
      incr over
      puts $report [format "%s %s %s %.1f ps" $::env(MODE) $corner $name $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "$name ($master)"
    }
  }
  if {$over} {
    incr faults
    puts [format "FAIL clock_slew: %s %s, %d of %d clock-tree pins over %.0f ps, worst %.1f ps at %s" \
      $::env(MODE) $corner $over [dict size $tree] $limit_ps $worst $worst_pin]
  } else {
    puts [format "PASS clock_slew: %s %s, %d clock-tree pins, worst %.1f ps at %s" \
      $::env(MODE) $corner [dict size $tree] $worst $worst_pin]
  }
}
close $report
if {![dict size $tree]} {
  puts "FAIL clock_slew: no clock tree found from the clock ports"
  exit 1
}
if {$faults} {
  exit 1
}

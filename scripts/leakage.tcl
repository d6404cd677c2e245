set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
set corner $::env(CORNER)
set layout $::env(DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
  read_lef $lef
}

# the corner's list
source flow/liberty.tcl
if {[catch {liberty_files $corner} libraries]} {
  puts "FAIL leakage: no Liberty files for corner $corner ($libraries)"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
check_liberty $corner

# OpenSTA keeps no leakage of a Liberty cell that Tcl can reach, and its report_power weighs the kit's states
# as if the output were independent of the inputs, which gives about 0.6 of the cell's own figure. So each
# cell's cell_leakage_power, or else its leakage_power without a when condition (the average over its
# states), is read from the same files.
set figures {}
foreach library $libraries {
  set channel [open $library rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  if {![regexp {leakage_power_unit\s*:\s*"?1([pnum])W"?\s*;} $text -> prefix]} {
    puts "FAIL leakage: no leakage_power_unit understood in $library"
    exit 1
  }
  set scale [dict get {p 1e-6 n 1e-3 u 1.0 m 1e3} $prefix]
  set starts [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text]
  lappend starts [list [string length $text] 0] {}
  foreach {start name} [lrange $starts 0 end-2] {next unused} [lrange $starts 2 end] {
    set cell [string range $text {*}$name]
    set body [string range $text [lindex $start 1] [lindex $next 0]]
    if {[regexp {cell_leakage_power\s*:\s*([^;]+);} $body -> value]} {
      set values [list $value]
    } else {
      set values {}
      foreach {group content} [regexp -all -inline {(?:^|\s)leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
        if {![regexp {\mwhen\s*:} $content] && [regexp {\mvalue\s*:\s*([^;]+);} $content -> value]} {
          lappend values $value
        }
      }
    }
    foreach value $values {
      if {![string is double -strict [string trim $value]]} {
        puts "FAIL leakage: leakage '$value' of $cell in $library is not understood"
        exit 1
      }
    }
    if {[llength $values]} {
      dict set figures $cell [expr {[tcl::mathop::+ {*}[lmap value $values { string trim $value }]] * $scale}]
    }
  }
}
if {![file exists $layout]} {
  puts "FAIL leakage: $layout is missing"
  exit 1
}
read_def $layout

# masters without a Liberty cell must be physical only
set db [ord::get_db]
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set kinds {}
set missing {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $kinds $cell]} {
    continue
  }
  set master [$db findMaster $cell]
  if {[$master getType] in $physical_types} {
    dict set kinds $cell physical
  } elseif {![llength [get_lib_cells -quiet */$cell]]} {
    lappend missing $cell
    dict set kinds $cell missing
  } elseif {[$master isBlock]} {
    dict set kinds $cell macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict set kinds $cell $flavour
  } else {
    puts "FAIL leakage: $cell is neither a macro nor of the R, L or SL flavour"
    exit 1
  }
}
if {[llength $missing]} {
  foreach cell $missing {
    set names [lmap inst [get_cells *] { expr {[get_property $inst ref_name] eq $cell ? [get_full_name $inst] : [continue]} }]
    puts "FAIL leakage: $cell has no Liberty cell at $corner, used by [llength $names] instances such as [lindex $names 0]"
  }
  exit 1
}

# leakage of every instance by flavour, the macros and the physical cells apart
set groups {R L SL macro physical}
foreach group $groups {
  dict set count $group 0
  dict set power $group 0.0
}
set macro_values {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set group [dict get $kinds $cell]
  dict incr count $group
  if {$group eq "physical"} {
    continue
  }
  if {![dict exists $figures $cell]} {
    puts "FAIL leakage: no leakage figure for $cell ([get_full_name $inst]) in the libraries of $corner"
    exit 1
  }
  set microwatts [dict get $figures $cell]
  dict set power $group [expr {[dict get $power $group] + $microwatts}]
  if {$group eq "macro"} {
    lappend macro_values [format %.1f $microwatts]
  }
}
set logic_count [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set logic_power [expr {[dict get $power R] + [dict get $power L] + [dict get $power SL]}]
if {!$logic_count} {
  puts "FAIL leakage: no standard cells in $layout"
  exit 1
}

set report {}
lappend report "leakage at $corner of $layout"
lappend report [format "%-10s %8s %12s %8s" flavour cells leakage_uW share_%]
foreach flavour {R L SL} {
  lappend report [format "%-10s %8d %12.3f %8.1f" $flavour [dict get $count $flavour] [dict get $power $flavour] \
    [expr {100.0 * [dict get $power $flavour] / $logic_power}]]
}
lappend report [format "%-10s %8d %12.3f %8.1f" logic $logic_count $logic_power 100.0]
lappend report [format "%-10s %8d %12s %8s  taps, end caps, decaps and fill, with no Liberty cell" physical \
  [dict get $count physical] - -]
set values [lsort -unique -real $macro_values]
lappend report [format "%-10s %8d %12.3f %8s  typical-only view, the same at every corner (%s uW each)" macros \
  [dict get $count macro] [dict get $power macro] - [join $values " to "]]

set channel [open $::env(OUT) w]
foreach line $report {
  puts $line
  puts $channel $line
}
close $channel

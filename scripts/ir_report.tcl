package require json

lassign $argv run limits layout out
if {$out eq ""} {
  puts stderr "usage: tclsh scripts/ir_report.tcl SIGNOFF_RUN_DIR LIMITS_TOML DEF OUT"
  exit 2
}

proc read_file {path} {
  if {![file exists $path]} {
    puts "FAIL ir_report: $path is missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the run, which must have judged this very layout, and its verdict on IR drop
set result [json::json2dict [read_file $run/report.json]]
set ir_check [dict get $result checks ir]
set judged [expr {[dict exists $result inputs $layout] ? [dict get $result inputs $layout] : "none"}]
set digest [lindex [exec sha256sum $layout] 0]
if {$judged ne $digest} {
  puts "FAIL ir_report: the sign-off run in $run judged $layout with sha256 $judged, and the file now has $digest"
  exit 1
}
set limit ""
regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_file $limits] -> limit
set assumed {}
foreach {- master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read_file $limits]] {
  dict set assumed $master $milliwatts
}
if {$limit eq "" || ![dict size $assumed]} {
  puts "FAIL ir_report: no ir_drop_pct or macro_mw in $limits"
  exit 1
}

# instances and their cells, from the power run that fed the IR run
set cells {}
set liberty_power {}
foreach line [lrange [split [read_file $run/power/instances.tsv] \n] 1 end] {
  lassign [split $line \t] instance cell - - - total
  if {$instance ne ""} {
    dict set cells $instance $cell
    if {[dict exists $assumed $cell]} {
      dict set liberty_power $instance $total
    }
  }
}

# drop of each rail, from the solver's summary
set rails {}
foreach net {VDD VSS} {
  set log [read_file $run/ir/$net.log]
  set figures {}
  foreach {key label} {supply "Supply voltage" worst "Worstcase IR drop" average "Average IR drop" share "Percentage drop" \
      power "Total power"} {
    if {![regexp -line "^$label\\s*:\\s*(\[0-9.eE+-\]+)" $log -> value]} {
      puts "FAIL ir_report: no '$label' in $run/ir/$net.log"
      exit 1
    }
    dict set figures $key $value
  }
  dict set rails $net $figures
}

# the worst supply pin of each instance: lowest on VDD, highest on VSS
set worst_count 10
set worst {}
foreach net {VDD VSS} {
  set extreme {}
  foreach line [lrange [split [read_file $run/ir/$net.voltage.csv] \n] 1 end] {
    lassign [split $line ,] instance - layer x y voltage
    if {$instance eq ""} {
      continue
    }
    set instance [string map {\\ {}} $instance]
    set drop [expr {$net eq "VDD" ? [dict get $rails VDD supply] - $voltage : $voltage}]
    if {![dict exists $extreme $instance] || $drop > [lindex [dict get $extreme $instance] 0]} {
      dict set extreme $instance [list $drop $x $y]
    }
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {instance entry} $extreme { list $instance {*}$entry }]]
  dict set worst $net [lrange $ranked 0 [expr {$worst_count - 1}]]
}

# macro power as the IR run took it: the Liberty figure and the specification's assumption on top
set ir_power {}
set watts [read_file $run/ir/VDD.tcl]
foreach {- name value} [regexp -all -inline {"((?:[^"\\]|\\.)*)" "([0-9.eE+-]+)"} $watts] {
  set name [string map {\\ {}} $name]
  if {[dict exists $liberty_power $name]} {
    dict set ir_power $name $value
  }
}

set report [open $out w]
puts $report "static IR drop of [dict get $result name] from the sign-off run in $run"
puts $report "layout $layout (sha256 $digest), verdict [dict get $result verdict], ir check [dict get $ir_check status]"
foreach note [dict get $ir_check notes] {
  puts $report "note: $note"
}
puts $report [format "\nlimit: %s %% of the %.3f V supply per rail" $limit [dict get $rails VDD supply]]
puts $report [format "%-5s %15s %8s %17s %10s" rail worst_drop_mV drop_pct average_drop_mV power_mW]
dict for {net figures} $rails {
  puts $report [format "%-5s %15.2f %8.2f %17.2f %10.1f" $net [expr {1000 * [dict get $figures worst]}] [dict get $figures share] [expr {1000 * [dict get $figures average]}] \
    [expr {1000 * [dict get $figures power]}]]
}
foreach item [dict get $ir_check items] {
  puts $report "[dict get $item name]: [dict get $item text]"
}

dict for {net ranked} $worst {
  puts $report "\nworst instances on $net, by the drop at their worst supply pin"
  puts $report [format "%-48s %-20s %8s %9s %9s" instance cell drop_mV x_um y_um]
  foreach entry $ranked {
    lassign $entry instance drop x y
    set cell [expr {[dict exists $cells $instance] ? [dict get $cells $instance] : "?"}]
    puts $report [format "%-48s %-20s %8.2f %9.3f %9.3f" $instance $cell [expr {1000 * $drop}] $x $y]
  }
}

puts $report "\nmacro power in the IR run, in mW: the Liberty figure of the workload plus the specification's assumption"
puts $report [format "%-20s %9s %9s %13s %13s" macro instances assumed liberty_mean ir_run_mean]
dict for {master milliwatts} $assumed {
  set names [lmap {instance cell} $cells { expr {$cell eq $master ? $instance : [continue]} }]
  set missing [lmap name $names { expr {[dict exists $ir_power $name] ? [continue] : $name} }]
  if {[llength $missing]} {
    puts "FAIL ir_report: [llength $missing] instances of $master have no power in $run/ir/VDD.tcl, such as [lindex $missing 0]"
    exit 1
  }
  set liberty [expr {[tcl::mathop::+ 0 {*}[lmap name $names { dict get $liberty_power $name }]] * 1000 / max(1, [llength $names])}]
  set in_run [expr {[tcl::mathop::+ 0 {*}[lmap name $names { dict get $ir_power $name }]] * 1000 / max(1, [llength $names])}]
  puts $report [format "%-20s %9d %9.2f %13.3f %13.3f" $master [llength $names] $milliwatts $liberty $in_run]
}
close $report
puts [format "ir_report: VDD %.2f %%, VSS %.2f %% against %s %%" [dict get $rails VDD share] [dict get $rails VSS share] $limit]

lassign $argv layout run reports out
if {$out eq ""} {
  puts stderr "usage: tclsh scripts/report_excerpts.tcl DEF SIGNOFF_RUN_DIR REPORTS_DIR OUT"
  exit 2
}

proc report_lines {name} {
  set path $::reports/$name
  if {![file exists $path]} {
    puts "FAIL report_excerpts: $path is missing"
    exit 1
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return $lines
}

# the lines from the first that matches a pattern up to the next blank line
proc block {lines pattern} {
  set start [lsearch -regexp $lines $pattern]
  if {$start < 0} {
    puts "FAIL report_excerpts: no line matches '$pattern'"
    exit 1
  }
  set end [lsearch -start $start -exact $lines ""]
  return [lrange $lines $start [expr {$end < 0 ? "end" : $end - 1}]]
}

proc excerpt {channel title source lines} {
  puts $channel "$title\n[string repeat - [string length $title]]\n"
  puts $channel "From ``$source``.\n"
  puts $channel ".. code-block:: text\n"
  foreach line $lines {
    puts $channel [string trimright "   $line"]
  }
  puts $channel ""
}

# the database and the run
set digest [lindex [exec sha256sum $layout] 0]
if {[catch {exec git rev-parse --short HEAD} commit]} {
  set commit "unknown"
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  append commit " with uncommitted changes"
}

set rst [open $out w]
puts $rst "Hand-off reports\n================\n"
puts $rst "These excerpts come from ``make reports`` on the routed database ``$layout`` (sha256 ``$digest``),"
puts $rst "with the repository at commit $commit, on [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]."
puts $rst "Timing and parasitics were extracted afresh from that layout, and the static IR drop is that of the"
puts $rst "sign-off run in ``$run``, which judged the same file. The full reports stand beside this file.\n"

foreach mode {func shift} {
  set lines [report_lines timing_$mode.rpt]
  set selected [concat [block $lines {^== summary}] {""} [block $lines {^== port paths by interface}] {""} \
    [lsearch -all -inline -regexp $lines {^== [A-Z]+: tree of}]]
  excerpt $rst "Timing, mode $mode" timing_$mode.rpt $selected
}

set lines [report_lines clock_slew.rpt]
excerpt $rst "Clock-pin transition" clock_slew.rpt [lsearch -all -inline -regexp $lines {^(PASS|FAIL|  )}]

set lines [report_lines clock_trunks.rpt]
set header [lsearch -regexp $lines {^net }]
set nets [lrange $lines [expr {$header + 1}] [expr {[lsearch -regexp $lines {^all trunk nets}] - 1}]]
set ranked [lsort -real -index 0 [lmap line $nets { list [string trimright [lindex $line end] %] $line }]]
set lowest [lmap pair [lrange $ranked 0 4] { lindex $pair 1 }]
excerpt $rst "Clock trunk layers" clock_trunks.rpt [concat [lrange $lines 0 2] {""} \
  [list "the five trunk nets with the lowest share on the trunk layers" [lindex $lines $header]] $lowest \
  [lsearch -all -inline -regexp $lines {^(all trunk nets|share on)}]]

set lines [report_lines ir.rpt]
set selected [concat [lrange $lines 0 2] {""} [block $lines {^limit:}] {""}]
foreach net {VDD VSS} {
  lappend selected {*}[lrange [block $lines "^worst instances on $net"] 0 6] ""
}
lappend selected {*}[block $lines {^macro power}]
excerpt $rst "Static IR drop" ir.rpt $selected
close $rst
puts "report_excerpts: [file tail $out] from the reports of $layout"

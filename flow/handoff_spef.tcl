set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules
if {[info exists ::env(RC_RULES)]} {
  set rules $::env(RC_RULES)
}

# one density model per RC corner in the extraction rules
set channel [open $rules]
set header [read $channel 4096]
close $channel
if {![regexp {DensityRate\s+([0-9]+)} $header -> models]} {
  puts "FAIL spef: no DensityRate line in $rules"
  exit 1
}
if {$models != 1} {
  puts "FAIL spef: $rules holds $models RC corners, and this script extracts one"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The via resistances of the kit's RC script go into the technology, where extraction reads them. The
# script needs the units of a Liberty file.
source flow/liberty.tcl
read_liberty [liberty_files TT *_INVBUF_RVT_*]
check_liberty TT "" *_INVBUF_RVT_*
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file delete -force $::env(OUT)
write_spef $::env(OUT)

# the writer only warns when there is nothing extracted, so a missing or empty net section stops here
if {![file exists $::env(OUT)] || ![regexp -line {^\*D_NET } [read [set spef [open $::env(OUT)]]]]} {
  puts "FAIL spef: no parasitics written to $::env(OUT), since $::env(DEF) holds no routed net"
  exit 1
}
close $spef

set note [open [file rootname $::env(OUT)].corners.txt w]
puts $note "[file tail $::env(OUT)] was extracted from $::env(DEF) with [file tail $rules] of the kit."
puts $note "The kit has one extraction rule set (one density model), so this one file is the parasitics of the"
puts $note "SS, TT and FF corners alike. The via resistances are those of the kit's setRC.tcl."
close $note
puts "PASS spef: [file tail $::env(OUT)] from the one RC corner of [file tail $rules]"

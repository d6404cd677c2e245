# the first inferred clock gate with its enable tied high; the RTL's own gates are named u_icg
!done && !gate && $1 ~ /^ICGx[0-9]+_ASAP7_75t_/ && $2 !~ /u_icg$/ {
  gate = $2
}
gate && !done && /\.ENA\(/ {
  sub(/\.ENA\([^)]*\)/, ".ENA(1'b1)")
  done = 1
}
{ print }
END {
  if (!done) {
    print "no inferred clock gate in " FILENAME > "/dev/stderr"
    exit 1
  }
  print "// held open: " gate
}

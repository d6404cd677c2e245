namespace eval liberty {
  variable lists [file join [file dirname [file normalize [info script]]] liberty]
  if {![info exists reads]} {
    variable reads {}
  }
}

# A corner is SS, FF or TT, or the path of a list file. Patterns keep the entries whose file names match.
proc liberty_files {corner {patterns *}} {
  if {[string match */* $corner] || [string match *.txt $corner]} {
    set list $corner
  } else {
    set list [file join $::liberty::lists $corner.txt]
  }
  if {![file isfile $list]} {
    error "liberty: no list for corner $corner ($list)"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    error "liberty: FLOW_HOME is not set, so the kit's folder is unknown"
  }
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  set channel [open $list]
  set lines [split [read $channel] \n]
  close $channel
  set names {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^[A-Za-z0-9_.-]+\.lib(\.gz)?$} $line]} {
      error "liberty: line $number of $list is not understood: $line"
    }
    if {$line in $names} {
      error "liberty: $line is named twice in $list"
    }
    if {![file isfile $folder/$line]} {
      error "liberty: $line of $list is missing from $folder"
    }
    lappend names $line
  }
  if {![llength $names]} {
    error "liberty: $list names no file"
  }

  set files {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      error "liberty: no file of $list matches $pattern"
    }
  }
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend files $folder/$name
        break
      }
    }
  }
  return $files
}

# get_libs does not tell which STA corner a library serves, so every read_liberty after this file is
# sourced is noted with its -corner. A read without -corner serves every corner.
proc liberty::note_read {command code result operation} {
  variable reads
  if {$code != 0} {
    return
  }
  set scene ""
  set index [lsearch -exact $command -corner]
  if {$index >= 0} {
    set scene [lindex $command $index+1]
  }
  set noted [dict keys $reads]
  foreach library [get_libs -quiet *] {
    if {$library ni $noted} {
      dict set reads $library $scene
    }
  }
}
if {[info commands read_liberty] ne "" && [lsearch -exact -index 1 [trace info execution read_liberty] liberty::note_read] < 0} {
  foreach library [get_libs -quiet *] {
    dict set liberty::reads $library ?
  }
  trace add execution read_liberty leave liberty::note_read
}

# Call after the reads. Files are matched by name, so that a run-time copy of a listed file passes.
proc check_liberty {corner {sta_corner ""} {patterns *}} {
  set expected [lmap path [liberty_files $corner $patterns] { file tail $path }]
  set where [expr {$sta_corner eq "" ? "" : " for STA corner $sta_corner"}]

  # libraries of the corner
  if {$sta_corner eq ""} {
    set libraries [get_libs -quiet *]
  } else {
    set libraries {}
    foreach library [get_libs -quiet *] {
      if {![dict exists $liberty::reads $library] || [dict get $liberty::reads $library] eq "?"} {
        error "liberty: [get_property $library filename] was read before flow/liberty.tcl was sourced, so its corner is unknown"
      }
      if {[dict get $liberty::reads $library] in [list "" $sta_corner]} {
        lappend libraries $library
      }
    }
  }

  # files against the list
  set loaded {}
  foreach library $libraries {
    set path [get_property $library filename]
    set name [file tail $path]
    if {$name ni $expected} {
      error "liberty: $path is loaded$where, and the list of $corner does not name it"
    }
    lappend loaded $name
  }
  foreach name $expected {
    if {$name ni $loaded} {
      error "liberty: $name of the list of $corner is not loaded$where"
    }
  }

  # each cell in one library
  set owners {}
  foreach library $libraries {
    set name [file tail [get_property $library filename]]
    foreach cell [$library find_liberty_cells_matching * 0 0] {
      set cell_name [get_name $cell]
      if {[dict exists $owners $cell_name]} {
        error "liberty: $cell_name is defined in [dict get $owners $cell_name] and in $name$where"
      }
      dict set owners $cell_name $name
    }
  }
  puts "liberty: $corner$where, [llength $libraries] files as listed, [dict size $owners] cells"
}

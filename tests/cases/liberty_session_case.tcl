source flow/liberty.tcl
set corner $::env(CORNER)
set sta_corner [string tolower $corner]

switch $::env(CASE) {
  listed {
    define_corners $sta_corner
    foreach library [liberty_files $corner] {
      read_liberty -corner $sta_corner $library
    }
    check_liberty $corner $sta_corner
    check_liberty $corner
  }
  missing {
    liberty_files tests/cases/liberty_missing_file.txt
  }
  extra {
    # the fake flop library that a wildcard on flavour and corner also finds
    foreach library [liberty_files $corner] {
      read_liberty $library
    }
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_DFFHQNV2X_RVT_${corner}_nldm_FAKE.lib
    check_liberty $corner
  }
  lacking {
    foreach library [lsearch -all -inline -not [liberty_files $corner] *_SIMPLE_RVT_*] {
      read_liberty $library
    }
    check_liberty $corner
  }
  twice {
    # the slow corner is clean, and the fast one reads the list with both SIMPLE RVT versions
    define_corners ss ff
    foreach library [liberty_files SS] {
      read_liberty -corner ss $library
    }
    foreach library [liberty_files tests/cases/liberty_two_versions.txt] {
      read_liberty -corner ff $library
    }
    check_liberty SS ss
    check_liberty tests/cases/liberty_two_versions.txt ff
  }
}

# ASAP7 session setup

# List the kit's cell Liberty files at one corner (SS, TT or FF)
proc kit_liberty_files {corner vt_list} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    }
  }
  return $files
}

# Open a saved stage at the slow corner with its constraints
proc open_stage {odb sdc vt_list} {
  puts "Reading slow-corner Liberty for $vt_list"
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach file [kit_liberty_files SS $vt_list] {
    read_liberty $file
  }
  puts "Reading $odb"
  read_db $odb
  puts "Reading $sdc"
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages line]} {
    error "the constraints do not read cleanly: $line"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Save a stage and say so
# New cells join the supplies first, by the rules stored with the grid.
proc save_stage {odb} {
  global_connect
  write_db $odb
  puts "Wrote $odb"
}

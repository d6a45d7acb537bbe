# ASAP7 session setup

# List the kit's cell Liberty files at one corner (SS, TT or FF)
# Each group is named with its release, as the platform lists it. The FF
# corner also holds a later SIMPLE release for RVT only, whose arcs differ
# from the other corners'.
proc kit_liberty_files {corner vt_list} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $vt_list {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

# Open a saved stage with its constraints, at the slow corner unless told
# Corners are named as the kit's files end (SS, TT, FF). With several, each
# gets its own Liberty, and the first is the one for setup.
proc open_stage {odb sdc vt_list {corners SS} {spef ""}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    puts "Reading $corner Liberty for $vt_list"
    foreach file [kit_liberty_files $corner $vt_list] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  puts "Reading $odb"
  read_db $odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Estimate clock wires on M5
  # The platform takes 51 ohm/um for them, while the tree is routed on M4
  # and M5 at about 19 ohm/um.
  set_wire_rc -clock -layer M5

  # Once the tree is built, the port budgets count from the registers' mean
  # clock arrival, which needs the wires first.
  # A routed stage reads its extraction instead of the estimate. The
  # resizer then keeps the extracted wires of the nets that it does not
  # change.
  if {$spef ne ""} {
    foreach corner $corners {
      if {[llength $corners] > 1} {
        read_spef -corner $corner $spef
      } else {
        read_spef $spef
      }
    }
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $sdc
}

# Read an SDC and stop on any warning
proc read_constraints {sdc} {
  puts "Reading $sdc"
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages line]} {
    error "the constraints do not read cleanly: $line"
  }
}

# Save a stage and say so
# New cells join the supplies first, by the rules stored with the grid.
proc save_stage {odb} {
  global_connect
  write_db $odb
  puts "Wrote $odb"
}

# Extract the routed block's parasitics into a SPEF file
# Extraction drops the router's patches from the database in memory, so
# a stage saves its database before this.
proc extract_routed {rules cut_resistance spef} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  puts "Wrote $spef"
}

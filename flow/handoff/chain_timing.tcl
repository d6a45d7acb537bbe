# rcal_chain timing view at one corner and mode

source flow/rcal_chain/settings.tcl

# Read the corner's cells and the final block
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file [kit_liberty_files $::env(VIEW_CORNER) $vt_list] {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without port drivers
# Once the tree is marked as built, the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
report_clock_latency

# Write the view
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name rcal_chain $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LIB)"

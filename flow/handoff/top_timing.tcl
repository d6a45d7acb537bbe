# rcal_top timing view at one corner and mode

# Read the corner's cells, register file and chain views
set view_corners [dict get {SS slow TT typical FF fast} $::env(VIEW_CORNER)]
source flow/rcal_top/views.tcl

# Read the final layout, its parasitics and the mode's constraints
open_clocked_stage $::env(VIEW_ODB) $::env(VIEW_SPEF)
report_clock_latency

# Derate the register files' checks, as every session of the top's flow does
derate_register_file_checks

# Write the view
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name rcal_top $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LIB)"

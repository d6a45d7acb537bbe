# Routed parasitics for the ECO

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, and
# the ECO's router then found broken wires on nets that it never touched.
set stage [expr { [info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "routed" }]
read_db $::env(TOP_BUILD)/$stage.odb
source [file dirname [info script]]/cut_resistance.tcl
top_set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/$stage.spef
puts "Wrote $::env(TOP_BUILD)/$stage.spef"

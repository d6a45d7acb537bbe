# rcal_top parasitics

# Read the final layout
read_db $::env(VIEW_ODB)
source flow/rcal_top/cut_resistance.tcl
top_set_cut_resistance

# Extract the routed wires
# The cuts take the platform's resistance (flow/rcal_top/cut_resistance.tcl),
# as in the top's own extractions and the sign-off extraction, so that the
# views match the top's reports and the flat tables. The kit has one set of
# extraction rules, so this SPEF stands for all three
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "Wrote $::env(VIEW_SPEF)"

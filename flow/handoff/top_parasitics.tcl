# rcal_top parasitics

# Read the final layout
read_db $::env(VIEW_ODB)

# Extract the routed wires
# The vias keep the technology LEF's zero resistance, as in the top's own
# extraction, so that the views match the top's reports and the flat tables.
# The kit has one set of extraction rules, so this SPEF stands for all three
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "Wrote $::env(VIEW_SPEF)"

# rcal_chain parasitics

source flow/rcal_chain/settings.tcl

# Read the final block
read_db $::env(VIEW_ODB)

# Extract the routed wires
# The kit has one set of extraction rules, so this SPEF stands for all three
# corners.
extract_routed $rcx_rules $cut_resistance $::env(VIEW_SPEF)

# Top setup repair after the clock tree

source [file dirname [info script]]/views.tcl
open_clocked_stage $::env(TOP_BUILD)/clock_tree.odb -placement
derate_register_file_checks

# Repair slew and load on the new wires
repair_design

# Repair setup at the slow corner
# The margin is held for the routed wires.
repair_timing -setup -setup_margin 10 -repair_tns 100
report_design_area

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_summary 4_2_setup
save_stage $::env(TOP_BUILD)/cts_setup.odb

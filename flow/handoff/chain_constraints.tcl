# rcal_chain constraints at one corner and mode, with resolved budgets

source flow/rcal_chain/settings.tcl
source flow/handoff/resolve_sdc.tcl

# Read the corner's cells and the final block
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file [kit_liberty_files $::env(VIEW_CORNER) $vt_list] {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
report_clock_latency

# Write the constraints with every budget a number
write_resolved_sdc $::env(VIEW_SDC) $::env(VIEW_RESOLVED_SDC) [list \
  "[file rootname [file tail $::env(VIEW_RESOLVED_SDC)]], $::env(VIEW_SDC) at the $::env(VIEW_CORNER) corner" \
  "Written by flow/handoff/chain_constraints.tcl from the final block and its SPEF." \
  "Each port delay counts from its clock's edge at the pin. It is the budget plus the clock's" \
  "mean arrival at the registers for an input, and the budget less that mean for an output."]

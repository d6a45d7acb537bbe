# rcal_top constraints at one corner and mode, with resolved budgets

# Read the corner's cells, register file and chain views
set view_corners [dict get {SS slow TT typical FF fast} $::env(VIEW_CORNER)]
source flow/rcal_top/views.tcl
source flow/handoff/resolve_sdc.tcl

# Read the final layout, its parasitics and the mode's constraints
open_clocked_stage $::env(VIEW_ODB) $::env(VIEW_SPEF)
report_clock_latency

# Write the constraints with every budget a number
write_resolved_sdc $::env(TOP_SDC) $::env(VIEW_RESOLVED_SDC) [list \
  "[file rootname [file tail $::env(VIEW_RESOLVED_SDC)]], $::env(TOP_SDC) at the $::env(VIEW_CORNER) corner" \
  "Written by flow/handoff/top_constraints.tcl from the final layout and its SPEF." \
  "Each port delay counts from its clock's edge at the pin. It is the budget plus the clock's" \
  "mean arrival at the registers for an input, and the budget less that mean for an output."]

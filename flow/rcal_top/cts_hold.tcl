# Top hold repair after the clock tree

# Judge hold at the fast corner alone
# With both corners in one session, the port budgets' reference registers
# and the divided clocks' latencies mix the corners, and the repair then
# missed the TX inputs' hold that a fast-corner session shows.
set view_corners fast
source [file dirname [info script]]/views.tcl
# The mode comes with TOP_SDC: the functional mode first, then the shift
# mode, whose scan paths the functional constraints hold constant.
open_clocked_stage $::env(TOP_BUILD)/$::env(HOLD_INPUT) -placement
derate_register_file_checks

# Repair hold with 2 ps to spare
repair_timing -hold -hold_margin 2
report_design_area

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_summary $::env(HOLD_STAGE)
save_stage $::env(TOP_BUILD)/$::env(HOLD_OUTPUT)

# rcal_chain hold repair in one mode

# Each mode is repaired in a session of its own, functional first. Shift
# times the scan paths with scan_clk on every register, and the mux passes
# it to the clk_half sinks ahead of the toggle, so those sinks clock earlier
# there than in functional mode.
source flow/rcal_chain/settings.tcl
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
lassign [dict get {func {4_1_cts 4_2_hold_func} shift {4_2_hold_func 4_3_hold_shift}} $mode] source_stage stage
set ::clock_tree_built 1
open_stage $build_dir/$source_stage.odb constraints/rcal_chain.$mode.sdc $vt_list {SS FF}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair hold at both corners, keeping setup
# A session can stop short: in the clean run of da97a91 the functional
# session gave up at -47.3 ps (RSZ-0064) with 843 endpoints found and TNS
# -4,289 ps left, and the global route stage's repair then put the rest of
# the hold buffers into the routed east edge, whose incremental route ran
# for over 40 minutes. A second call starts again from what is left.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
estimate_parasitics -placement
set left [sta::worst_slack -min]
if {$left < $hold_margin} {
  puts [format "hold: %.1f ps left after the first repair, repairing again" $left]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

save_stage $build_dir/$stage.odb

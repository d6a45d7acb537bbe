# rcal_chain global route

source flow/rcal_chain/settings.tcl
source flow/common/pin_grid.tcl
set ::clock_tree_built 1
open_stage $build_dir/4_3_hold_shift.odb $func_sdc $vt_list {SS FF}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair on the routed wires
# Buffers stay, because some of them hold shift-mode hold, which this
# session does not time.
repair_design -verbose
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
# Keep small M2 pins off the route grid's lines, which stopped the ECO
# routes with DRT-1231 (flow/common/pin_grid.tcl)
pin_grid_fix [ord::get_db_block] [[ord::get_db_block] getInsts]
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Fill the rows
filler_placement $filler_cells
check_placement -verbose

save_stage $build_dir/5_1_grt.odb

# rcal_chain detailed route

source flow/rcal_chain/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_1_grt.odb $func_sdc $vt_list
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

# Check antennas
# The kit has neither antenna rules nor a diode cell, so any violation here
# comes from rules added to the technology and stops the flow.
set antenna_nets [check_antennas -report_file $report_dir/5_2_antennas.rpt]
if {$antenna_nets != 0} {
  error "$antenna_nets nets break the antenna rules, and the kit has no diode"
}

save_stage $build_dir/5_2_route.odb
extract_routed $rcx_rules $cut_resistance $build_dir/5_2_route.spef

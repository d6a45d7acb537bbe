# Top global route

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/pin_grid.tcl
open_clocked_stage $::env(TOP_BUILD)/cts.odb -placement
derate_register_file_checks
set report_dir $::env(TOP_BUILD)/reports

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the grid. The chains' abstracts block M1 to M5, so
# the nets across them take M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Count each cut at twice the platform's resistance
# Global routes have fewer vias than the detailed routes. On the chain's 20
# worst paths the global-route estimate read 21 ps more slack than the
# extraction, and 1 ps less with the cuts doubled (chain stage timing
# correlation).
foreach {via resistance} {V1 3.44E-02 V2 3.44E-02 V3 3.44E-02 V4 2.36E-02 V5 2.36E-02 V6 1.64E-02} {
  set_layer_rc -via $via -resistance $resistance
}
estimate_parasitics -global_routing
write_summary 5_1_grt_before_repair

# Repair setup on the routed estimates at the slow corner
# Hold is left to the ECO on the extracted wires. Only the legalization
# runs inside an incremental routing bracket, as in the stock flow: in
# top-11, repair_timing inside the bracket stopped with GRT-0228 (an edge
# usage of 65535, an unsigned underflow in the router, not congestion),
# and a repair on routes that its own changes had made stale, routed again
# from the start, came out 250 ps worse than its estimate.
# A wire buffer that repair_design drops over a chain can lie farther than
# the legalizer's default reach (27 um) from a free site: two did in
# top-12 (DPL-0036), so the reach is 100 um across and 60 um up or down.
repair_design
global_route -start_incremental
detailed_placement -max_displacement {100 60}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {100 60}
# Keep small M2 pins off the route grid's lines, which stopped the ECO
# routes with DRT-1231 (flow/common/pin_grid.tcl)
pin_grid_fix [ord::get_db_block] [[ord::get_db_block] getInsts]
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_design_area
write_summary 5_1_grt
save_stage $::env(TOP_BUILD)/grt.odb

# Top figures at one corner

set view_corners [list $::env(REPORT_CORNER)]
source [file dirname [info script]]/views.tcl
open_clocked_stage $::env(TOP_BUILD)/final.odb ""

# Extract the routed wires, with the cuts' resistance as sign-off has it
source [file dirname [info script]]/cut_resistance.tcl
top_set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(TOP_BUILD)/final_$::env(REPORT_CORNER).spef
write_spef $spef
read_spef $spef

# Read the SDC again, because its port references were taken without
# parasitics
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
derate_register_file_checks
set stage 6_final_$::env(REPORT_CORNER)
write_summary $stage

# Add insertion and skew across the hierarchy
# Every top register but the two divider toggles, and each chain's
# registers through its view's insertion, count. Times are the late
# arrivals from the clk_dp pin.
set dividers {}
foreach mux [get_cells *u_bypass.u_mux] {
  lappend dividers [divider_register [sta::sta_to_db_inst $mux]]
}
set chain_lib [lindex [dict get $corner_views $::env(REPORT_CORNER)] 1]
lassign [chain_insertion $::env($chain_lib)] chain_min chain_max
set summary [open $::env(TOP_BUILD)/reports/${stage}_summary.txt a]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set all_early {}
set all_late {}
foreach clock {clk_dp clk_half clk_qtr} {
  set early {}
  set late {}
  foreach pin [dict keys [dict get $latencies $clock]] {
    if { [sta::sta_to_db_inst [get_cells -of_objects $pin]] in $dividers } {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if { $clock eq "clk_dp" } {
    foreach pin [get_pins u_chain*/clk_dp] {
      lappend early [expr { [get_property $pin arrival_min_rise] + $chain_min }]
      lappend late [expr { [get_property $pin arrival_max_rise] + $chain_max }]
    }
  }
  set all_early [concat $all_early $early]
  set all_late [concat $all_late $late]
  puts $summary [format "%-9s insertion %.1f ps, skew %.1f ps (%d sinks, chains' registers included)" $clock \
    [tcl::mathfunc::max {*}$late] [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] }] [llength $late]]
}
puts $summary [format "all       skew across the hierarchy %.1f ps" \
  [expr { [tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early] }]]
close $summary

set report $::env(TOP_BUILD)/reports/$stage.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Top ECO, first session: slew, load and setup on the extracted wires

# Judge setup at the slow corner alone, as sign-off does
set view_corners slow
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/eco.tcl
# The routed wires' extraction alone: the resizer then keeps it for every
# net that it does not change
open_clocked_stage $::env(TOP_BUILD)/routed.odb $::env(TOP_BUILD)/routed.spef
derate_register_file_checks
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
write_summary 5_3_eco_before_setup
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_electrical_before.rpt

set before [eco_snapshot $block]

# Repair slew, load and setup
# Case analysis holds scan_en and test_mode constant, which keeps their nets
# out of the repair; they are freed for it and held again after, as the
# functional SDC holds them.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
eco_legalize $block $before

# Drop the changed nets' wires, and give them new guides
set changed [eco_changed_cells $block $before]
set dropped [eco_drop_wires $block $changed]
puts "Setup ECO changed [llength $changed] cells; $dropped nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_setup.rpt

# The second session routes these nets with its own
set stream [open $::env(TOP_BUILD)/eco_setup_cells.txt w]
foreach inst $changed {
  puts $stream [$inst getName]
}
close $stream
write_summary 5_3_eco_setup
save_stage $::env(TOP_BUILD)/eco_setup.odb

# Top ECO, first session: slew, load and setup on the extracted wires

# Judge setup at the slow corner alone, as sign-off does
set view_corners slow
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/eco.tcl
open_clocked_stage $::env(TOP_BUILD)/routed.odb ""
derate_register_file_checks
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports

# Read the routed wires' parasitics
read_spef $::env(TOP_BUILD)/routed.spef
write_summary 5_3_eco_before_setup
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_electrical_before.rpt

set before [eco_snapshot $block]

# Repair slew, load and setup
# The resizer judges the nets that it changes on the placement estimate,
# which on the chain found 9 slew violations where the extracted wires gave
# 95 (388 ps against 320). The margins bring those nets into its view.
# New nets get the placement estimate, the others keep the extraction.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef $::env(TOP_BUILD)/routed.spef
repair_design -slew_margin 25 -cap_margin 25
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
estimate_parasitics -placement
read_spef $::env(TOP_BUILD)/routed.spef
write_summary 5_3_eco_setup
save_stage $::env(TOP_BUILD)/eco_setup.odb

# Top ECO, electrical session after the last sessions

# Repair slew and load on the last route's own extraction
# The last hold sessions put delay buffers at thousands of scan input pins
# and time the nets that they change without wires. In top-19 the routed
# result then read 340.8 ps of slew at SS against 320 on the loads of one
# register output (u_accumulator2.record_bin[1], an SDFHx1 whose QN also
# feeds a new delay buffer), so slew and load are repaired once more here,
# on the final chain views, and only the changes are routed.
set view_corners slow
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/eco.tcl
open_clocked_stage $::env(TOP_BUILD)/eco_last.odb $::env(TOP_BUILD)/eco_last.spef
derate_register_file_checks
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
write_summary 5_7_last_electrical_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_7_last_electrical_before.rpt

set before [eco_snapshot $block]

# Repair slew and load with the test controls free
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
eco_legalize $block $before

# Keep the routed database when nothing changed
set changed [eco_changed_cells $block $before]
puts "Last electrical ECO changed [llength $changed] cells"
if { [llength $changed] == 0 } {
  global_route -end_incremental
  puts "No change: the last electrical session keeps the last route"
  file copy -force $::env(TOP_BUILD)/eco_last.odb $::env(TOP_BUILD)/eco_last_electrical.odb
  file mtime $::env(TOP_BUILD)/eco_last_electrical.odb [clock seconds]
  exit
}
set dropped [eco_drop_wires $block $changed]
puts "$dropped nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion_last_electrical.rpt
write_summary 5_7_last_electrical

# Fill and route
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Route, again while the router stops on pins without access or leaves
# violations (eco_route, flow/common/eco.tcl)
eco_route $block $report_dir/5_7_last_electrical_drc.rpt
check_antennas -report_file $report_dir/5_7_last_electrical_antennas.rpt
save_stage $::env(TOP_BUILD)/eco_last_electrical.odb

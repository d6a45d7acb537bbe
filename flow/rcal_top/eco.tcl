# Top ECO, last session: functional hold on the extracted wires, then routing

# Judge hold at the fast corner alone, as sign-off does
# The nets on paths with little setup slack at SS (eco_critical.tcl) are
# kept from the repair, which cannot see that corner here.
set view_corners fast
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/../common/eco.tcl
# The routed wires' extraction alone; the nets that the first session
# changed have no wires yet and no parasitics
# ECO_INPUT is the last earlier session's database, and ECO_CELL_LISTS
# name the files in which the earlier sessions listed their changed cells.
open_clocked_stage $::env(TOP_BUILD)/$::env(ECO_INPUT) $::env(TOP_BUILD)/routed.spef
derate_register_file_checks
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports
write_summary 5_3_eco_before_hold

set before [eco_snapshot $block]

# Repair the last hold violations
global_route -start_incremental
set critical {}
set stream [open $::env(TOP_BUILD)/eco_critical_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [get_nets -quiet $name]
  if { $net ne "" } {
    lappend critical $net
  }
}
close $stream
set_dont_touch $critical
puts "Kept [llength $critical] setup-critical nets from the hold repair"
repair_timing -hold -hold_margin 2 -setup_margin 0
unset_dont_touch $critical
eco_legalize $block $before

# Drop the wires of the nets that either session changed
set changed [eco_changed_cells $block $before]
foreach list_name $::env(ECO_CELL_LISTS) {
  set stream [open $::env(TOP_BUILD)/$list_name]
  foreach name [split [string trim [read $stream]] "\n"] {
    set inst [$block findInst $name]
    if { $name ne "" && $inst ne "NULL" } {
      lappend changed $inst
    }
  }
  close $stream
}
set changed [lsort -unique $changed]
set dropped [eco_drop_wires $block $changed]
puts "ECO changed [llength $changed] cells in all sessions; $dropped nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Fill and route
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Route, again while the router stops on pins without access or leaves
# violations (eco_route, flow/common/eco.tcl)
eco_route $block $report_dir/5_3_eco_drc.rpt
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
save_stage $::env(TOP_BUILD)/eco.odb

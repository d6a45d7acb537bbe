# Top ECO on the routed database

# Judge hold at the fast corner alone, as sign-off does
set view_corners fast
source [file dirname [info script]]/views.tcl
open_clocked_stage $::env(TOP_BUILD)/routed.odb ""
derate_register_file_checks
set block [ord::get_db_block]
set report_dir $::env(TOP_BUILD)/reports

# Read the routed wires' parasitics
read_spef $::env(TOP_BUILD)/routed.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
write_summary 5_3_eco_before

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the last hold violations
# Fillers make room for the new cells and go back in after legalizing.
# Every cell that was there before is locked while the new ones are
# legalized, because moved neighbours broke the wiring of 11,000 nets.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Find the nets whose pins were added, resized or moved
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "ECO touched [dict size $touched_nets] nets"

# Reroute the touched nets
# Their old wires are removed, so that the router draws them afresh.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
if { [dict size $touched_nets] > 0 } {
  detailed_route \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -verbose 1
}
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
save_stage $::env(TOP_BUILD)/eco.odb

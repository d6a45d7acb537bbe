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

# Add the nets of the new cells' neighbours
# A new cell can take the access points of a neighbour's pins, and the
# router then stopped on such a pin (DRT-1231) with its old wire in place.
set new_boxes {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_boxes [$inst getBBox]
  }
}
set reach [expr { 2 * [$block getDefUnits] }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach new_box $new_boxes {
    if { [$box xMax] + $reach < [$new_box xMin] || [$box xMin] - $reach > [$new_box xMax] \
      || [$box yMax] + $reach < [$new_box yMin] || [$box yMin] - $reach > [$new_box yMax] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched_nets [$net getName] $net
      }
    }
    break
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
# Route, and on a pin without access point clear that net and route again
if { [dict size $touched_nets] > 0 } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1 } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempt == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name] } {
      error $message
    }
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "Routing again without the wire of [$net getName] ($message)"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
save_stage $::env(TOP_BUILD)/eco.odb

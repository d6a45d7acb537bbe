# rcal_chain timing ECO on the routed block

source flow/rcal_chain/settings.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_2_route.odb $func_sdc $vt_list {SS FF}

# Estimate the wires of changed nets at twice the platform's resistance
# The nets that an ECO changes have no extraction until they are routed.
# At the platform's value their estimate read 48 ps of wire delay too
# little on the 20 worst paths of chain-9; at twice the resistance and 7%
# more capacitance all 20 came within 9 ps (chain stage timing correlation).
set_wire_rc -signal -resistance 6.46E-02 -capacitance 1.855E-01
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}

# Count what is left: setup, hold, slew and capacitance
# Neither Liberty nor the SDC limits fanout here, and counting it crashes
# the timer.
proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Extracted: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
if {![violations]} {
  puts "No ECO needed"
  file copy -force $build_dir/5_2_route.spef $build_dir/5_3_eco.spef
  file mtime $build_dir/5_3_eco.spef [clock seconds]
  save_stage $build_dir/5_3_eco.odb
  exit
}

# Note every cell's footprint and place
# Only new and resized cells may move, and the nets on them lose their
# wires, so that the router connects them afresh. A cell that only changes
# its threshold voltage keeps its footprint and its wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Repair with the extracted wires
# The resizer estimates the nets that it changes from placement and keeps
# the extraction on the rest. Global routing then follows the changes.
global_route -start_incremental
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
# repair_design judges slew on the placement estimate, which on 5_2_route
# found 9 slew violations where the extracted wires gave 95, the worst at
# 388 ps against 320 (21% over). The margins bring those nets into its view.
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
violations

# Legalize the new and resized cells only
remove_fillers
# A FIRM cell that the repair resized in place is legalized too, and FIRM
# again after (DPL-0033 in the clean run of 0b3fc85: toggle_next_gate,
# resized, over the divider's fixed bypass mux).
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]}]
  if {$same && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same && [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
detailed_placement
# Keep the new cells' small M2 pins off the route grid's lines
# (flow/common/pin_grid.tcl); only the unlocked cells move
pin_grid_fix $block [$block getInsts]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}

# Drop the wires of the nets whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# The nets of the cells beside them keep their wires
# This round used to drop the wires of every cell within 2 um of a changed
# one as well, against the router's stop on a pin whose access point a new
# cell took (DRT-1231). That rerouted 27,633 nets in chain-11, over half the
# block; in chain-13 the incremental global route was still running when
# seen 59, 67 and 82 minutes into the stage, which was then stopped. Such a
# stop is now handled by eco_route
# (flow/common/eco.tcl): the stage runs again with the wires around the
# blocked cells dropped first.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

# Fill again and route the changes
# eco_route (flow/common/eco.tcl) routes again while the router stops on
# pins without access or leaves violations.
filler_placement $filler_cells
check_placement -verbose
eco_route $block $report_dir/5_3_eco_drc.rpt

save_stage $build_dir/5_3_eco.odb
extract_routed $rcx_rules $cut_resistance $build_dir/5_3_eco.spef

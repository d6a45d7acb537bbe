# rcal_chain floorplan

source flow/rcal_chain/settings.tcl
open_stage $build_dir/1_synth.odb $func_sdc $vt_list
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells
# The flip-flops become scan flops before the final placement, so their extra area
# is counted now.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_extra [expr {double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$scan_flop getHeight] / ($dbu * $dbu)}]
set start_area [expr {$cell_area + $flop_count * $scan_extra}]
puts [format "Synthesized area %.1f um2, %d flip-flops, %.1f um2 with scan" $cell_area $flop_count $start_area]

# Size the core
# The outline is fixed, so that the top's outline, its grid and its bump
# feed points do not follow each synthesis. The top's 3:2 outline holds four
# stacked chains, three channels and a column east of them at 52%
# utilization. A chain of 169 rows of 0.27 um and 4,099 sites of 0.054 um,
# plus 0.54 um on each side, is 222.426 x 46.710 um (10,389.5 um2, goal
# 10,600), and its core holds the 6,066.4 um2 of cells with scan of the
# synthesis of ef17877 at 60.1%. With 8,015 um2 of top cells and SRAMs the
# top is then 308.205 x 205.470 um (63,327 um2, goal 64,250), with its
# column at 52.0% and 16.3 um of channels. The floorplan check holds the
# starting utilization within one point of 60%.
set row_height 0.27
set site_width 0.054
set margin 0.54
set core_rows 169
set core_sites 4099
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), starting utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * $start_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Keep the starting utilization with the block for the floorplan check
odb::dbDoubleProperty_create $block start_utilization [expr {$start_area / ($core_width * $core_height)}]

# Give each tie cell its own load
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Remove the synthesis buffers
# ABC's fanout trees of weak buffers, five levels deep on the table's bank
# select, cost 25 ps after routing. Placement builds its own trees, and the
# core keeps the size measured above.
remove_buffers

save_stage $build_dir/2_1_floorplan.odb

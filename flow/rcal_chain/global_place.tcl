# rcal_chain pins and global placement

source flow/rcal_chain/settings.tcl
open_stage $build_dir/3_1_scan.odb $func_sdc $vt_list
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pin sides
# Samples enter on the west edge with the clock, the resets and test_mode.
# TX out, ORX, statistics, loads, status and the scan pins face the top
# column on the east edge. The clock pin sits at the middle of the west
# edge, where the top's clock spine reaches the chain.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names clk_dp \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set_io_pin_constraint -pin_names [port_names {rst_dp_n rst_half_n test_mode tx_in_data* tx_in_valid}] \
  -region left:*
set_io_pin_constraint -pin_names [port_names {tx_out_data* tx_out_valid orx_data* orx_valid
  slot_strobe stat_* ld_* sts_* scan_en scan_in* scan_out*}] \
  -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Buffer the ports
# Case analysis hides test_mode and scan_en from buffer_ports, so they get
# their buffers by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  set net_name [[[$block findBTerm $port] getNet] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Place with congestion in view
# The divider is placed freely. Fixed beside the clk_dp pin, its half_state
# output had to cross the block to the statistics front end, and placed
# setup fell from +7 ps to -51 ps. Clocking it from the root of the clk_dp
# tree is left to the clock tree stage.
# Timing-driven placement aborts on this block in OpenSTA's required-time
# search (an out-of-range index in RequiredCmp::requiredsSave), so timing is
# left to the repair stage that follows.
global_placement -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build_dir/3_2_global_place.odb

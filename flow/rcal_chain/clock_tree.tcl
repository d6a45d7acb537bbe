# rcal_chain clock tree

source flow/rcal_chain/settings.tcl
source flow/common/clocks.tcl
open_stage $build_dir/3_3_place.odb $func_sdc $vt_list
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the divider
# Its bypass mux is the chain's only rcal_clock_mux, and the toggle
# flip-flop and the select inverter are found from the mux's pins.
set muxes [get_cells *u_bypass.u_mux]
if {[llength $muxes] != 1} {
  error "expected one divider bypass mux, found [llength $muxes]"
}
set mux [sta::sta_to_db_inst [lindex $muxes 0]]
set toggle [divider_register $mux]
set select [[[[$mux findITerm A2] getNet] getFirstOutput] getInst]
set clock_net [[$block findBTerm clk_dp] getNet]
set half_net [[$mux findITerm Y] getNet]
puts "Divider [$toggle getName], mux [$mux getName]"

# Give the toggle's data loads a buffer of their own
# The mux then gets its own inverter, so the divided clock sees neither the
# data wires nor the inverters that placement put on them.
set toggle_net [[$toggle findITerm QN] getNet]
set data_loads [get_pins -of_objects [get_nets [$toggle_net getName]] -filter "direction == input"]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$toggle_net getName]] \
  -load_pins $data_loads -buffer_name half_state_buffer -net_name half_state_data
foreach iterm [$toggle_net getITerms] {
  if {[$iterm isInputSignal]} {
    set data_buffer [$iterm getInst]
  }
}
[$mux findITerm A1] disconnect
set inverter [odb::dbInst_create $block [$db findMaster $divider_inverter] clk_half_inverter]
[$inverter findITerm A] connect $toggle_net
set inverted_net [odb::dbNet_create $block clk_half_toggle]
[$inverter findITerm Y] connect $inverted_net
[$mux findITerm A1] connect $inverted_net

# Give the toggle a next-state gate of its own
# The gate that combines the reset with the toggle also feeds other logic.
# A copy beside the toggle keeps the reset's short budget into the root's
# register free of those wires.
set gate [[[[$toggle findITerm D] getNet] getFirstOutput] getInst]
while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
  set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
}
set next_gate [odb::dbInst_create $block [$gate getMaster] toggle_next_gate]
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$iterm isInputSignal]} {
    [$next_gate findITerm [[$iterm getMTerm] getName]] connect $net
  }
}
[$toggle findITerm D] disconnect
set next_net [odb::dbNet_create $block toggle_next]
[$next_gate findITerm [[[$gate getFirstOutput] getMTerm] getName]] connect $next_net
[$toggle findITerm D] connect $next_net
puts "Toggle next state from [$next_gate getName], a copy of [$gate getName] ([[$gate getMaster] getName])"

# Place the divider at the clk_dp pin
# It is clocked from the root of the clk_dp tree, so that the divided tree
# starts early enough to be balanced against the clk_dp sinks. The data
# buffer stays beside it and drives the wire to the data loads.
set pin_box [[lindex [[$block findBTerm clk_dp] getBPins] 0] getBBox]
set x [[$block getCoreArea] xMin]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set divider_cells [list $toggle $next_gate $inverter $mux $select $data_buffer]
foreach inst $divider_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
global_connect
detailed_placement
foreach inst $divider_cells {
  $inst setPlacementStatus FIRM
}

# Build the clk_dp and clk_half trees
# The toggle and the mux's scan input leave the clk_dp net while the trees
# are built, so that they stay ahead of its first buffer. The mux is fixed,
# or the tree builder moves it to the middle of its sinks.
[$toggle findITerm CLK] disconnect
[$mux findITerm B1] disconnect
clock_tree_synthesis -clk_nets [list [$clock_net getName] [$half_net getName]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
[$toggle findITerm CLK] connect $clock_net
[$mux findITerm B1] connect $clock_net

# Move both root buffers beside the divider
# The tree builder places a root at the middle of its sinks, which leaves a
# long wire on the pin and on the mux output.
set x [expr {[[$select getBBox] xMax] + 2 * $dbu}]
foreach net [list $clock_net $half_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $toggle && $inst ne $mux} {
      $inst setLocation $x $y
    }
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals stdout "" [list [$toggle getName]]

# Delay the clk_dp tree to the divided tree
# clk_half starts after the toggle's clock to output, its inverter and the
# mux, so buffers go ahead of the clk_dp root while that brings the two
# mean arrivals closer.
proc arrival_gap {except} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals "" $except]
  return [expr {[lindex [dict get $arrivals clk_half] 2] - [lindex [dict get $arrivals clk_dp] 2]}]
}
set gap [arrival_gap [$toggle getName]]
set step 0.0
set delay_count 0
while {$gap > 0.5 * $step && $gap > 5.0 && $delay_count < 12} {
  set root_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $toggle && [$iterm getInst] ne $mux} {
      lappend root_pins [get_pins [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$clock_net getName]] -load_pins $root_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_dp_delay -net_name clk_dp_delayed
  incr delay_count
  set previous $gap
  set gap [arrival_gap [$toggle getName]]
  set step [expr {$previous - $gap}]
  puts [format "%d delay buffers, clk_half %.1f ps after clk_dp" $delay_count $gap]
}
detailed_placement

# Give far sinks a leaf buffer of their own
# The tree builder hung u_table.bank0[0][98] at (121.7, 21.1) um on the leaf
# buffer clkbuf_leaf_237_clk_dp at (204.6, 22.1) um, whose eight other sinks
# are output and status registers at the east edge, and the register did
# not move after the tree (its place is the same from placement to the
# final layout of chain-16). Its clock pin had 70.1 ps of slew at TT
# (limit 60). As in the top's tree: a register clock pin more than
# far_sink um from its leaf buffer moves to a twin of that buffer, driven
# from the buffer's input net and placed beside the pin, so it stays at the
# leaf level; far pins within far_group um of each other share one twin.
# This runs after the delay buffers, which measure the trees' mean arrivals.
set far_sink 70.0
set far_group 20.0
set far_count 0
proc chain_inst_xy { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
}
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    lappend leaves $inst
  }
}
foreach leaf $leaves {
  set leaf_net [[$leaf findITerm Y] getNet]
  if { $leaf_net eq "NULL" } {
    continue
  }
  lassign [chain_inst_xy $leaf] leaf_x leaf_y
  set far {}
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [lsearch -exact $divider_cells $inst] >= 0 } {
      continue
    }
    lassign [chain_inst_xy $inst] x y
    if { abs($x - $leaf_x) + abs($y - $leaf_y) > $far_sink } {
      lappend far [list $iterm $x $y]
    }
  }
  while { [llength $far] > 0 } {
    set far [lassign $far first]
    lassign $first first_iterm first_x first_y
    set group [list $first_iterm]
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $far_group } {
        lappend group $iterm
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set name [$leaf getName]_far$far_count
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set out_net [odb::dbNet_create $block ${name}_y]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $out_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out_net
    }
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr { round($first_x * $dbu) - $width / 2 }] [expr { round($first_y * $dbu) }]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d clock pins from %.1f um away, first %s" $name [llength $group] \
      [expr { abs($first_x - $leaf_x) + abs($first_y - $leaf_y) }] [[$first_iterm getInst] getName]]
    incr far_count
  }
}
puts "Gave $far_count groups of far clock pins a leaf buffer of their own"
global_connect
detailed_placement

# Count the port budgets from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc

# Repair the wires to the moved divider, then setup
repair_design -verbose
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -verbose

# Legalize with the divider free to move
# Repair can size up a fixed divider cell in place, which then overlaps its
# neighbour (DPL-0033: toggle_next_gate over the bypass mux, in the first
# clean make signoff at 8 threads).
foreach inst $divider_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $divider_cells {
  $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Report the tree at the slow corner
# The toggle is clocked ahead of the tree, so it is left out of the skew.
set report [open $report_dir/4_1_cts_clock.txt w]
foreach out [list stdout $report] {
  puts $out "Clock arrivals at SS from the clk_dp pin, placement parasitics"
  report_clock_arrivals $out "" [list [$toggle getName]]
  puts $out [format "toggle %s at %.1f ps, %d delay buffers ahead of the clk_dp tree" \
    [$toggle getName] [lindex [dict get [clock_arrivals] clk_dp] 0] $delay_count]
}
close $report
report_clock_skew
save_stage $build_dir/4_1_cts.odb

# Hold the tree to its budgets
set failures {}
set low ""
set high ""
dict for {clock figures} [clock_arrivals "" [list [$toggle getName]]] {
  lassign $figures min max
  if {[dict exists $insertion_limit $clock] && $max > [dict get $insertion_limit $clock]} {
    lappend failures [format "%s insertion %.1f ps, limit %d ps" $clock $max [dict get $insertion_limit $clock]]
  }
  set low [expr {$low eq "" ? $min : min($low, $min)}]
  set high [expr {$high eq "" ? $max : max($high, $max)}]
}
if {$high - $low > $skew_limit} {
  lappend failures [format "skew %.1f ps, limit %d ps" [expr {$high - $low}] $skew_limit]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Clock tree within its budgets"

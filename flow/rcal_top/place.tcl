# Top placement

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/scan.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffer the ports
# Case analysis hides test_mode and scan_en from buffer_ports, so they get
# their buffers by name.
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  set net_name [[[$block findBTerm $port] getNet] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Keep the clock root beside clk_dp
# The dividers are clocked from the root of the clk_dp tree, so they are
# fixed in the rows next to the root mux and the clk_dp pin, with the
# register that releases the dividers' and the chains' resets on the
# chains' west pins. A fence region there made global placement diverge.
set clock_pin [[lindex [[$block findBTerm clk_dp] getBPins] 0] getBBox]
set clock_y [expr { ([$clock_pin yMin] + [$clock_pin yMax]) / 2 }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] < [$clock_pin xMax] + 2000 } {
    lappend rows [list [expr { abs([$box yMin] - $clock_y) }] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set row_index 0
set row [lindex $rows 0 1]
set x [expr { [[$row getBBox] xMin] + 20 * [[$row getSite] getWidth] }]
set root_cells {}
foreach inst [$block getInsts] {
  foreach pattern {u_clock_reset.u_root_mux.* u_clock_reset.u_dp_sync.* u_clock_reset.divider_rst_n*
    u_clock_reset.u_half_divider.* u_clock_reset.u_qtr_divider.* u_clock_reset.chain_rst_half_n*} {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if { $x + $width > [[$row getBBox] xMax] } {
      incr row_index
      set row [lindex $rows $row_index 1]
      set x [expr { [[$row getBBox] xMin] + 20 * [[$row getSite] getWidth] }]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend root_cells $inst
    set x [expr { $x + $width }]
    break
  }
}
puts "Fixed [llength $root_cells] clock root cells beside clk_dp"

# Keep the phase registers beside their pins
# Their output budget of 410 ps leaves no room for a wire across the
# column.
foreach {register port} {u_clock_reset.half_phase$* half_phase u_clock_reset.qtr_phase$* qtr_phase} {
  set inst [lindex [lmap candidate [$block getInsts] {
    expr { [string match $register [$candidate getName]] ? $candidate : [continue] }
  }] 0]
  if { $inst eq "" } {
    error "no register $register"
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $pin_x < [$box xMin] || $pin_x > [$box xMax] + 4000 } {
      continue
    }
    set distance [expr { abs([$box yMin] - $pin_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row]
    }
  }
  set row_box [[lindex $best 1] getBBox]
  set site_width [[[lindex $best 1] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr { min(max($pin_x, [$row_box xMin] + 20 * $site_width), [$row_box xMax] - 20 * $site_width - $width) }]
  set x [expr { [$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width }]
  $inst setOrient [[lindex $best 1] getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend root_cells $inst
  puts "Fixed [$inst getName] beside $port"
}

# Keep the TX in buffers beside their pins
# Each input buffer is fixed in the west strip, in the row nearest its pin,
# so that the strip can be closed to the column's logic below.
set core [$block getCoreArea]
set chain_west ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rcal_chain" } {
    set chain_west [expr { $chain_west eq "" ? [[$inst getBBox] xMin] : min($chain_west, [[$inst getBBox] xMin]) }]
  }
}
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] < $chain_west } {
    lappend strip_rows [list [$box yMin] $row]
  }
}
set strip_cursor [dict create]
foreach entry $strip_rows {
  set row [lindex $entry 1]
  dict set strip_cursor [lindex $entry 0] [expr { [[$row getBBox] xMin] + 4 * [[$row getSite] getWidth] }]
}
foreach entry $root_cells {
  set box [$entry getBBox]
  if { [dict exists $strip_cursor [$box yMin]] } {
    dict set strip_cursor [$box yMin] [expr { max([dict get $strip_cursor [$box yMin]], [$box xMax]) }]
  }
}
set fixed_buffers 0
foreach bterm [$block getBTerms] {
  if { ![string match tx_in* [$bterm getName]] } {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "" } {
    error "no port buffer on [$bterm getName]"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set width [[$buffer getMaster] getWidth]
  set placed 0
  foreach entry [lsort -integer -index 0 [lmap row_entry $strip_rows {
    list [expr { abs([lindex $row_entry 0] - $pin_y) }] {*}$row_entry
  }]] {
    lassign $entry distance row_y row
    set x [dict get $strip_cursor $row_y]
    if { $x + $width > $chain_west - 2000 } {
      continue
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    dict set strip_cursor $row_y [expr { $x + $width }]
    lappend root_cells $buffer
    incr fixed_buffers
    set placed 1
    break
  }
  if { !$placed } {
    error "no room in the west strip for the buffer of [$bterm getName]"
  }
}
puts "Fixed $fixed_buffers TX in buffers beside their pins"

# Place with congestion in view
# Timing-driven placement aborts here in OpenSTA's required-time search (an
# out-of-range index in RequiredCmp::requiredsSave), so timing is left to
# the repair that follows.
# The west strip is closed as well as the channels. Left open (top-13 at
# first), it took whole counters of the packet handler, 225 um from the
# rest of their clock tree, which then arrived 150 ps after its mean.
set channel_blockages [block_channels 80]
lappend channel_blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr { $chain_west - 1000 }] [$core yMax]]
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1
unblock_channels $channel_blockages
estimate_parasitics -placement
report_worst_slack -max

# Release the clock root, so that repair can size it and legalizing can
# make room
foreach inst $root_cells {
  $inst setPlacementStatus PLACED
}

# Repair slew, load and setup
# Case analysis holds scan_en and test_mode constant, which keeps their nets
# out of the repair, though scan_en reaches every scan flop (5,401 loads
# on one buffer in the development route). Both are freed for it, and the
# constraints are read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(TOP_SDC)
# Setup is repaired 20 ps beyond zero, for the clock tree and the routed
# wires that come later.
repair_timing -setup -setup_margin 20 -repair_tns 100
report_design_area

# Legalize
detailed_placement

# Connect the supplies of the repair buffers
# The placed database is also checked on its own, and the floorplan check
# found 1,830 unconnected supply pins on 395 repair buffers without this.
global_connect
optimize_mirroring
check_placement -verbose
write_db $::env(TOP_BUILD)/placed.odb

# Count the cells and the SLVT share
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  incr cell_count
  if { [string match *_SL [$master getName]] } {
    incr slvt_count
  }
}
puts [format "Placed cells %d, SLVT %.1f%%" $cell_count [expr { 100.0 * $slvt_count / $cell_count }]]
estimate_parasitics -placement

# Report slack by clock pair
# The table gives each pair's worst path and the sum of its violations,
# and the full report follows each worst path.
set clocks {clk_dp clk_half clk_qtr}
set table [open $::env(TOP_BUILD)/placed_pairs.txt w]
puts $table [format "%-9s %-9s %9s %10s  %s" launch capture wns_ps tns_ps "worst path"]
set report $::env(TOP_BUILD)/placed_timing.rpt
report_tns > $report
report_wns >> $report
foreach launch $clocks {
  foreach capture $clocks {
    set from [get_clocks $launch]
    set to [get_clocks $capture]
    # Copy the worst path's figures, because the next search frees it
    set worst ""
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if { $worst eq "" } {
      puts $table [format "%-9s %-9s %9s %10s  %s" $launch $capture - - "no path"]
      continue
    }
    lassign $worst slack startpoint endpoint
    set tns 0.0
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr { $tns + [get_property $path_end slack] }]
    }
    puts $table [format "%-9s %-9s %9.1f %10.1f  %s -> %s" $launch $capture $slack $tns $startpoint $endpoint]
    puts [format "Worst setup path %s to %s: %.1f ps" $launch $capture $slack]
    report_checks -path_delay max -from $from -to $to -fields {fanout capacitance slew} -digits 1 >> $report
  }
}
close $table
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report


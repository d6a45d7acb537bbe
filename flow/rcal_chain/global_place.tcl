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

# Place the output registers beside their pins
# Placed freely, 75 of the 162 registers that drive an output port lay
# 20 to 115 um from it (chain-9), and sts_rdata reached the top 600 ps
# after the clock pin. Each one is fixed in the rows at the east edge
# nearest its pin, west of a 2 um strip left for the port buffers.
proc output_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set fixed_boxes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend fixed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set cursor [dict create]
foreach entry $rows {
  set box [[lindex $entry 1] getBBox]
  dict set cursor [lindex $entry 0] [expr {[$box xMax] - 2 * $dbu}]
}
set depth_limit [expr {12 * $dbu}]

set placed 0
set outputs {}
set claimed [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [output_register $bterm]
  if {$register eq "" || [dict exists $claimed $register]} {
    continue
  }
  dict set claimed $register 1
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend outputs [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $register [$bterm getName]]
}
foreach entry [lsort -integer -index 0 $outputs] {
  lassign $entry pin_y register port
  set width [[$register getMaster] getWidth]
  set nearest [lsort -integer -index 0 [lmap row_entry $rows {
    list [expr {abs([lindex $row_entry 0] + $row_height / 2 - $pin_y)}] {*}$row_entry
  }]]
  set done 0
  foreach candidate $nearest {
    lassign $candidate distance row_y row
    set row_east [[$row getBBox] xMax]
    set x [dict get $cursor $row_y]
    set x [expr {(($x - $width - [[$row getBBox] xMin]) / $site_width) * $site_width + [[$row getBBox] xMin]}]
    if {[dict exists $fixed_boxes $row_y]} {
      foreach span [lsort -integer -decreasing -index 1 [dict get $fixed_boxes $row_y]] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {(($low - $width - [[$row getBBox] xMin]) / $site_width) * $site_width + [[$row getBBox] xMin]}]
        }
      }
    }
    if {$row_east - $x > $depth_limit} {
      continue
    }
    $register setOrient [$row getOrient]
    $register setLocation $x $row_y
    $register setPlacementStatus FIRM
    dict set cursor $row_y $x
    incr placed
    set done 1
    break
  }
  if {!$done} {
    error "no room beside $port for [$register getName]"
  }
}
puts "Fixed $placed output registers beside their pins"

# Place with congestion in view
# The divider is placed freely. Fixed beside the clk_dp pin, its half_state
# output had to cross the block to the statistics front end, and placed
# setup fell from +7 ps to -51 ps. Clocking it from the root of the clk_dp
# tree is left to the clock tree stage.
# Timing-driven placement aborts on this block in OpenSTA's required-time
# search (an out-of-range index in RequiredCmp::requiredsSave), so timing is
# left to the repair stage that follows.
global_placement -routability_driven -density $place_density

# Pull the TX path's registers to their logic
# Placed by wirelength alone, a register costs nothing anywhere inside the
# boxes of its D and output nets, and the scan chains, stitched from the
# first placement without pins, pull it across them. In chain-12 the
# multiplier's sample tap (u_tx.sample_pipe stage 8) lay at the east edge,
# 150 um from the multiplier that it feeds and beside the rest of the delay
# line, and a partial product register (u_multiply.low_q_gain_q[15]) 145 um
# east of its logic: the routed TX multiplier missed by 98.1 ps at SS, of
# which 180 ps were buffers and wire from the tap and 91 ps the wire into
# the register. Each TX register is moved to the median of its functional
# neighbours, the driver of its D pin and the loads of its output with scan
# inputs left out, when that is more than 10 um away; the detailed placement
# stage then legalizes it.
proc pull_registers {block pattern min_move_um} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"
        || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr total
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [[$other getMTerm] getName] ne "SI"} {
            lassign [$other getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set box [$inst getBBox]
    set x [expr {[lindex $xs $middle] - [$box getDX] / 2}]
    set y [expr {[lindex $ys $middle] - [$box getDY] / 2}]
    lassign [$inst getLocation] x0 y0
    if {hypot($x - $x0, $y - $y0) > $min_move_um * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "Pulled $moved of $total registers matching $pattern to their logic"
}
pull_registers $block {u_tx.*} 10.0

# Pull the power scale to the level multiplier
# Each bit of u_settings.power_scale feeds a row of the level stage's
# multiplier: placed by the loader, power_scale[6] reached the multiplier
# through seven buffers (200 ps), and the level stage missed by 36.9 ps at
# placement (the first placement of ef17877's chain; -19.2 ps in chain-14a
# on the same path). The knot table's base and upper registers are not
# pulled: their D side, the knot select, is the critical one, and the
# median of their neighbours lies among the 17 interpolation rows that
# they feed (pulled, base_q[11] read +21.6 ps at placement).
pull_registers $block {u_settings.power_scale*} 10.0

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build_dir/3_2_global_place.odb

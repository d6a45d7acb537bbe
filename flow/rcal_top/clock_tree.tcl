# Top clock tree

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5
# The platform assumes 51 ohm/um for clock wires, M5 has 19.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Clock cells
# Trunks and trees use SLVT buffers to keep the divided trees short.
set trunk_master [$db findMaster BUFx12_ASAP7_75t_SL]
set inverter_master [$db findMaster INVx3_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set trunk_spacing 105.0
set mouth 80.0

proc um { value } {
  expr { $value / double($::dbu) }
}

proc inst_xy { inst } {
  set box [$inst getBBox]
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc sta_pin { iterm } {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Put a new buffer between a net and some of its loads
proc add_buffer { master name loads xy } {
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $::block $master $name]
  # The net takes a name of its own: a Verilog module has one name space
  # for cells and nets, and the netlist simulation stopped on the clash.
  set out_net [odb::dbNet_create $::block ${name}_y]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $out_net
  }
  [$inst findITerm Y] connect $out_net
  lassign $xy x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { round($x * $::dbu) - $width / 2 }] [expr { round($y * $::dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the chains, the column and the middle channel
set chains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rcal_chain" } {
    lappend chains [list [[$inst getBBox] yMin] $inst]
  }
}
set chains [lmap entry [lsort -integer -index 0 $chains] { lindex $entry 1 }]
set chain_east [um [[[lindex $chains 0] getBBox] xMax]]
set column_x [expr { $chain_east + 1.08 }]
set channel_south [um [[[lindex $chains 1] getBBox] yMax]]
set channel_north [um [[[lindex $chains 2] getBBox] yMin]]
set channel_y [expr { ($channel_south + $channel_north) / 2 }]
puts [format "Column from x = %.2f, middle channel %.2f to %.2f um" $column_x $channel_south $channel_north]

# Read the chain's insertion delay from its slow view
lassign [chain_insertion $::env(CHAIN_LIB_SLOW)] chain_min chain_max
# The chain's registers lie at the view's longest clock tree path, less
# the chain's skew (32 ps before routing). The shortest path is that of the
# chain's divider flip-flop at the clock pin, so the mean of the two, used
# until top-8, put the chains' registers 150 ps early in the estimate and
# 90 ps late in fact, which cost TX out 37 ps after the tree.
set chain_insertion $chain_max
puts [format "Chain insertion delay %.1f ps (slow view)" $chain_insertion]

# Find the root mux, the dividers and their nets
proc cell_named { pattern } {
  set cells [get_cells $pattern]
  if { [llength $cells] != 1 } {
    error "expected one cell for $pattern, found [llength $cells]"
  }
  sta::sta_to_db_inst [lindex $cells 0]
}
set root_mux [cell_named *u_root_mux.u_mux]
set half_mux [cell_named *u_half_divider.u_bypass.u_mux]
set qtr_mux [cell_named *u_qtr_divider.u_bypass.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
set half_net [[$half_mux findITerm Y] getNet]
set qtr_net [[$qtr_mux findITerm Y] getNet]
set dividers [list [divider_register $half_mux] [divider_register $qtr_mux]]

# The register that releases the dividers joins the root branch
# Clocked at the root with the dividers (top-8 to top-10), it was a sink
# 480 ps ahead of the others on the flat layout, against the skew limit.
# As a leaf of the root branch its path into the dividers' next state has
# the clock period less that branch's delay. Delayed with the other west
# registers in top-7, that path ran through the column's logic (about
# 400 ps) and missed by 124 ps. The placement stage now fixes it beside
# the dividers, and the column's logic reads the copies of the divider
# states, which share its clock, instead of the dividers.
set divider_release [cell_named *u_clock_reset.divider_rst_n*]
lassign [inst_xy $root_mux] root_x root_y
puts [format "Root mux at (%.2f, %.2f)" $root_x $root_y]

# Give each divider's clock path cells of its own
# Synthesis drives the bypass mux from the buffered divider state, which
# also fans out to the column's logic, so timing repair would buffer the
# divided clock's source path. The toggle now drives only an inverter to the
# mux and a buffer to the logic, and the clock side is kept from repair.
foreach mux [list $half_mux $qtr_mux] toggle $dividers {
  set name [regsub {\.u_bypass\.u_mux$} [$mux getName] {}]
  set clock_input [$mux findITerm A1]
  set old_net [$clock_input getNet]
  set state_net [[$toggle findITerm QN] getNet]

  set inverter [odb::dbInst_create $block $inverter_master ${name}_clock_inverter]
  set clock_net [odb::dbNet_create $block ${name}_clock_inverted]
  [$inverter findITerm A] connect $state_net
  [$inverter findITerm Y] connect $clock_net
  $clock_input disconnect
  $clock_input connect $clock_net
  lassign [inst_xy $mux] x y
  $inverter setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inverter setPlacementStatus PLACED

  # Remove the old clock driver if the mux was its only load
  while { $old_net ne $state_net && [llength [net_loads $old_net]] == 0 } {
    set driver [[$old_net getFirstOutput] getInst]
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }

  # Move the state's logic loads behind a buffer
  set data_loads {}
  foreach iterm [net_loads $state_net] {
    if { [$iterm getInst] ne $inverter } {
      lappend data_loads $iterm
    }
  }
  if { [llength $data_loads] > 0 } {
    set state_buffer [add_buffer [$db findMaster BUFx2_ASAP7_75t_L] ${name}_state_buffer $data_loads [list $x $y]]
    [[$state_buffer findITerm Y] getNet] setSigType SIGNAL
  }
  global_connect
  foreach object [list $toggle $inverter $mux $state_net $clock_net] {
    $object setDoNotTouch 1
  }
  puts "[$mux getName]: clock inverter and state buffer added"
}

# Give the dividers' release a path of its own into their next state
# The release register sits beside the dividers, but synthesis and the
# placement's repair drive the dividers' reset gates from deep in the
# buffer tree that carries the release to the column's registers: 272 ps
# of the 360 ps between the root branch and the dividers' next edge, and
# -26.8 ps after the tree (top-11, first clock tree). Each reset input of
# the gates in front of the dividers is traced back through buffers and
# inverters to the release register, and moved to a local buffer or
# inverter of the same polarity on the register's output.
set release_net [[$divider_release findITerm QN] getNet]
set release_drivers [dict create]
foreach toggle $dividers {
  set gate [[[$toggle findITerm D] getNet] getFirstOutput]
  if { $gate eq "NULL" } {
    error "no gate in front of [$toggle getName]"
  }
  set gate [$gate getInst]
  set moved 0
  foreach iterm [$gate getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set inversions 0
    set depth 0
    while { $net ne $release_net && $depth < 24 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(INV|CKINV)} $master_name] } {
        incr inversions
      } elseif { ![regexp {^(BUF|HB)} $master_name] } {
        break
      }
      set net [[$inst findITerm A] getNet]
      incr depth
    }
    if { $net ne $release_net || $depth == 0 } {
      continue
    }
    set polarity [expr { $inversions % 2 }]
    if { ![dict exists $release_drivers $polarity] } {
      set master [$db findMaster [expr { $polarity ? "INVx2_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL" }]]
      set name u_clock_reset_release_[expr { $polarity ? "inverter" : "buffer" }]
      set local [odb::dbInst_create $block $master $name]
      set local_net [odb::dbNet_create $block ${name}_y]
      [$local findITerm A] connect $release_net
      [$local findITerm Y] connect $local_net
      lassign [inst_xy $toggle] x y
      set width [$master getWidth]
      $local setLocation [expr { round($x * $dbu) - $width / 2 }] [expr { round($y * $dbu) }]
      $local setPlacementStatus PLACED
      dict set release_drivers $polarity $local_net
    }
    $iterm disconnect
    $iterm connect [dict get $release_drivers $polarity]
    puts "[$gate getName]/[[$iterm getMTerm] getName] of [$toggle getName]: release through\
 $depth cells replaced by [[[[dict get $release_drivers $polarity] getFirstOutput] getInst] getName]"
    incr moved
  }
  if { $moved == 0 } {
    error "no reset input of [$gate getName] in front of [$toggle getName] comes from [$divider_release getName]"
  }
}
# Keep the local drivers and their nets from repair, once their supply
# pins are connected (global_connect skips a cell that is kept)
global_connect
dict for {polarity local_net} $release_drivers {
  [[$local_net getFirstOutput] getInst] setDoNotTouch 1
  $local_net setDoNotTouch 1
}

# Take the SRAM clock pins off the divided nets
# The tree builder would put them on one macro tree with the chains. They
# join the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $sram_pins] SRAM clock pins"

# Find the top's clk_dp registers on port paths
# Sign-off holds them near the mean arrival of the clk_dp registers, and
# that mean counts the two divider toggles at the root. They get a tap of
# their own, balanced to that mean rather than to the other branches.
proc clk_dp_path_end { path_end } {
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    if { $clock in {"" NULL} || [get_name $clock] ne "clk_dp" } {
      return 0
    }
  }
  return 1
}
proc add_port_register { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
    lappend ::port_registers [$iterm getInst]
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if { [clk_dp_path_end $path_end] } {
    add_port_register [get_property $path_end endpoint]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if { [clk_dp_path_end $path_end] } {
    add_port_register [get_property $path_end startpoint]
  }
}
set port_registers [lsort -unique $port_registers]
puts "clk_dp registers on port paths: [lmap inst $port_registers { $inst getName }]"

# Sort the loads of the clk_dp root
# The chains hang on the west spine, the dividers and their bypass muxes
# stay on the root, the column's registers and those on port paths go to the
# clk_dp trunk, and the rest of the root's registers get a branch of their
# own beside it.
set spine_loads {}
set root_loads {}
set column_loads {}
set port_loads {}
set west_loads {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if { $master_name eq "rcal_chain" } {
    lappend spine_loads $iterm
  } elseif { $inst in $dividers || $inst eq $half_mux || $inst eq $qtr_mux } {
    lappend root_loads $iterm
  } elseif { $inst eq $divider_release } {
    lappend west_loads $iterm
  } elseif { $inst in $port_registers } {
    lappend port_loads $iterm
  } elseif { [lindex [inst_xy $inst] 0] > $chain_east - $mouth } {
    lappend column_loads $iterm
  } else {
    lappend west_loads $iterm
  }
}
puts "clk_dp root: [llength $spine_loads] chain pins, [llength $root_loads] divider pins,\
 [llength $column_loads] column registers, [llength $port_loads] port registers,\
 [llength $west_loads] root registers"

# Build a trunk from its source to the column
# The tap at the column entry drives the loads, and buffers every
# trunk_spacing um carry the clock back west along the channel row.
proc build_trunk { name loads y } {
  global trunk_master trunk_spacing column_x root_x
  set tap [add_buffer $trunk_master ${name}_tap $loads [list [expr { $column_x + 1.0 }] $y]]
  set head $tap
  set index 0
  for { set x [expr { $column_x + 1.0 - $trunk_spacing }] } { $x > $root_x + 10.0 } { set x [expr { $x - $trunk_spacing }] } {
    set head [add_buffer $trunk_master ${name}_trunk$index [list [$head findITerm A]] [list $x $y]]
    incr index
  }
  puts "Trunk $name: tap and $index buffers at y = [format %.2f $y]"
  return [list $tap $head]
}

# Build the three trunks through the middle channel
# Each keeps to its own rows, one 1.08 um apart, so the three do not
# compete for sites.
set half_loads [net_loads $half_net]
set qtr_loads [net_loads $qtr_net]
lassign [build_trunk clk_dp [concat $column_loads $port_loads] $channel_y] dp_tap dp_trunk_head
lassign [inst_xy $dp_tap] x y
set dp_head [add_buffer $trunk_master clk_dp_column $column_loads [list [expr { $x + 2.0 }] $y]]
set port_head ""
if { [llength $port_loads] > 0 } {
  set port_head [add_buffer $trunk_master clk_dp_port $port_loads [list [expr { $x + 2.0 }] [expr { $y + 2.16 }]]]
}
lassign [build_trunk clk_half $half_loads [expr { $channel_y - 1.08 }]] half_tap half_head
lassign [build_trunk clk_qtr $qtr_loads [expr { $channel_y + 1.08 }]] qtr_tap qtr_head

# Build the spine and the root branch
# One buffer beside the root drives the spine along the west strip, and a
# buffer beside each chain's clk_dp pin drives that pin. One buffer for all
# four pins gave them 90 ps of slew. Another buffer drives the root's own
# registers.
set spine_x [expr { $root_x + 3.0 }]
set spine [add_buffer $trunk_master clk_dp_spine $spine_loads [list $spine_x [expr { $root_y + 1.08 }]]]
foreach load $spine_loads {
  set box [$load getBBox]
  set pin_x [um [$box xMin]]
  set pin_y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  add_buffer $trunk_master clk_dp_spine_[[$load getInst] getName] [list $load] [list [expr { $pin_x - 2.0 }] $pin_y]
}
set branch {}
if { [llength $west_loads] > 0 } {
  set branch [add_buffer $trunk_master clk_dp_root_branch $west_loads [list $spine_x [expr { $root_y - 1.08 }]]]
}

# Hold the trunk and spine buffers where they are
foreach inst [$block getInsts] {
  if { [string match clk_dp_* [$inst getName]] || [string match clk_half_* [$inst getName]] \
    || [string match clk_qtr_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# Build the column trees below the taps
set tap_nets [lmap tap [concat $dp_head $port_head $half_tap $qtr_tap] { [[$tap findITerm Y] getNet] getName }]
clock_tree_synthesis \
  -clk_nets $tap_nets \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 20}] \
  -sink_clustering_max_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 50}] \
  -apply_ndr none \
  -repair_clock_nets

# Hang each SRAM clock pin on the register tree
proc leaf_drivers { net } {
  set drivers {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    set has_register 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
        set out_net [[$inst findITerm Y] getNet]
        if { $out_net ne "NULL" } {
          lappend queue $out_net
        }
      } else {
        set has_register 1
      }
    }
    if { $has_register } {
      lappend drivers [[$current getFirstOutput] getInst]
    }
  }
  return $drivers
}
set leaves [dict create $half_net [leaf_drivers $half_net] $qtr_net [leaf_drivers $qtr_net]]

# Each SRAM gets a clock buffer of its own, a twin of the nearest leaf
# buffer driven from that buffer's input net, so the SRAM's pins sit at the
# leaf level. Hung on a leaf net with its registers (until top-10), the two
# pins' load gave those registers up to 139 ps of slew at TT and put the
# SRAM 150 ps after the chains' registers on the flat layout.
set sram_groups [dict create]
foreach entry $sram_pins {
  lassign $entry iterm net_name
  dict lappend sram_groups [list [[$iterm getInst] getName] $net_name] $iterm
}
dict for {key iterms} $sram_groups {
  lassign $key sram_name net_name
  set source_net [$block findNet $net_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr { $sum_x + [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    set sum_y [expr { $sum_y + [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
  }
  set pin_x [expr { $sum_x / [llength $iterms] }]
  set pin_y [expr { $sum_y / [llength $iterms] }]
  set best ""
  set best_distance 1e9
  foreach driver [dict get $leaves $source_net] {
    lassign [inst_xy $driver] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no leaf buffer of $net_name for $sram_name"
  }
  set parent_net [[$best findITerm A] getNet]
  set name [string map {. _} $sram_name]_clock_buffer
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set out_net [odb::dbNet_create $block ${name}_y]
  $out_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $out_net
  foreach iterm $iterms {
    $iterm connect $out_net
  }
  lassign [inst_xy $best] x y
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr { round($x * $dbu) - $width / 2 }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s (%s), beside %s, %.1f um from the pins" $sram_name \
    [llength $iterms] $name [[$best getMaster] getName] [$best getName] $best_distance]
}

detailed_placement
estimate_parasitics -placement

# Mean clock arrival of a group of clock pins at the slow corner
proc mean_arrival { iterms { offset 0.0 } } {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    set sum [expr { $sum + $arrival + $offset }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  expr { $sum / $count }
}

# Register clock pins below a net, through buffers and inverters
proc register_pins { net } {
  set pins {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
        set out_net [[$inst findITerm Y] getNet]
        if { $out_net ne "NULL" } {
          lappend queue $out_net
        }
      } elseif { ![$master isBlock] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Balance the branches
# Each branch is delayed at its head until its registers' mean arrival
# meets the latest branch. The chains count with their own insertion.
set groups [dict create \
  clk_dp [list $dp_head [register_pins [[$dp_head findITerm Y] getNet]] 0.0] \
  clk_half [list $half_head [register_pins [[$half_tap findITerm Y] getNet]] 0.0] \
  clk_qtr [list $qtr_head [register_pins [[$qtr_tap findITerm Y] getNet]] 0.0] \
  chains [list $spine $spine_loads $chain_insertion]]
if { $branch ne "" } {
  dict set groups root [list $branch $west_loads 0.0]
}

proc group_arrivals {} {
  set arrivals {}
  dict for {name group} $::groups {
    lassign $group head pins offset
    dict set arrivals $name [mean_arrival $pins $offset]
  }
  return $arrivals
}

set arrivals [group_arrivals]
dict for {name arrival} $arrivals {
  puts [format "Before balancing %-9s %7.1f ps" $name $arrival]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "Target arrival %.1f ps" $target]

# Add delay buffers at a branch head, all at once
proc add_delays { name head count } {
  global root_x delay_master
  for { set index 0 } { $index < $count } { incr index } {
    lassign [inst_xy $head] x y
    set x [expr { max($x - 1.0, $root_x + 2.0) }]
    set head [add_buffer $delay_master ${name}_delay[incr ::delay_index($name)] [list [$head findITerm A]] [list $x $y]]
  }
  return $head
}

# Delay a branch at its head until its mean arrival meets the target
# The delay is sized from one trial buffer and then trimmed one buffer at a
# time, so that parasitics are estimated only a few times.
proc delay_branch { name head pins offset target } {
  set ::delay_index($name) 0
  set arrival [mean_arrival $pins $offset]
  if { $target - $arrival <= 15.0 } {
    puts [format "Balanced %-9s %7.1f ps with no delay buffer" $name $arrival]
    return [list $head 0]
  }
  set head [add_delays $name $head 1]
  estimate_parasitics -placement
  set step [expr { max([mean_arrival $pins $offset] - $arrival, 5.0) }]
  set count [expr { max(int(($target - $arrival) / $step + 0.5) - 1, 1) }]
  set head [add_delays $name $head [expr { $count - 1 }]]
  estimate_parasitics -placement
  set arrival [mean_arrival $pins $offset]
  while { $target - $arrival > $step / 2 } {
    set head [add_delays $name $head 1]
    incr count
    estimate_parasitics -placement
    set arrival [mean_arrival $pins $offset]
  }
  puts [format "Balanced %-9s %7.1f ps with %d delay buffers of %.1f ps" $name $arrival $count $step]
  return [list $head $count]
}

# Balance every branch to the latest
# The chains are aimed at the same arrival as the top's registers. Aimed
# 40 ps early for TX out (top-12), they broke the skew limit across the
# hierarchy, which binds; port paths are closed by placement instead.
set delay_count 0
dict for {name group} $groups {
  lassign $group head pins offset
  set branch_target $target
  lassign [delay_branch $name $head $pins $offset $branch_target] head count
  dict set groups $name [list $head $pins $offset]
  incr delay_count $count
}

# Balance the port registers to the mean of all clk_dp registers
# The mean counts the divider toggles, so the port registers sit below the
# other branches by the toggles' share. They are aimed 5 ps above the mean.
if { $port_head ne "" } {
  set others [concat [lmap toggle $dividers { $toggle findITerm CLK }] \
    [lindex [dict get $groups clk_dp] 1] [expr { $branch ne "" ? $west_loads : {} }]]
  set other_sum [expr { [mean_arrival $others] * [llength $others] }]
  set total [expr { [llength $others] + [llength $port_loads] }]
  set port_target [expr { ($other_sum + $total * 5.0) / [llength $others] }]
  puts [format "Port registers aimed at %.1f ps" $port_target]
  lassign [delay_branch port $port_head $port_loads 0.0 $port_target] port_head count
  dict set groups port [list $port_head $port_loads 0.0]
  incr delay_count $count
}
puts "Added $delay_count delay buffers"

# Give far sinks a leaf buffer of their own
# The column trees have few sinks spread over the column's height, since
# the port registers sit beside the chains' east ports. The tree hung
# u_loader.ld_valid[0], 97 um from its leaf buffer, on a branch whose other
# sinks lay 53 to 58 um south of it, which gave its clock pin 90.7 ps of
# slew at TT (top-17; limit 60), and one more pin was over the limit. A
# register clock pin more than far_sink um from its leaf buffer moves to a
# twin of that buffer, driven from the buffer's input net and placed beside
# the pin, so it stays at the leaf level. On top-17's placement two pins lie
# over 70 um from their leaf (97.6 and 74.1 um), and the next ones at 62 um
# and less; pins up to 59 um from their leaf were within the limit in
# top-17. At 50 um the pass also took two of the three clk_dp port
# registers and raised their branch's mean arrival by 12 ps (scratch run). Far pins within far_group um of each other share one twin. This
# runs after the balancing, which measures each branch's mean arrival:
# before it, the twins moved that mean and the delay buffers' 30 ps steps,
# which put the port registers 38 ps earlier (scratch run on top-17's
# placement).
set far_sink 70.0
set far_group 20.0
set far_count 0
set leaf_set [dict create]
foreach tap_net_name $tap_nets {
  foreach driver [leaf_drivers [$block findNet $tap_net_name]] {
    dict set leaf_set [$driver getName] $driver
  }
}
dict for {leaf_name leaf} $leaf_set {
  if { ![string match clkbuf_* $leaf_name] } {
    continue
  }
  lassign [inst_xy $leaf] leaf_x leaf_y
  set leaf_net [[$leaf findITerm Y] getNet]
  set far {}
  foreach iterm [net_loads $leaf_net] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [inst_xy $inst] x y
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
    set name ${leaf_name}_far$far_count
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

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the balance
set arrivals [group_arrivals]
dict for {name arrival} $arrivals {
  puts [format "After balancing %-9s %7.1f ps" $name $arrival]
}
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

save_stage $::env(TOP_BUILD)/clock_tree.odb

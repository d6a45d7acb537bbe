# Floorplan and scan check

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
}
proc stop {message} {
  puts "FAIL: $message"
  puts "check_floorplan: FAIL"
  exit 1
}

# Targets of each level
# Pin sides list port patterns. Layers count up from M1.
set targets {
  rcal_chain {
    start_utilization 0.60
    placed_utilization 0.75
    keep_out {}
    top_layer 5
    pin_layers {M4 M5}
    supply_pin_layer M5
    sides {
      left {clk_dp rst_dp_n rst_half_n test_mode tx_in_*}
      right {tx_out_* orx_* slot_strobe stat_* ld_* sts_* scan_en scan_in* scan_out*}
    }
    middle_pins {clk_dp left}
    chains 4
    chain_limit 1000
    macro_orients {}
  }
  rcal_top {
    start_utilization 0.52
    placed_utilization 0.70
    keep_out {north_east 20 20}
    top_layer 7
    pin_layers {M4 M5 M6 M7}
    supply_pin_layer M9
    sides {
      left {clk_dp scan_clk tx_in*}
      right {tx_out* orx* half_phase}
      bottom {cfg_* rpt_* slot_strobe rst_* test_mode scan_en scan_in* scan_out* qtr_phase}
    }
    middle_pins {clk_dp left scan_clk left}
    chains 8
    chain_limit 1000
    macro_orients {R0 MX MY R180}
  }
}

# Read the block and its flow settings
if {![info exists ::env(CHECK_LEVEL)] || ![dict exists $targets $::env(CHECK_LEVEL)]} {
  stop "set CHECK_LEVEL to one of [dict keys $targets]"
}
set level $::env(CHECK_LEVEL)
set target [dict get $targets $level]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$level/3_3_place.odb"}]
if {![file readable $odb_file]} {
  stop "cannot read $odb_file"
}
if {![file readable flow/$level/settings.tcl]} {
  stop "cannot read flow/$level/settings.tcl"
}
puts "Checking $odb_file against the $level targets"
source flow/$level/settings.tcl
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# Utilization
puts "Checking utilization"
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  fail "the block does not record its starting utilization"
} elseif {abs([$start getValue] - [dict get $target start_utilization]) > 0.01} {
  fail [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * [$start getValue]}] \
    [expr {100 * [dict get $target start_utilization]}]]
} else {
  pass [format "starting utilization %.1f%%" [expr {100 * [$start getValue]}]]
}

# Sum the cell area without physical-only cells
# Fill, decap, tap and end cap cells have no signal pins. The starting
# utilization and the flow's reports leave them out, so this sum does too.
set cell_area 0.0
set unplaced 0
set physical_only {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $physical_only $master_name]} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    dict set physical_only $master_name [expr {!$signal_pins && ![$master isBlock]}]
  }
  if {[dict get $physical_only $master_name]} {
    incr physical_count
  } elseif {[$master isBlock] || [$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts "Leaving $physical_count physical-only cells out of the cell area"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Measure the top over its column
# The top's utilization is its own cells and SRAMs over the column east of
# the chains, less the keep-out, as its floorplan records the starting
# figure. The column starts one column gap (1.08 um) east of the chains.
set chain_area 0.0
set chain_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcal_chain"} {
    set chain_area [expr {$chain_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    set east [microns [[$inst getBBox] xMax]]
    if {$chain_east eq "" || $east > $chain_east} {
      set chain_east $east
    }
  }
}
set die [$block getDieArea]
if {$chain_east ne ""} {
  set column_x0 [expr {$chain_east + 1.08}]
  set keep_out_area 0.0
  if {[llength [dict get $target keep_out]]} {
    lassign [dict get $target keep_out] - keep_out_width keep_out_height
    set keep_out_area [expr {$keep_out_width * $keep_out_height}]
  }
  set measured_area [expr {([microns [$die xMax]] - $column_x0) * [microns [$die dy]] - $keep_out_area}]
  set measured_cells [expr {$cell_area - $chain_area}]
  set measured_name [format "a %.2f um wide column less %.0f um2 of keep-out" \
    [expr {[microns [$die xMax]] - $column_x0}] $keep_out_area]
} else {
  set measured_area $core_area
  set measured_cells $cell_area
  set measured_name [format "a %.2f x %.2f um core" [microns [$core dx]] [microns [$core dy]]]
}
set placed_utilization [expr {$measured_area > 0 ? $measured_cells / $measured_area : 0}]
if {$measured_area <= 0} {
  fail "the block has no core or column"
} elseif {$placed_utilization > [dict get $target placed_utilization]} {
  fail [format "placed utilization %.1f%% of %s, limit %.0f%%" [expr {100 * $placed_utilization}] \
    $measured_name [expr {100 * [dict get $target placed_utilization]}]]
} else {
  pass [format "placed utilization %.1f%% of %s" [expr {100 * $placed_utilization}] $measured_name]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# Keep-out
puts "Checking the keep-out"
set keep_out [dict get $target keep_out]
if {![llength $keep_out]} {
  pass "no keep-out at this level"
} else {
  lassign $keep_out corner width height
  set x0 [expr {[$die xMax] - round($width * $dbu)}]
  set y0 [expr {[$die yMax] - round($height * $dbu)}]
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside instances lie in the $corner keep-out"
  } else {
    pass "no instance in the $corner keep-out"
  }
  set blocked {}
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked [layer_number [[$box getTechLayer] getName]]
    }
  }
  for {set layer 1} {$layer <= [dict get $target top_layer]} {incr layer} {
    if {$layer ni $blocked} {
      fail "M$layer is not blocked over the $corner keep-out"
    }
  }
}

# Pin sides
puts "Checking pin sides and layers"
set side_of {}
dict for {side patterns} [dict get $target sides] {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        dict set side_of [$bterm getName] $side
      }
    }
  }
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $side_of $name]} {
    fail "port $name has no side in the targets"
    incr wrong
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    incr wrong
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch [dict get $side_of $name] {
        left { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        right { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        top { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$on_edge} {
        fail "port $name is not on the [dict get $side_of $name] edge"
        incr wrong
      }
      if {$layer ni [dict get $target pin_layers]} {
        fail "port $name is on $layer"
        incr wrong
      }
    }
  }
}
foreach {name side} [dict get $target middle_pins] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set along [expr {$side in {left right} ? ([$box yMin] + [$box yMax]) / 2 - [$die yMin] : ([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set length [expr {$side in {left right} ? [$die dy] : [$die dx]}]
  if {abs($along - $length / 2) > 2 * $dbu} {
    fail [format "%s lies %.1f um from the middle of its edge" $name [microns [expr {abs($along - $length / 2)}]]]
  } else {
    pass "$name at the middle of the $side edge"
  }
}
if {!$wrong} {
  pass "[llength [$block getBTerms]] ports on their sides and layers"
}

# Macros
puts "Checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set orients [dict get $target macro_orients]
if {![llength $orients]} {
  if {[llength $macros]} {
    fail "[llength $macros] macros at a level that has none"
  } else {
    pass "no macros at this level"
  }
} else {
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $orients} {
      fail "macro [$inst getName] is [$inst getOrient], not one of $orients"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] leaves the core"
    }
  }
  pass "[llength $macros] macros checked"
}

# Scan chains
puts "Checking scan chains"
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_synchronizer {inst} {
  return [expr {[string match DFFASR* [[$inst getMaster] getName]] ||
    [regexp {\.(stage_n|rst_out_n)(\$|\[|$)} [$inst getName]]}]
}
proc is_partition {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [dict exists $::targets [$master getName]]}]
}

# List the loads behind a net and its repeaters
# Each load is {port bterm inverted} or {pin iterm inverted}, where inverted
# counts the inverters on the way modulo two. Repair may chain a dozen
# repeaters or more, so the walk keeps no depth limit and visits each net
# once.
proc loads_through_repeaters {net} {
  set loads {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm $inverted]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend loads [list pin $iterm $inverted]
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        lappend loads [list pin $iterm $inverted]
        continue
      }
      lappend queue [$output getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
    }
  }
  return $loads
}

# Find the next scan input, hardened chain's scan input or scan output
proc next_stage {net} {
  set found {}
  foreach load [loads_through_repeaters $net] {
    lassign $load kind object
    if {$kind eq "port"} {
      if {[string match scan_out* [$object getName]]} {
        lappend found [list port [$object getName]]
      }
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_partition $inst] && [string match scan_in* $pin]} {
      lappend found [list partition $object]
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  } elseif {[is_register $inst] && ![is_synchronizer $inst]} {
    lappend plain_flops $inst
  }
}
set dividers 0
foreach inst [$block getInsts] {
  if {[string match *u_bypass.u_mux [$inst getName]]} {
    incr dividers
  }
}
if {[llength $plain_flops] > $dividers} {
  fail "[llength $plain_flops] plain flip-flops, but only $dividers dividers may stay out of the chains"
} else {
  pass "only the $dividers divider flip-flops stay out of the chains"
}

# Count the scan ports
# Each hardened chain's scan chains pass straight through their own pair of
# this level's ports, beside this level's own chains.
set scan_inputs {}
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs $index
  } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    incr scan_outputs
  }
}
set partitions {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} {
    continue
  }
  lappend partitions $inst
  set partition_chains [dict get $targets [[$inst getMaster] getName] chains]
  for {set k 0} {$k < $partition_chains} {incr k} {
    dict set partition_pins [list [$inst getName] "scan_in\[$k\]"] 0
  }
}
set own_chains [dict get $target chains]
set expected_ports [expr {$own_chains + [dict size $partition_pins]}]
set port_summary "$own_chains chains of $level"
if {[llength $partitions]} {
  append port_summary " and [dict size $partition_pins] through [llength $partitions] hardened chains"
}
if {[llength $scan_inputs] != $expected_ports} {
  fail "[llength $scan_inputs] scan inputs, target $expected_ports: $port_summary"
} elseif {$scan_outputs != $expected_ports} {
  fail "$scan_outputs scan outputs, target $expected_ports: $port_summary"
} else {
  pass "$expected_ports scan inputs and outputs: $port_summary"
}

# Trace each chain from its scan input
# A pass-through chain must run from its scan input to a hardened chain's
# scan input, and from that chain's scan output to the scan output of the
# same index, with only repeaters on the way.
set stitched 0
foreach index [lsort -integer $scan_inputs] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  set through ""
  while {1} {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      fail "chain $index breaks after $length flops ([llength $found] next stages)"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "partition"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set key [list [$inst getName] $pin]
      if {$length || $through ne ""} {
        fail "chain $index reaches [$inst getName] $pin after $length flops, not straight from scan_in\[$index\]"
        break
      }
      if {![dict exists $partition_pins $key]} {
        fail "chain $index reaches [$inst getName] $pin, which is none of its chains"
        break
      }
      if {[dict get $partition_pins $key]} {
        fail "chain $index reaches [$inst getName] $pin a second time"
        break
      }
      dict set partition_pins $key 1
      set output_pin [string map {scan_in scan_out} $pin]
      set output [$inst findITerm $output_pin]
      if {$output eq "NULL"} {
        fail "chain $index: [$inst getName] has no $output_pin"
        break
      }
      set through "[$inst getName] $pin and $output_pin"
      set net [$output getNet]
      continue
    }
    if {$through ne ""} {
      fail "chain $index meets [$object getName] after passing through $through"
      break
    }
    if {[dict get $scan_flops $object]} {
      fail "chain $index meets [$object getName] a second time"
      break
    }
    dict set scan_flops $object 1
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$through ne ""} {
    if {$end ne "scan_out\[$index\]"} {
      fail "chain $index passes through $through but ends on $end"
    } else {
      pass "chain $index: scan_in\[$index\] through $through to $end"
    }
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends on $end"
  }
  incr stitched $length
  if {$length > [dict get $target chain_limit]} {
    fail "chain $index has $length flops, limit [dict get $target chain_limit]"
  }
  if {$last ne "" && [is_synchronizer $last]} {
    fail "chain $index ends on synchronizer stage [$last getName]"
  }
  pass "chain $index: $length flops from scan_in\[$index\] to $end"
}
if {$stitched != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - $stitched}] scan flops are in no chain"
} else {
  pass "all $stitched scan flops are in a chain"
}
set unreached {}
dict for {key reached} $partition_pins {
  if {!$reached} {
    lappend unreached [join $key]
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] scan inputs of hardened chains are reached from no scan input: [join $unreached {, }]"
} elseif {[dict size $partition_pins]} {
  pass "all [dict size $partition_pins] scan inputs of hardened chains are reached"
}

# Follow scan_en to every scan flop and hardened chain
# Repeaters on the way may be buffers or inverters. A pin behind an odd
# number of inverters sees scan_en inverted and does not count.
set enable_port [$block findBTerm scan_en]
set enabled 0
set inverted 0
set enabled_partitions 0
if {$enable_port ne "NULL"} {
  foreach load [loads_through_repeaters [$enable_port getNet]] {
    lassign $load kind object odd
    if {$kind ne "pin"} {
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {$pin eq "SE" && [dict exists $scan_flops $inst]} {
      if {$odd} {
        incr inverted
      } else {
        incr enabled
      }
    } elseif {$pin eq "scan_en" && [is_partition $inst]} {
      if {$odd} {
        incr inverted
      } else {
        incr enabled_partitions
      }
    }
  }
}
if {$enabled != [dict size $scan_flops]} {
  fail "scan_en reaches $enabled of [dict size $scan_flops] scan flops"
} else {
  pass "scan_en reaches every scan flop"
}
if {[llength $partitions] && $enabled_partitions != [llength $partitions]} {
  fail "scan_en reaches $enabled_partitions of [llength $partitions] hardened chains"
} elseif {[llength $partitions]} {
  pass "scan_en reaches all [llength $partitions] hardened chains"
}
if {$inverted} {
  fail "$inverted scan enable pins see scan_en inverted"
}

# Routing layers and supplies
puts "Checking layers and supplies"
set top_layer [dict get $target top_layer]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [layer_number [lindex [split $range -] end]]
  if {$highest > $top_layer} {
    fail "the flow routes $kind nets up to M$highest, limit M$top_layer"
  } else {
    pass "$kind routing up to M$highest"
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "no special net $supply"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list [dict get $target supply_pin_layer]]} {
    fail "$supply pins are on {$layers}, target [dict get $target supply_pin_layer]"
  } else {
    pass "$supply pins on $layers"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins of cells are unconnected"
} else {
  pass "every cell supply pin is connected"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"

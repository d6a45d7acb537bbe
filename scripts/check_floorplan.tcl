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
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {$cell_area / $core_area}]
if {$core_area <= 0} {
  fail "the block has no core"
} elseif {$placed_utilization > [dict get $target placed_utilization]} {
  fail [format "placed utilization %.1f%%, limit %.0f%%" [expr {100 * $placed_utilization}] \
    [expr {100 * [dict get $target placed_utilization]}]]
} else {
  pass [format "placed utilization %.1f%% of a %.2f x %.2f um core" [expr {100 * $placed_utilization}] \
    [microns [$core dx]] [microns [$core dy]]]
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

# Follow a net through repeaters to the next scan input or scan output
proc next_stage {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      lappend found {*}[next_stage [$output getNet] [expr {$depth + 1}]]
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

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs $index
  }
}
if {[llength $scan_inputs] != [dict get $target chains]} {
  fail "[llength $scan_inputs] scan inputs, target [dict get $target chains]"
}
set stitched 0
foreach index [lsort -integer $scan_inputs] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set found [next_stage $net 0]
    if {[llength $found] != 1} {
      fail "chain $index breaks after $length flops ([llength $found] next stages)"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      set end $object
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
  incr stitched $length
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends on $end"
  }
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

# Scan enable reaches every scan flop from its port through repeaters only
set enable_port [$block findBTerm scan_en]
set enabled 0
proc enable_loads {net depth} {
  set count 0
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
      incr count
    } elseif {[is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      incr count [enable_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $count
}
if {$enable_port ne "NULL"} {
  set enabled [enable_loads [$enable_port getNet] 0]
}
if {$enabled != [dict size $scan_flops]} {
  fail "scan_en reaches $enabled of [dict size $scan_flops] scan flops"
} else {
  pass "scan_en reaches every scan flop"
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

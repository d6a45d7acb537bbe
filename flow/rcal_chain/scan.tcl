# rcal_chain scan chains

source flow/rcal_chain/settings.tcl
open_stage $build_dir/2_2_pdn.odb $func_sdc $vt_list
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Spread the cells without pins
# The chains are stitched in placement order, so the cells need positions
# first. The pins are placed afterwards, next to the chains' ends.
global_placement -skip_io -density $place_density

# Find the divider flip-flop
# It stays a plain flip-flop outside the chains.
set muxes [get_cells *u_bypass.u_mux]
if {[llength $muxes] != 1} {
  error "expected one divider bypass mux, found [llength $muxes]"
}
set divider [divider_register [sta::sta_to_db_inst [lindex $muxes 0]]]
puts "Divider flip-flop [$divider getName] stays out of the chains"

# Replace the other DFFHQN flip-flops by their scan twins
# Reset synchronizer stages are DFFASRHQN and are never candidates.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> strength vt]} {
    continue
  }
  if {$inst eq $divider} {
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus PLACED
  dict for {pin_name net} $nets {
    [$scan_inst findITerm $pin_name] connect $net
  }
  lappend flops $scan_inst
}
global_connect
set flop_count [llength $flops]
puts "Replaced $flop_count flip-flops by scan flip-flops"

# Split the flops into four bands, north to south
set chain_count 4
set max_length 1000
if {$flop_count > $chain_count * $max_length} {
  error "$flop_count scan flops do not fit $chain_count chains of $max_length"
}
proc center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set by_height {}
foreach inst $flops {
  lappend by_height [list [center $inst y] [center $inst x] $inst]
}
set by_height [lsort -integer -decreasing -index 0 $by_height]

# Find or make a port's net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set enable_net [port_net $block scan_en]

# The flip-flops of the divided clock
# all_registers finds them through the generated clock of the divider.
set half_flops [dict create]
foreach cell [all_registers -clock clk_half -cells] {
  dict set half_flops [[sta::sta_to_db_inst $cell] getName] 1
}
if {[dict size $half_flops] == 0} {
  error "found no clk_half flip-flops"
}
puts "[dict size $half_flops] flip-flops on clk_half"
proc is_clk_dp {inst} {
  global half_flops
  expr {![dict exists $half_flops [$inst getName]]}
}

# Stitch each band
# A chain runs west along the upper half of its band and back east along
# the lower half, so both of its ends lie near its pins on the east edge.
# SDFH has only QN, so the data inverts at every stage.
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set westward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set eastward [lsort -integer -increasing -index 1 [lrange $band $half end]]

  # Start and end on clk_dp flip-flops
  # The chain's timing views relate its ports to the clk_dp pin only, so a
  # scan port on a clk_half flip-flop would have no arc at the top. The
  # nearest clk_dp flop in stitching order moves to each end.
  set order [concat $westward $eastward]

  # Group the flip-flops by clock
  # A scan input fed from the other clock's tree needs hold buffers for the
  # skew between the trees: at FF the clk_half sinks clock about 100 ps
  # after the clk_dp sinks in functional mode, and earlier in the shift
  # mode. Stitched by position alone, the chain crossed between the clocks
  # at every turn, and the hold sessions of the clean run of da97a91 put
  # 1,074 hold buffers among the 2,725 cells of the east edge (x > 205 um,
  # y 25 to 46 um), which global routing then overflowed (487). The chain
  # takes its clk_dp flip-flops in stitching order, then its clk_half
  # flip-flops, then its last clk_dp flip-flop, so it crosses twice.
  set dp_entries {}
  set half_entries {}
  foreach entry $order {
    if {[is_clk_dp [lindex $entry 2]]} {
      lappend dp_entries $entry
    } else {
      lappend half_entries $entry
    }
  }
  if {[llength $dp_entries] >= 2} {
    set order [concat [lrange $dp_entries 0 end-1] $half_entries [lrange $dp_entries end end]]
  }
  set head [lsearch -exact -index 3 [lmap entry $order { concat $entry [is_clk_dp [lindex $entry 2]] }] 1]
  if {$head < 0} {
    error "scan chain $chain has no clk_dp flip-flop"
  }
  set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  set marks [lmap entry $order { is_clk_dp [lindex $entry 2] }]
  set tail [expr {[llength $marks] - 1 - [lsearch -exact [lreverse $marks] 1]}]
  if {$tail == 0} {
    error "scan chain $chain has only one clk_dp flip-flop"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  if {![is_clk_dp [lindex $order 0 2]] || ![is_clk_dp [lindex $order end 2]]} {
    error "scan chain $chain does not start and end on clk_dp flip-flops"
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Drive the chain's output port through its own buffer
  # The RTL ties scan_out low until the chains exist, so the tie goes.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$chain"]
  $buffer setLocation {*}[[lindex $order end 2] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net$chain"]
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net

  set length [expr {$last - $first + 1}]
  puts "Chain $chain: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  puts $report "chain $chain length $length first [[lindex $order 0 2] getName] last [[lindex $order end 2] getName] (both clk_dp)"
}
close $report
global_connect

save_stage $build_dir/3_1_scan.odb

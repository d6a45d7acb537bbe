# Top scan chains

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Spread the cells
# The chains are stitched in placement order, so the cells need positions.
# The channels stay open here: with them blocked, this placement diverged
# (GPL-0305) on the netlist of 6def47f, at an overflow of 0.22, while it
# converged with them open and left 18 of 47,010 cells in the channels.
global_placement -skip_io -density 0.60

# Find the divider flip-flops
# Both stay plain flip-flops outside the chains. The chains' own
# registers sit inside the hardened blocks and are not seen here.
set dividers {}
foreach mux [get_cells *u_bypass.u_mux] {
  lappend dividers [divider_register [sta::sta_to_db_inst $mux]]
}
if { [llength $dividers] != 2 } {
  error "expected the two divider flip-flops, found [llength $dividers]"
}
foreach divider $dividers {
  puts "Divider flip-flop [$divider getName] stays out of the chains"
}

# Replace every other DFFHQN by its scan twin
# The reset synchronizers' stages stay plain flip-flops outside the chains.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> strength vt] } {
    continue
  }
  if { $inst in $dividers } {
    continue
  }
  if { [string match *u_clock_reset.u_*_sync.* [$inst getName]] } {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${strength}_ASAP7_75t_$vt] $name]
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

# Split the flops into eight columns, west to east
# The top's scan ports are the eight above the chains' sixteen.
set chain_count 8
set first_port 16
set max_length 1000
if { $flop_count > $chain_count * $max_length } {
  error "$flop_count scan flops do not fit $chain_count chains of $max_length"
}
set by_x {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend by_x [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
}
set by_x [lsort -integer -increasing -index 0 $by_x]

# Find or make a port's net
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set enable_net [port_net $block scan_en]

# Stitch each column
# A chain runs north along the west half of its column and back south
# along the east half, so both ends lie near the scan pins on the south
# edge. SDFH has only QN, so the data inverts at every stage.
set report [open $::env(TOP_BUILD)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr { $first_port + $chain }]
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set column [lrange $by_x $first $last]
  set half [expr { [llength $column] / 2 }]
  set northward [lsort -integer -increasing -index 1 [lrange $column 0 [expr { $half - 1 }]]]
  set southward [lsort -integer -decreasing -index 1 [lrange $column $half end]]

  set previous [port_net $block "scan_in\[$port\]"]
  foreach entry [concat $northward $southward] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${port}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Move the scan output onto the last flop
  # The RTL ties the top's scan outputs low until the chains exist.
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set old_net [$bterm getNet]
  if { $old_net ne "NULL" } {
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous

  set length [expr { $last - $first + 1 }]
  puts "Chain $port: $length flops, scan_in\[$port\] to scan_out\[$port\]"
  puts $report "chain $port length $length first [[lindex $northward 0 2] getName] last [[lindex $southward end 2] getName]"
}
close $report
global_connect

write_db $::env(TOP_BUILD)/scan.odb

# rcal_chain final database, DEF and netlist

source flow/rcal_chain/settings.tcl
read_db $build_dir/5_6_eco.odb
global_connect
check_placement -verbose

# Write the database, the DEF for the GDS and the netlist without fill
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
puts "Wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Count the cells without fill, decap and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set summary [open $report_dir/6_final_summary.txt w]
foreach out [list stdout $summary] {
  puts $out [format "Die %.3f x %.3f um, core %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "Cells %d, area %.1f um2, utilization %.1f%%, SLVT %.1f%%" $cells $area \
    [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}] [expr {100.0 * $slvt / $cells}]]
}
close $summary

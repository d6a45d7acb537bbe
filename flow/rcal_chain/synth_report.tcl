# rcal_chain synthesized size

source flow/rcal_chain/settings.tcl
open_stage $build_dir/1_synth.odb $func_sdc $vt_list
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and flip-flops by threshold voltage
set cells 0
set area 0.0
set flops 0
set by_vt [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  incr cells
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match DFF* $name]} {
    incr flops
  }
  switch -glob $name {
    *_ASAP7_75t_L { dict incr by_vt LVT }
    *_ASAP7_75t_R { dict incr by_vt RVT }
    *_ASAP7_75t_SL { dict incr by_vt SLVT }
  }
}
set slvt_share [expr {100.0 * [dict get $by_vt SLVT] / $cells}]

# Write the summary
set summary [open $report_dir/1_synth_summary.txt w]
foreach out [list stdout $summary] {
  puts $out [format "Synthesized cells %d, area %.1f um2, flip-flops %d" $cells $area $flops]
  dict for {vt count} $by_vt {
    puts $out [format "%-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
}
close $summary

# Hold the Vt mix to its limit
if {$slvt_share > 35.0} {
  puts [format "FAIL: SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
  exit 1
}
puts "Synthesis report complete"

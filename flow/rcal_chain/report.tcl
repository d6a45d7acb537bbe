# rcal_chain placed timing and size

source flow/rcal_chain/settings.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_3_place"}]
open_stage $build_dir/$stage.odb $func_sdc $vt_list
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set failures {}

# Check that every endpoint is constrained
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[regexp -nocase {(warning|error)[^\n]*} $setup_messages line]} {
  lappend failures "check_setup: $line"
}

# Sum the setup slack of each clock's endpoints
proc clock_slack {clock} {
  sta::redirect_string_begin
  report_checks -path_delay max -path_group $clock -format end \
    -group_path_count 100000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {(-?[\d.]+) \((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# Count cells by threshold voltage
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set slvt_share [expr {100.0 * $slvt / $cells}]

# Write the summary
set summary [open $report_dir/${stage}_summary.txt w]
foreach out [list stdout $summary] {
  puts $out "Stage $stage at the slow corner, placement parasitics"
  puts $out [format "Cells %d, area %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $cells $area [expr {100.0 * $area / $core_area}] $slvt_share]
  puts $out [format "%-10s %10s %10s %12s %10s" clock worst_ps wns_ps tns_ps failing]
}
foreach clock {clk_dp clk_half} {
  lassign [clock_slack $clock] worst total count
  if {$worst eq ""} {
    lappend failures "no setup path is captured by $clock"
    continue
  }
  foreach out [list stdout $summary] {
    puts $out [format "%-10s %10.1f %10.1f %12.1f %10d" $clock $worst [expr {min($worst, 0)}] $total $count]
  }
}
close $summary

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/${stage}_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $report_dir/${stage}_endpoints.txt
puts "Wrote $report_dir/${stage}_summary.txt, ${stage}_paths.txt and ${stage}_endpoints.txt"

# Hold the Vt mix to its limit
if {$slvt_share > 35.0} {
  lappend failures [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "Placed timing report complete"

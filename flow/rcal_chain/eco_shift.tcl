# rcal_chain second ECO round, second session: shift hold, then routing

source flow/rcal_chain/settings.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
# The nets that the first session changed have no wires yet and no
# parasitics; the others keep the extraction.
open_stage $build_dir/$::env(ECO_STAGE)_func.odb constraints/rcal_chain.shift.sdc $vt_list {SS FF} \
  $build_dir/$::env(ECO_SOURCE).spef
# Estimate the wires of changed nets at twice the platform's resistance
# The nets that an ECO changes have no extraction until they are routed.
# At the platform's value their estimate read 48 ps of wire delay too
# little on the 20 worst paths of chain-9; at twice the resistance and 7%
# more capacitance all 20 came within 9 ps (chain stage timing correlation).
set_wire_rc -signal -resistance 6.46E-02 -capacitance 1.855E-01

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

set before [eco_snapshot $block]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
eco_legalize $block $before

# Drop the wires of the nets that either session changed
set changed [eco_changed_cells $block $before]
set stream [open $build_dir/$::env(ECO_STAGE)_func_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set inst [$block findInst $name]
  if {$name ne "" && $inst ne "NULL"} {
    lappend changed $inst
  }
}
close $stream
# A round that changed nothing keeps the routed database of the round
# before, with its extraction, and skips routing.
if {[llength $changed] == 0} {
  puts "ECO changed no cell in either session: $::env(ECO_STAGE) is $::env(ECO_SOURCE) unchanged"
  # Date the copies now: file copy keeps the source's date, older than
  # this round's functional session, and make would run the round again.
  foreach suffix {odb spef} {
    file copy -force $build_dir/$::env(ECO_SOURCE).$suffix $build_dir/$::env(ECO_STAGE).$suffix
    file mtime $build_dir/$::env(ECO_STAGE).$suffix [clock seconds]
  }
  exit
}
set dropped [eco_drop_wires $block $changed]
puts "ECO changed [llength $changed] cells in both sessions; $dropped nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/$::env(ECO_STAGE)_congestion.rpt

# Fill
filler_placement $filler_cells
check_placement -verbose
# Route, again while the router stops on pins without access or leaves
# violations (eco_route, flow/common/eco.tcl)
eco_route $block $report_dir/$::env(ECO_STAGE)_drc.rpt

save_stage $build_dir/$::env(ECO_STAGE).odb
extract_routed $rcx_rules $cut_resistance $build_dir/$::env(ECO_STAGE).spef

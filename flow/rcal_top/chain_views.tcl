# Chain views for the top

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/view_derates.tcl

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output,
# which hides hold at the top.
set corner $::env(CHAIN_CORNER)
set view [dict get {SS slow TT typ FF fast} $corner]
set out_dir $::env(TOP_BUILD)/chain

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file [kit_liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $file
}
read_db $::env(CHAIN_ODB)
read_sdc $::env(CHAIN_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Propagate the clocks once the block has its tree
# The view then carries the chain's insertion delay on its clock pin, which
# the top's tree is balanced against. A placed block keeps ideal clocks.
set clock_net [[[ord::get_db_block] findBTerm clk_dp] getNet]
if { [llength [$clock_net getITerms]] < 50 } {
  set_propagated_clock [all_clocks]
  puts "Clock tree found, clocks propagated"
}

# Write the abstract and the DEF for the stand-in GDS once, from the slow
# session
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/rcal_chain.lef
  write_def $out_dir/rcal_chain.def
}
report_clock_latency -clocks clk_dp
write_timing_model -library_name rcal_chain_$view -cell_name rcal_chain $out_dir/rcal_chain_$view.lib

# Give the setup and hold arcs the constraints' derates
# write_timing_model leaves the derates out, and the top derates only the
# view's delay arcs (flow/common/view_derates.tcl).
derate_check_arcs $out_dir/rcal_chain_$view.lib
puts "Wrote the $view view of rcal_chain"

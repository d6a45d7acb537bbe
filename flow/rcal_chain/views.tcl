# rcal_chain hand-off views at one corner

# Each corner is written in a session of its own: with several corners
# loaded, every timing view would get the slow clock to output, which hides
# hold at the top.
source flow/rcal_chain/settings.tcl
source flow/common/view_derates.tcl
set corner $::env(VIEW_CORNER)
set view [dict get {SS slow TT typ FF fast} $corner]
# VIEW_SOURCE names another routed stage, such as 5_2_route before the
# ECO, and VIEW_DIR the folder for its views
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set view_dir $build_dir/[expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
file mkdir $view_dir

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file [kit_liberty_files $corner $vt_list] {
  read_liberty $file
}
read_db $build_dir/$source.odb

# Extract and read the parasitics
# The kit has one set of extraction rules, so the corners differ only in
# their Liberty.
extract_routed $rcx_rules $cut_resistance $view_dir/rcal_chain_$view.spef
read_spef $view_dir/rcal_chain_$view.spef

# Read the constraints without port drivers
# The timing model counts an input's driving cell into every arc, the
# clock's too, so the view SDC leaves set_driving_cell out.
set ::clock_tree_built 1
read_constraints $view_dir/rcal_chain.views.sdc
report_clock_latency -clocks clk_dp
write_timing_model -library_name rcal_chain_$view -cell_name rcal_chain $view_dir/rcal_chain_$view.lib
puts "Wrote $view_dir/rcal_chain_$view.lib"

# Give the setup and hold arcs the constraints' derates
# write_timing_model leaves the derates out, and the top derates only the
# view's delay arcs (flow/common/view_derates.tcl).
derate_check_arcs $view_dir/rcal_chain_$view.lib

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rcal_chain.lef
  puts "Wrote $view_dir/rcal_chain.lef"
}

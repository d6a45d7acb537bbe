# rcal_chain timing repair and detailed placement

source flow/rcal_chain/settings.tcl
open_stage $build_dir/3_2_global_place.odb $func_sdc $vt_list
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# Case analysis holds scan_en and test_mode constant, which keeps their nets
# out of the repair, though scan_en reaches every scan flop. Both are freed
# for it, and the constraints are read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
read_constraints $func_sdc

# Repair setup
# The margin is held back for the clock tree's skew and the routed wires.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold the Vt mix
# Timing repair swaps cells to SLVT wherever it helps a little. SLVT cells
# whose output keeps 200 ps of setup slack go back to LVT, which holds SLVT
# well under its 35% share and costs those paths a few ps each.
set relaxed {}
foreach inst [get_cells *] {
  if {![regsub {_ASAP7_75t_SL$} [get_property $inst ref_name] {_ASAP7_75t_L} lvt_cell]} {
    continue
  }
  set slack ""
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack ne "" && $slack >= $slvt_slack_floor} {
    lappend relaxed [list $inst $lvt_cell]
  }
}
foreach entry $relaxed {
  lassign $entry inst lvt_cell
  replace_cell $inst [lindex [get_lib_cells */$lvt_cell] 0]
}
puts "Moved [llength $relaxed] SLVT cells with slack to LVT"
report_worst_slack -max

# Legalize, then repair setup again on the legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build_dir/3_3_place.odb

# rcal_top timing view at one corner and mode

# Read the corner's cells, register file and chain views
set view_corners [dict get {SS slow TT typical FF fast} $::env(VIEW_CORNER)]
source flow/rcal_top/views.tcl

# Read the final layout, its parasitics and the mode's constraints
# The functional views' constraints hold the dividers' bypass muxes against
# test_mode on purpose, which STA-1521 reports at every timing update.
suppress_message STA 1521
open_clocked_stage $::env(VIEW_ODB) $::env(VIEW_SPEF)

# Drop the derates
# write_timing_model leaves every derate out of the view, the register
# files' 10% too, so the session drops them before it measures anything.
unset_timing_derate
report_clock_latency

# Give each divider's bypass the divider's delay
# The functional views' constraints hold the dividers' muxes on their clk_dp
# input (constraints/rcal_top.views.sdc). Each mux's clk_dp arc gets the
# delay from that input to the mux output through the divider, as timed
# with the bypass released, so that the divided registers keep their
# functional clock arrival.
if { $::env(VIEW_MODE) eq "func" } {
  set muxes [get_cells -quiet {*u_half_divider.u_bypass.u_mux *u_qtr_divider.u_bypass.u_mux}]
  if { [llength $muxes] != 2 } {
    error "found [llength $muxes] divider bypass muxes, not 2"
  }

  # Release the bypass
  set bypass_high [get_pins -of_objects $muxes -filter "name == B2"]
  set bypass_low [get_pins -of_objects $muxes -filter "name == A2"]
  unset_case_analysis [concat $bypass_high $bypass_low]

  # Write each divider's delay from B1 to Y
  set sdf [open $::env(VIEW_SDF) w]
  puts $sdf "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DESIGN \"rcal_top\")"
  puts $sdf "  (PROGRAM \"flow/handoff/top_timing.tcl\")\n  (DIVIDER /)\n  (TIMESCALE 1ps)"
  foreach mux $muxes {
    set name [get_full_name $mux]
    set output [get_pins $name/Y]
    set root [get_pins $name/B1]
    set delays {}
    foreach side {min max} {
      set through [get_property $output arrival_${side}_rise]
      set bypass [get_property $root arrival_${side}_rise]
      if { $through eq "" || $bypass eq "" } {
        error "$name: no rising arrival at Y through the divider or at B1"
      }
      lappend delays [format %.3f [expr { $through - $bypass }]]
    }
    puts "$name: divider delay [join $delays { to }] ps, B1 to Y"
    puts $sdf "  (CELL (CELLTYPE \"[get_property [get_lib_cells -of_objects $mux] name]\")"
    puts $sdf "    (INSTANCE [regsub -all {[^A-Za-z0-9_]} $name {\\&}])"
    puts $sdf "    (DELAY (ABSOLUTE (IOPATH B1 Y ([join $delays ::]) ()))))"
  }
  puts $sdf ")"
  close $sdf

  # Hold the bypass again and annotate it
  set_case_analysis 1 $bypass_high
  set_case_analysis 0 $bypass_low
  read_sdf $::env(VIEW_SDF)
  puts "Wrote and read $::env(VIEW_SDF)"
  report_clock_latency
}

# Write the view
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name rcal_top $::env(VIEW_LIB)
puts "Wrote $::env(VIEW_LIB)"

# Top detailed route

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/grt.odb
set report_dir $::env(TOP_BUILD)/reports

# Fill the rows
# Fillers go in before the router, so that it sees their rails.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $::env(TOP_BUILD)/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so there
# is nothing to repair. The check still runs, so that a rule added later is
# seen.
check_antennas -report_file $report_dir/5_2_route_antennas.rpt

save_stage $::env(TOP_BUILD)/routed.odb

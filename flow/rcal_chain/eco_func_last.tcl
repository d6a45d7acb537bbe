# rcal_chain last ECO round, functional session

# Repair setup without rebuffering
# In the clean run of d5f2c2c this round's setup repair stopped with
# RSZ-0074 ("found route to 1 pins, expected 2") while rebuffering net
# _31322_, whose incremental global route, built from its detailed wires,
# reached one of its two loads. It did so with the global routes brought up
# to date after the slew repair as well. The round runs the functional
# session unchanged, except that its setup repair sizes, swaps and clones
# cells and inserts no buffers.
rename repair_timing eco_repair_timing_all_moves
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering
  }
  eco_repair_timing_all_moves {*}$args
}
# Repair only a database that misses
# In the clean run of cc91e5f (chain-17) this round read the third round's
# extracted database at +1.83 ps setup (its sign-off, on the same
# database, read +1.835 ps, hold +9.9 ps and no slew or load violation),
# yet its 60 ps margin worked on 300 endpoints, resized 1,664 cells and
# stopped the session on congestion (GRT-0116). The margin is there for the
# wires of the cells that a repair changes, which have no extraction yet;
# a database that already meets setup, hold, slew and load on its own
# extraction needs no repair. The session's first timing report comes
# right after the database and its extraction are read: there the round
# keeps the database of the round before, less its fillers, and changes
# no cell; the shift session then repairs only shift hold.
rename report_checks eco_report_checks_all
proc report_checks {args} {
  eco_report_checks_all {*}$args
  rename report_checks {}
  rename eco_report_checks_all report_checks
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "Last round's input: worst setup slack [format %.2f $setup], worst hold slack [format %.2f $hold]\
    (the kit's time unit, ps), $slew slew and $cap load violations"
  if { $setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 } {
    puts "The round before meets setup, hold, slew and load: $::env(ECO_STAGE)_func is $::env(ECO_SOURCE) unchanged"
    # Without its fillers, as a repairing session leaves it, so that the
    # shift session's hold buffers find free sites (with the fillers kept,
    # its legalization failed on one buffer, DPL-0036)
    remove_fillers
    save_stage $::build_dir/$::env(ECO_STAGE)_func.odb
    close [open $::build_dir/$::env(ECO_STAGE)_func_cells.txt w]
    exit
  }
}
source flow/rcal_chain/eco_func.tcl

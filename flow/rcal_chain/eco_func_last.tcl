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
source flow/rcal_chain/eco_func.tcl

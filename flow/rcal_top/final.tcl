# Top final database

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/eco_final.odb
set block [ord::get_db_block]

# Detach the outputs that drive no load
# A leaf buffer of the clock tree to the port registers lost its loads in
# the ECO sessions of top-21 and kept a net with no load and no wire, which
# the flat tables cannot annotate. Such a cell stays, as the tree builder's
# dummy loads do, with its output unconnected. The chains' unused outputs
# keep their nets.
set detached 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 || [$net getWire] ne "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]
       && ![[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    puts "Detaching [[[lindex $iterms 0] getInst] getName], whose net [$net getName] has no load"
    odb::dbNet_destroy $net
    incr detached
  }
}
puts "Detached $detached outputs that drove no load"

# Join every new cell to the supplies
global_connect
check_placement -verbose
write_db $::env(TOP_BUILD)/final.odb
puts "Wrote $::env(TOP_BUILD)/final.odb"

# Write the netlist without fill, decap and taps, for the netlist
# simulations and the flat timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] \
      || [string match DECAP* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_BUILD)/final.v
puts "Wrote $::env(TOP_BUILD)/final.v"

# Write the DEF for the layout without the keep-out's obstructions
# They only steer the tools, and the stream would draw them as metal.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(TOP_BUILD)/final.def
puts "Wrote $::env(TOP_BUILD)/final.def"

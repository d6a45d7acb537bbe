# Top final database

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/eco.odb
set block [ord::get_db_block]

# Join every new cell to the supplies
global_connect
check_placement -verbose
write_db $::env(TOP_BUILD)/final.odb
puts "Wrote $::env(TOP_BUILD)/final.odb"

# Write the DEF for the layout without the keep-out's obstructions
# They only steer the tools, and the stream would draw them as metal.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(TOP_BUILD)/final.def
puts "Wrote $::env(TOP_BUILD)/final.def"

# Top final database

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/eco_last_electrical.odb
set block [ord::get_db_block]

# Remove the cells that drive nothing
# The RTL ties the top's own scan outputs low through a buffer. The scan
# stage moves each port onto its chain's last flop, which left the tie and
# its buffer driving a net that still bore the port's name, and the netlist
# then had two drivers on each of those ports (sign-off structure, top-9).
# A buffer, inverter or tie whose output reaches no pin and no port goes,
# and so do the cells that then drive nothing.
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|TIE|HB)} $master_name] } {
      continue
    }
    # The tree builder's dummy loads drive nothing by design, and their
    # clock wires would be left as stubs (M1 minimum area, top-10)
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        set on_clock 1
      }
    }
    if { $on_clock } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output eq "" } {
      continue
    }
    set net [$output getNet]
    if { $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1) } {
      continue
    }
    puts "Removing $master_name [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "Removed $removed cells that drove nothing"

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

# Top power grid

source [file dirname [info script]]/views.tcl
read_db $::env(TOP_BUILD)/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails in the column, strip and channels, mesh up to M9
# M8 and M9 carry only power. Via arrays between M6 and M7 and between M8
# and M9 get wider cut pitches, because pdngen's default arrays break the
# cut spacing of V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 spread the bumps' current over the die. At 1.6 um every
# 21.6 um a net's mesh had 5.4 ohm a square, and the column's corner far
# from a bump dropped 5% (top-12). Straps of 1.9 um, under the kit's 2 um
# limit, every 7.2 um give 1.5 ohm a square.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.6 -pitch 7.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.6 -pitch 7.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Chains: their M5 supply pins take vias from the M6 straps above
# The core's M5 straps stop 0.27 um short of a chain's north and south
# edges. With 0.54 um, the rail of the channel's last row, 0.58 um from the
# chain, got no via to its straps and was fed only along the rows, 223 um
# of M1 and M2 (15.5% of drop in top-12).
define_pdn_grid -macro -name chain -cells rcal_chain -voltage_domains CORE \
  -grid_over_boundary -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid chain -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply bars
define_pdn_grid -macro -name sram -cells fakeregfile_64x64 -voltage_domains CORE \
  -grid_over_boundary -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check each net
# Cells are not placed yet, so only the grid, rails and macros are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(TOP_BUILD)/pdn_$net.rpt
}

write_db $::env(TOP_BUILD)/pdn.odb

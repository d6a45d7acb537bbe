# rcal_chain taps and power grid

source flow/rcal_chain/settings.tcl
open_stage $build_dir/2_1_floorplan.odb $func_sdc $vt_list

# Insert taps and end caps
# A tap every 25 um keeps every cell within the kit's 30 um of one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# M1 and M2 follow the rows, and M5 straps every 5.4 um carry the supply
# pins. The top's M6 straps cross them and connect there, so the chain has
# no ring.
define_pdn_grid -name chain -voltage_domains CORE -pins M5
add_pdn_stripe -grid chain -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid chain -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid chain -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid chain -layers {M1 M2}
add_pdn_connect -grid chain -layers {M2 M5}
pdngen

save_stage $build_dir/2_2_pdn.odb

# Top floorplan

source [file dirname [info script]]/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design rcal_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap { value grid } {
  expr { ceil($value / $grid - 1e-6) * $grid }
}

proc master_size { inst } {
  global dbu
  set master [$inst getMaster]
  list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]
}

# Collect chains, memories and the top's own cell area
set chains {}
set srams {}
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    rcal_chain { lappend chains $inst }
    fakeregfile_64x64 { lappend srams $inst }
    default {
      set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
      incr cell_count
      if { [string match *_SL [$master getName]] } {
        incr slvt_count
      }
    }
  }
}
puts [format "Top cells %d (plan 17000), SLVT %.1f%%" $cell_count [expr { 100.0 * $slvt_count / $cell_count }]]
if { [llength $chains] != 4 || [llength $srams] != 10 } {
  error "expected 4 chains and 10 SRAMs, found [llength $chains] and [llength $srams]"
}
set chains [lsort -dictionary -command { apply { { a b } {
  string compare -nocase [$a getName] [$b getName] } } } $chains]
lassign [master_size [lindex $chains 0]] chain_width chain_height
lassign [master_size [lindex $srams 0]] sram_width sram_height
set sram_area [expr { 10 * $sram_width * $sram_height }]
puts [format "Top cell area %.0f um2, SRAMs %.0f um2, chain %.3f x %.3f um" \
  $cell_area $sram_area $chain_width $chain_height]

# Fixed margins in um
# The core edge leaves room for the port buffers, the strip holds the
# TX-in buffers and the clock root, and the middle channel carries the
# buffers of the three clock trunks to the column.
set edge 1.08
set strip 6.48
set column_gap 1.08
set channel_outer 3.24
set channel_middle 5.4
set channel_limit 12.0
set keepout 20.0
set utilization 0.52
set aspect 1.5

# Column rows across its SRAMs
# An accumulator pair and the fitter pair beside it in the south band set
# the narrowest column: halo, SRAM, accumulator logic, SRAM, halos, SRAM,
# fitter wiring, SRAM, halo and the core edge, with 1 um for snapping.
set halo_x 1.08
set halo_y 0.54
set accumulator_gap 14.04
set fitter_gap 5.4
set column_min [expr { 4 * $sram_width + $accumulator_gap + $fitter_gap + 4 * $halo_x + $edge + 1.0 }]

# Size the column for the utilization target
# The column spans the full height, so with x0 its west edge and H = W / 1.5
# its width C solves C * (x0 + C) / 1.5 = area / 0.52 + keep-out.
set chain_x [snap [expr { $edge + $strip }] 0.432]
set column_x0 [expr { $chain_x + $chain_width + $column_gap }]
set column_need [expr { ($cell_area + $sram_area) / $utilization + $keepout * $keepout }]
set column_width [expr { (-$column_x0 + sqrt($column_x0 * $column_x0 + 4 * $aspect * $column_need)) / 2 }]
set column_width [expr { max($column_width, $column_min) }]
set column_fit $column_width
set height_area [expr { ($column_x0 + $column_width) / $aspect }]
set height_stack [expr { 2 * $edge + 4 * $chain_height + 2 * $channel_outer + $channel_middle }]
# The height goes to the nearest row, which keeps the column within 0.1%
# of its utilization target.
set derived_height [expr { round(max($height_area, $height_stack + 0.2) / 0.27) * 0.27 }]
# The outline is fixed at the height that this derivation gives for the
# chain's fixed outline of 222.426 x 46.710 um and 8,015 um2 of top cells and
# SRAMs (top-17), so that the grid and the bump feed points in the sign-off
# configuration stay with it. A synthesis that moves the column more than a
# point from 52% stops here.
set die_height 205.47
set die_width [expr { $aspect * $die_height }]
set column_width [expr { $die_width - $column_x0 }]
set column_utilization [expr { ($cell_area + $sram_area) / ($column_width * $die_height - $keepout * $keepout) }]
puts [format "Fixed outline height %.2f um, derived %.2f um; column utilization %.2f%%" \
  $die_height $derived_height [expr { 100 * $column_utilization }]]
if { abs($column_utilization - $utilization) > 0.01 } {
  error [format "the column's utilization %.2f%% is more than a point from 52%%" [expr { 100 * $column_utilization }]]
}
if { $die_height < $height_stack + 0.2 } {
  error [format "the chains' stack needs %.2f um, more than the outline's %.2f um" $height_stack $die_height]
}

# Give spare height to the channels, up to 12 um each
# Snapping the chains to the M4 tracks takes up to 0.2 um of it. What the
# channels cannot take is left empty at the north and south edges.
set spare [expr { $die_height - $height_stack - 0.2 }]
set channel_add [expr { min($spare / 3, $channel_limit - $channel_middle) }]
set channel_outer [expr { $channel_outer + $channel_add }]
set channel_middle [expr { $channel_middle + $channel_add }]
set edge_south [expr { $edge + ($die_height - 2 * $edge - 4 * $chain_height \
  - 2 * $channel_outer - $channel_middle - 0.2) / 2 }]
puts [format "Outline %.3f x %.3f um, column %.2f um wide from x = %.2f (at least %.2f)" \
  $die_width $die_height $column_width $column_x0 $column_min]
puts [format "Channels %.2f outer, %.2f middle; stack needs %.2f um, area needs %.2f um" \
  $channel_outer $channel_middle $height_stack $height_area]

# Find the chain height that fills the outline
# Keeping the chain's area and the narrowest column, the stack then meets
# the 3:2 outline with the narrowest channels.
if { $edge_south > $edge + 1.0 || $die_height > $height_area + 1.0 } {
  set fixed_width [expr { $chain_x + $column_gap + $column_fit }]
  set chain_area [expr { $chain_width * $chain_height }]
  set low 10.0
  set high 100.0
  while { $high - $low > 0.01 } {
    set height [expr { ($low + $high) / 2 }]
    set width [expr { $fixed_width + $chain_area / $height }]
    set stack [expr { 2 * $edge + 4 * $height + 2 * ($channel_outer - $channel_add) + $channel_middle - $channel_add }]
    if { $width > $aspect * $stack } {
      set low $height
    } else {
      set high $height
    }
  }
  puts [format "Note: a chain of the same area fills the 3:2 outline at %.2f x %.2f um" \
    [expr { $chain_area / $low }] $low]
}

# Create the outline and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr { $die_width - $edge }] [expr { $die_height - $edge }]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the chains from chain 3 in the south
set chain_y {}
set y $edge_south
foreach inst [lreverse $chains] gap [list 0 $channel_outer $channel_middle $channel_outer] {
  set y [snap [expr { $y + $gap }] 0.048]
  set chain_y [linsert $chain_y 0 $y]
  place_macro -macro_name [$inst getName] -location [list $chain_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.3f, %.3f)" [$inst getName] $chain_x $y]
  set y [expr { $y + $chain_height }]
}

# Close the strips beside the stack's ends to the lower layers
# The core edge leaves about 1.1 um between the die's edge and the first
# and last chain, under the chains' M1 to M5 blockage. A net that comes down
# over a chain into that strip lands its via stack a few nanometres from
# the blockage, and the router cannot repair the spacing (top-20's first
# ECO route). With M2 to M5 closed there, such nets come down beside the
# stack instead. No row or pin lies in the strips.
set stack_x1 [expr { $chain_x + $chain_width }]
set stack_top [expr { [lindex $chain_y 0] + $chain_height }]
foreach strip [list [list $chain_x 0 $stack_x1 [lindex $chain_y 3]] \
                    [list $chain_x $stack_top $stack_x1 $die_height]] {
  if { [lindex $strip 3] - [lindex $strip 1] > 2 * $edge } {
    error "a strip beside the chain stack is [expr { [lindex $strip 3] - [lindex $strip 1] }] um high"
  }
  foreach layer {M2 M3 M4 M5} {
    create_obstruction -region $strip -layer $layer
  }
}
puts "Closed M2 to M5 in the strips south and north of the chain stack"

# Sort the memories
# Each accumulator's two SRAMs carry its chain's number in their names, and
# the fitter's two carry fit.
set fitter_srams {}
set band_srams [dict create]
foreach inst [lsort -dictionary -command { apply { { a b } {
  string compare -nocase [$a getName] [$b getName] } } } $srams] {
  set name [$inst getName]
  if { [string match -nocase *fit* $name] } {
    lappend fitter_srams $inst
  } elseif { [regexp {(\d)} $name -> band] } {
    dict lappend band_srams $band $inst
  } else {
    error "cannot assign $name to a chain band or to the fitter"
  }
}

# Place each accumulator's pair beside its chain
# The first SRAM is mirrored so that the pin edges of the pair face each
# other, with the accumulator logic between them.
# The first SRAM's halo starts at the column's west edge or up to one grid
# step west of it, never east: pdngen leaves the M1 and M2 rails of a gap
# between the chains' grid halo and the SRAM's halo unfed when no M5 strap
# pair fits in it (PDN-0179 on a 0.378 um gap).
set sram_a_x [expr { floor(($column_x0 + $halo_x) / 0.432 + 1e-6) * 0.432 }]
puts [format "First accumulator SRAM at x = %.3f um, its halo from %.3f um" $sram_a_x [expr { $sram_a_x - $halo_x }]]
set sram_b_x [snap [expr { $sram_a_x + $sram_width + $accumulator_gap }] 0.432]
if { $sram_b_x + $sram_width + $halo_x > $die_width - $keepout } {
  error "accumulator SRAMs reach the keep-out"
}
for { set band 0 } { $band < 4 } { incr band } {
  set y [expr { round(([lindex $chain_y $band] + ($chain_height - $sram_height) / 2) / 0.048) * 0.048 }]
  lassign [dict get $band_srams $band] sram_a sram_b
  place_macro -macro_name [$sram_a getName] -location [list $sram_a_x $y] -orientation MY
  place_macro -macro_name [$sram_b getName] -location [list $sram_b_x $y] -orientation R0
  $sram_a setPlacementStatus FIRM
  $sram_b setPlacementStatus FIRM
}

# Place the fitter's pair at the south end of the column
# They face each other in the east half, next to the south pins.
set fitter_b_x [expr { floor(($die_width - $edge - $halo_x - $sram_width) / 0.432) * 0.432 }]
set fitter_a_x [expr { floor(($fitter_b_x - $fitter_gap - $sram_width) / 0.432) * 0.432 }]
set fitter_y [snap [expr { $edge + $halo_y }] 0.048]
if { $fitter_a_x < $sram_b_x + $sram_width + 2 * $halo_x } {
  error "fitter SRAMs overlap the accumulator SRAMs"
}
lassign $fitter_srams fitter_a fitter_b
place_macro -macro_name [$fitter_a getName] -location [list $fitter_a_x $fitter_y] -orientation MY
place_macro -macro_name [$fitter_b getName] -location [list $fitter_b_x $fitter_y] -orientation R0
$fitter_a setPlacementStatus FIRM
$fitter_b setPlacementStatus FIRM

# Block the spare margins beside the chain stack
# Where the 3:2 outline is taller than the stack, the rows north and south
# of it would draw the column's logic away from the column. The blockages
# are soft, so that repair buffers on long wires may still use them. The
# channels stay open, because the column alone is too small for the
# placer's density once the buffers are in.
set margin_east [expr { $column_x0 - $column_gap }]
set stack_south [expr { [lindex $chain_y 3] - $halo_y }]
set stack_north [expr { [lindex $chain_y 0] + $chain_height + $halo_y }]
if { $stack_south > 2 * $edge } {
  create_blockage -soft -region [list $edge $edge $margin_east $stack_south]
}
if { $stack_north < $die_height - 2 * $edge } {
  create_blockage -soft -region [list $edge $stack_north $margin_east [expr { $die_height - $edge }]]
}

# Block the monitor's corner
# Rows that reach it are shortened, so that no tap or endcap lands there.
set keepout_x [expr { $die_width - $keepout }]
set keepout_y [expr { $die_height - $keepout }]
set keepout_box [list $keepout_x $keepout_y $die_width $die_height]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout_box -layer $layer
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > $keepout_y * $dbu } {
    set site [$row getSite]
    set sites [expr { int(($keepout_x * $dbu - [$box xMin]) / [$site getWidth]) }]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Cut rows around the macros and add taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Split tie cells per load
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Pin regions
# TX in enters on the west level with its chain, TX out and ORX leave on
# the east, and the packet, reset and test pins sit under the column.
proc edge_range { low high } {
  format "%.3f-%.3f" $low $high
}

proc port_names { pattern } {
  lsort -dictionary [lmap port [get_ports $pattern] { get_property $port name }]
}
set middle [expr { $die_height / 2 }]
set_io_pin_constraint -pin_names {clk_dp scan_clk} -region left:[edge_range [expr { $middle - 1 }] [expr { $middle + 1 }]]
set_io_pin_constraint -pin_names half_phase -region right:[edge_range [expr { $middle - 1 }] [expr { $middle + 1 }]]
for { set k 0 } { $k < 4 } { incr k } {
  set low [expr { [lindex $chain_y $k] + 1 }]
  set high [expr { min([lindex $chain_y $k] + $chain_height - 1, $die_height - $keepout - 1) }]
  set_io_pin_constraint -group -order -region left:[edge_range $low $high] \
    -pin_names [concat tx_in${k}_valid [port_names tx_in${k}_data*]]
  set_io_pin_constraint -group -order -region right:[edge_range $low $high] \
    -pin_names [concat tx_out${k}_valid [port_names tx_out${k}_data*]]
  set_io_pin_constraint -group -order -region right:[edge_range $low $high] \
    -pin_names [concat orx${k}_valid [port_names orx${k}_data*]]
}
set south [edge_range [expr { $column_x0 + 1 }] [expr { $die_width - $edge }]]
set_io_pin_constraint -group -order -region bottom:$south \
  -pin_names [concat cfg_valid cfg_ready [port_names cfg_data*] qtr_phase]
set_io_pin_constraint -group -order -region bottom:$south \
  -pin_names [concat rpt_valid rpt_ready [port_names rpt_data*]]
set_io_pin_constraint -region bottom:$south \
  -pin_names [concat slot_strobe rst_dp_n rst_half_n rst_qtr_n test_mode scan_en \
    [port_names scan_in*] [port_names scan_out*]]
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:* \
  -exclude right:[edge_range [expr { $die_height - $keepout - 1 }] $die_height]

# Report and record the utilization of the column
set column_area [expr { $column_width * $die_height - $keepout * $keepout }]
set column_utilization [expr { ($cell_area + $sram_area) / $column_area }]
puts [format "Column utilization %.1f%% (%.0f um2 of cells and SRAMs in %.0f um2)" \
  [expr { 100 * $column_utilization }] [expr { $cell_area + $sram_area }] $column_area]
odb::dbDoubleProperty_create $block start_utilization $column_utilization

write_db $::env(TOP_BUILD)/floorplan.odb

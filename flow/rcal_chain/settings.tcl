# rcal_chain flow settings

source flow/common/kit.tcl
source flow/common/dividers.tcl

set design rcal_chain
set build_dir [expr {[info exists ::env(CHAIN_BUILD_DIR)] ? $::env(CHAIN_BUILD_DIR) : "build/rcal_chain"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Cells
# LVT comes first, so it gives the flops and the clock buffers.
set vt_list {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Constraints
set func_sdc constraints/rcal_chain.func.sdc

# Layers
# The chain routes on M1 to M5. The top crosses it on M6 and M7.
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
# Cells start at 60% of the core. A target density of 0.78 packs each
# pipeline stage's logic closer than 0.68 did (placed WNS -52 ps against
# -58 ps) and still leaves the repair buffers room at the block's edges.
set place_density 0.78

# Timing repair
# Setup is repaired 20 ps beyond zero at placement, for the clock tree's
# skew and the routed wires that come later.
set setup_margin 20

# SLVT cells with at least this much setup slack (ps) return to LVT
set slvt_slack_floor 200

# Clock tree
# LVT buffers, like the flops.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set divider_inverter INVx3_ASAP7_75t_L

# Tree budgets at SS from the clk_dp pin (ps)
set skew_limit 80
set insertion_limit {clk_dp 595 clk_half 714}

# Timing repair after the tree
# Hold is repaired 10 ps beyond the 8 ps of uncertainty, for the top's flat
# timing, which reads hold inside a block a few ps worse than alone.
set tree_setup_margin 10
set hold_margin 10

# The ECO on the extracted block keeps 5 ps of setup for the sign-off
# extraction, which is the same but for the cells that the ECO moved.
set eco_setup_margin 5
# The second round's setup margin: the first round's own estimate read
# +5.0 ps where the sign-off extraction gave -24.4 ps.
set eco2_setup_margin 30

# Routing
# Fill and decap cells go in before detailed routing, so that the router
# keeps its wires clear of their shapes.
set route_adjustment 0.25
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Extraction
# The technology LEF gives the cuts no resistance, so they take the
# platform's estimates, as the sign-off extraction does.
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8}

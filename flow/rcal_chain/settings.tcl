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

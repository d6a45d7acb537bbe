# rcal_top flow settings

# Layers
# The top routes signals up to M7 and crosses the chains on M6 and M7. M8
# and M9 carry only the grid.
set signal_layers M2-M7
set clock_layers M4-M7

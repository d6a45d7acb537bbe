# Abstract of a final layout

read_db $::env(VIEW_ODB)

# Write the abstract
# Every layer that the block uses is obstructed whole, so that the level
# above routes nothing over the block.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "Wrote $::env(VIEW_LEF)"

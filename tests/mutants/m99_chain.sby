# Load words at CHAIN_STATUS in the chain

[tasks]
proof
selftest

[options]
mode prove
depth 8
selftest: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang rcal_pkg.sv rcal_chain_settings.sv rcal_knot_table.sv m99_chain.sv --top m99_chain_miter
selftest: read_slang rcal_pkg.sv rcal_chain_settings.sv rcal_knot_table.sv m99_chain.sv --top m99_chain_miter -G EXTRA_ADDRESS=8'h43
prep -top m99_chain_miter

[files]
../../rtl/rcal_pkg.sv
../../rtl/rcal_chain_settings.sv
../../rtl/rcal_knot_table.sv
m99_chain.sv

# Fitter sequencer after an empty-mask refit

[tasks]
proof
selftest

[options]
mode prove
proof: depth 8
selftest: depth 16
selftest: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang rcal_fitter_pkg.sv rcal_fitter_sequencer.sv rcal_fitter_sequencer_m90.sv m90_sequencer.sv --top m90_sequencer_miter
selftest: read_slang rcal_fitter_pkg.sv rcal_fitter_sequencer.sv rcal_fitter_sequencer_m90.sv m90_sequencer.sv --top m90_sequencer_miter -G CHAIN_ALWAYS=1
prep -top m90_sequencer_miter

[files]
../../rtl/rcal_fitter_pkg.sv
../../rtl/rcal_fitter_sequencer.sv
../../build/mutants/src/rcal_fitter_sequencer_m90.sv
m90_sequencer.sv

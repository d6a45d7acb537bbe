# Window shift bound taken at a start

[tasks]
proof
selftest

[options]
mode prove
depth 10
selftest: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang rcal_pkg.sv rcal_window.sv rcal_window_m17.sv m17_window.sv --top m17_window_miter
selftest: read_slang rcal_pkg.sv rcal_window.sv rcal_window_m17.sv m17_window.sv --top m17_window_miter -G STABLE_SHIFTS=0
prep -top m17_window_miter

[files]
../../rtl/rcal_pkg.sv
../../rtl/rcal_window.sv
../../build/mutants/src/rcal_window_m17.sv
m17_window.sv

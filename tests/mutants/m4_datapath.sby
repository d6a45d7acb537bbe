# Lane 1 results in the fitter datapath

[tasks]
proof
selftest

[options]
mode prove
proof: depth 2
selftest: depth 6
selftest: expect fail

[engines]
# Z3: Yices had not finished the induction step after ten minutes.
smtbmc z3

[script]
proof: read_slang rcal_pkg.sv rcal_fitter_pkg.sv rcal_fp_fma.sv rcal_fp_recip.sv rcal_fp_less.sv rcal_fitter_datapath.sv m4_datapath.sv --top m4_datapath_miter
selftest: read_slang rcal_pkg.sv rcal_fitter_pkg.sv rcal_fp_fma.sv rcal_fp_recip.sv rcal_fp_less.sv rcal_fitter_datapath.sv m4_datapath.sv --top m4_datapath_miter -G MUTANT_ALIKE=0
hierarchy -top m4_datapath_miter
cutpoint m4_datapath_miter/w:*.result0 m4_datapath_miter/w:*.result1 m4_datapath_miter/w:*.result_r
prep -top m4_datapath_miter
setundef -init -zero

[files]
../../rtl/rcal_pkg.sv
../../rtl/rcal_fitter_pkg.sv
../../rtl/rcal_fp_fma.sv
../../rtl/rcal_fp_recip.sv
../../rtl/rcal_fp_less.sv
../../rtl/rcal_fitter_datapath.sv
m4_datapath.sv

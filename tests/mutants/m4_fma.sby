# Lane results below the normal range

[tasks]
mutant
operands
special
selftest

[options]
mode prove
depth 4
selftest: expect fail

[engines]
smtbmc yices

[script]
mutant: read_slang rcal_fp_fma.sv rcal_fp_fma_m4.sv rcal_fp_to_fixed.sv m4_fma.sv --top m4_mutant_miter
operands: read_slang rcal_fp_fma.sv rcal_fp_fma_m4.sv rcal_fp_to_fixed.sv m4_fma.sv --top m4_operands_miter
special: read_slang rcal_fp_fma.sv rcal_fp_fma_m4.sv rcal_fp_to_fixed.sv m4_fma.sv --top m4_special_check
selftest: read_slang rcal_fp_fma.sv rcal_fp_fma_m4.sv rcal_fp_to_fixed.sv m4_fma.sv --top m4_operands_miter -G RELATED_EXPONENT=8'd1
mutant: prep -top m4_mutant_miter
operands: prep -top m4_operands_miter
special: prep -top m4_special_check
selftest: prep -top m4_operands_miter

[files]
../../rtl/rcal_fp_fma.sv
../../build/mutants/src/rcal_fp_fma_m4.sv
../../rtl/rcal_fp_to_fixed.sv
m4_fma.sv

include = "signoff/rcal_chain.limits.toml"
design = "designs/rcal_chain.json"

[[mode]]
name = "func"
sdc = ["constraints/rcal_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcal_chain.shift.sdc"]

# The build folder; -D build=FOLDER judges another run of the flow
[vars]
build = "build/rcal_chain"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flops and stitches the chains after synthesis"

# Port budgets, shares of the top's budgets (block specification, Port budgets)
[[timing.port]]
name = ["tx_in_data*", "tx_in_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["tx_out_data*", "tx_out_valid"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["orx_*", "slot_strobe", "ld_*", "rst_dp_n", "rst_half_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["stat_*", "sts_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# Shift windows, from the top's (block specification, Port budgets)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

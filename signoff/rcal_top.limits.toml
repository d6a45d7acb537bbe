kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = ["clk_dp"]
modes = ["func"]
period_ns = 0.8138

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.6276

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.2552

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["tx_in*", "slot_strobe"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["orx*"]
modes = ["func"]
input_ns = [0.0, 0.815]

[[timing.port]]
name = ["tx_out*", "half_phase", "qtr_phase"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["cfg_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 1.460]
output_ns = [0.0, 1.460]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_refit_cycles"
max = 4000

[[goal]]
figure = "bench_tx_latency_cycles"
max = 15

[[goal]]
figure = "bench_tx_missed_samples"
max = 0

[[goal]]
figure = "die_area_um2"
max = 64250

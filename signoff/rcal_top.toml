include = "signoff/rcal_top.limits.toml"
design = "design.json"

# The top's layout holds about 50,000 cells of its own and the stand-in
# layouts of four chains, so every tool gets three times its usual time.
patience = 3

# The chain flow hands off its abstract, timing views and layout here. A
# run on views written elsewhere names their folder with -D chain_views=.
[vars]
chain_views = "build/rcal_chain/views"

[files]
synth = "build/rcal_top/synth.v"
odb = "build/rcal_top/final.odb"
gds = "build/rcal_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcal_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcal_top.shift.sdc"]

# Test ports
# The specification budgets only the functional ports. In function, the scan
# ports are bounded to one clk_dp period without a budget; in shift, the
# tester keeps 2 ns each way of the 10 ns period.
[[timing.port]]
name = ["scan_in*", "tx_in*", "orx*", "slot_strobe", "cfg_data*", "cfg_valid", "rpt_ready"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "tx_out*", "half_phase", "qtr_phase", "cfg_ready", "rpt_data*", "rpt_valid"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Reset pins
# Each pin is sampled by its own two-stage synchronizer on the root clock.
[[crossing]]
scheme = "synchroniser"
from = ["rst_dp_n", "rst_half_n", "rst_qtr_n"]
reason = "asynchronous reset pins, each into its own two-stage clk_dp synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_chain*.scan_in"]
modes = ["func"]
reason = "the chains' scan inputs pass straight from the top's pins to the chains' scan flops, which the functional mode's scan enable (held at 0) keeps from sampling them; they move only in the shift mode"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.sv"]

[[macro]]
name = "rcal_chain"
lef = "$chain_views/rcal_chain.lef"
gds = "$chain_views/rcal_chain.gds"
lib = { slow = "$chain_views/rcal_chain_slow.lib", typical = "$chain_views/rcal_chain_typ.lib", fast = "$chain_views/rcal_chain_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's own scan chains are stitched on the placed database, while the chains' scan ports pass straight through in the RTL"

# Bumps
# Bumps of 16 um stand on a staggered array over the M9 straps. VDD bumps
# sit on every other strap pair and VSS bumps on the pairs between, each
# rail's bumps 43.2 um apart in both directions, with the VSS rows shifted
# by half a pitch. Each bump feeds its strap at three points under the pad.
# make top-bumps writes these lines from the grid.
[power]
sources.VDD = [
  ["M9", 8.280, 15.600], ["M9", 8.280, 21.600], ["M9", 8.280, 27.600],
  ["M9", 8.280, 58.800], ["M9", 8.280, 64.800], ["M9", 8.280, 70.800],
  ["M9", 8.280, 102.000], ["M9", 8.280, 108.000], ["M9", 8.280, 114.000],
  ["M9", 8.280, 145.200], ["M9", 8.280, 151.200], ["M9", 8.280, 157.200],
  ["M9", 8.280, 188.400], ["M9", 8.280, 194.400], ["M9", 8.280, 200.400],
  ["M9", 51.480, 15.600], ["M9", 51.480, 21.600], ["M9", 51.480, 27.600],
  ["M9", 51.480, 58.800], ["M9", 51.480, 64.800], ["M9", 51.480, 70.800],
  ["M9", 51.480, 102.000], ["M9", 51.480, 108.000], ["M9", 51.480, 114.000],
  ["M9", 51.480, 145.200], ["M9", 51.480, 151.200], ["M9", 51.480, 157.200],
  ["M9", 51.480, 188.400], ["M9", 51.480, 194.400], ["M9", 51.480, 200.400],
  ["M9", 94.680, 15.600], ["M9", 94.680, 21.600], ["M9", 94.680, 27.600],
  ["M9", 94.680, 58.800], ["M9", 94.680, 64.800], ["M9", 94.680, 70.800],
  ["M9", 94.680, 102.000], ["M9", 94.680, 108.000], ["M9", 94.680, 114.000],
  ["M9", 94.680, 145.200], ["M9", 94.680, 151.200], ["M9", 94.680, 157.200],
  ["M9", 94.680, 188.400], ["M9", 94.680, 194.400], ["M9", 94.680, 200.400],
  ["M9", 137.880, 15.600], ["M9", 137.880, 21.600], ["M9", 137.880, 27.600],
  ["M9", 137.880, 58.800], ["M9", 137.880, 64.800], ["M9", 137.880, 70.800],
  ["M9", 137.880, 102.000], ["M9", 137.880, 108.000], ["M9", 137.880, 114.000],
  ["M9", 137.880, 145.200], ["M9", 137.880, 151.200], ["M9", 137.880, 157.200],
  ["M9", 137.880, 188.400], ["M9", 137.880, 194.400], ["M9", 137.880, 200.400],
  ["M9", 181.080, 15.600], ["M9", 181.080, 21.600], ["M9", 181.080, 27.600],
  ["M9", 181.080, 58.800], ["M9", 181.080, 64.800], ["M9", 181.080, 70.800],
  ["M9", 181.080, 102.000], ["M9", 181.080, 108.000], ["M9", 181.080, 114.000],
  ["M9", 181.080, 145.200], ["M9", 181.080, 151.200], ["M9", 181.080, 157.200],
  ["M9", 181.080, 188.400], ["M9", 181.080, 194.400], ["M9", 181.080, 200.400],
  ["M9", 224.280, 15.600], ["M9", 224.280, 21.600], ["M9", 224.280, 27.600],
  ["M9", 224.280, 58.800], ["M9", 224.280, 64.800], ["M9", 224.280, 70.800],
  ["M9", 224.280, 102.000], ["M9", 224.280, 108.000], ["M9", 224.280, 114.000],
  ["M9", 224.280, 145.200], ["M9", 224.280, 151.200], ["M9", 224.280, 157.200],
  ["M9", 224.280, 188.400], ["M9", 224.280, 194.400], ["M9", 224.280, 200.400],
  ["M9", 267.480, 15.600], ["M9", 267.480, 21.600], ["M9", 267.480, 27.600],
  ["M9", 267.480, 58.800], ["M9", 267.480, 64.800], ["M9", 267.480, 70.800],
  ["M9", 267.480, 102.000], ["M9", 267.480, 108.000], ["M9", 267.480, 114.000],
  ["M9", 267.480, 145.200], ["M9", 267.480, 151.200], ["M9", 267.480, 157.200],
  ["M9", 267.480, 188.400], ["M9", 267.480, 194.400], ["M9", 267.480, 200.400],
]
sources.VSS = [
  ["M9", 26.680, 37.200], ["M9", 26.680, 43.200], ["M9", 26.680, 49.200],
  ["M9", 26.680, 80.400], ["M9", 26.680, 86.400], ["M9", 26.680, 92.400],
  ["M9", 26.680, 123.600], ["M9", 26.680, 129.600], ["M9", 26.680, 135.600],
  ["M9", 26.680, 166.800], ["M9", 26.680, 172.800], ["M9", 26.680, 178.800],
  ["M9", 69.880, 37.200], ["M9", 69.880, 43.200], ["M9", 69.880, 49.200],
  ["M9", 69.880, 80.400], ["M9", 69.880, 86.400], ["M9", 69.880, 92.400],
  ["M9", 69.880, 123.600], ["M9", 69.880, 129.600], ["M9", 69.880, 135.600],
  ["M9", 69.880, 166.800], ["M9", 69.880, 172.800], ["M9", 69.880, 178.800],
  ["M9", 113.080, 37.200], ["M9", 113.080, 43.200], ["M9", 113.080, 49.200],
  ["M9", 113.080, 80.400], ["M9", 113.080, 86.400], ["M9", 113.080, 92.400],
  ["M9", 113.080, 123.600], ["M9", 113.080, 129.600], ["M9", 113.080, 135.600],
  ["M9", 113.080, 166.800], ["M9", 113.080, 172.800], ["M9", 113.080, 178.800],
  ["M9", 156.280, 37.200], ["M9", 156.280, 43.200], ["M9", 156.280, 49.200],
  ["M9", 156.280, 80.400], ["M9", 156.280, 86.400], ["M9", 156.280, 92.400],
  ["M9", 156.280, 123.600], ["M9", 156.280, 129.600], ["M9", 156.280, 135.600],
  ["M9", 156.280, 166.800], ["M9", 156.280, 172.800], ["M9", 156.280, 178.800],
  ["M9", 199.480, 37.200], ["M9", 199.480, 43.200], ["M9", 199.480, 49.200],
  ["M9", 199.480, 80.400], ["M9", 199.480, 86.400], ["M9", 199.480, 92.400],
  ["M9", 199.480, 123.600], ["M9", 199.480, 129.600], ["M9", 199.480, 135.600],
  ["M9", 199.480, 166.800], ["M9", 199.480, 172.800], ["M9", 199.480, 178.800],
  ["M9", 242.680, 37.200], ["M9", 242.680, 43.200], ["M9", 242.680, 49.200],
  ["M9", 242.680, 80.400], ["M9", 242.680, 86.400], ["M9", 242.680, 92.400],
  ["M9", 242.680, 123.600], ["M9", 242.680, 129.600], ["M9", 242.680, 135.600],
  ["M9", 242.680, 166.800], ["M9", 242.680, 172.800], ["M9", 242.680, 178.800],
  ["M9", 285.880, 37.200], ["M9", 285.880, 43.200], ["M9", 285.880, 49.200],
  ["M9", 285.880, 80.400], ["M9", 285.880, 86.400], ["M9", 285.880, 92.400],
  ["M9", 285.880, 123.600], ["M9", 285.880, 129.600], ["M9", 285.880, 135.600],
  ["M9", 285.880, 166.800], ["M9", 285.880, 172.800], ["M9", 285.880, 178.800],
]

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
# ports are bounded to one clk_dp period without a budget. In shift, the
# tester drives every input 4 to 6 ns after a scan_clk edge and strobes
# every output 2 ns before the next one, within 1 ns, so an output must be
# valid 3 ns before it.
[[timing.port]]
name = ["scan_in*", "tx_in*", "orx*", "slot_strobe", "cfg_data*", "cfg_valid", "rpt_ready"]
modes = ["shift"]
input_ns = [4.0, 6.0]

[[timing.port]]
name = ["scan_out*", "tx_out*", "half_phase", "qtr_phase", "cfg_ready", "rpt_data*", "rpt_valid"]
modes = ["shift"]
output_ns = [0.0, 3.0]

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
# Bumps of 16 um stand in columns 21.6 um apart, VDD and VSS columns
# alternating, each rail's bumps 43.2 um apart in a column, with the VSS
# rows half a pitch from the VDD rows. The east column carries both rails,
# VDD and VSS alternating every 21.6 um, and stands where every bump covers
# two straps of its rail (12.8 um inside the east edge of the fixed outline).
# Each bump feeds every M9 strap of its rail under the pad at three points.
# make top-bumps writes these lines from the grid of the fixed outline
# (308.205 x 205.470 um), and the top's sign-off rule stops when they differ
# from its bumps.toml (scripts/check_bumps.py).
[power]
sources.VDD = [
  ["M9", 293.580, 6.000], ["M9", 293.580, 12.000], ["M9", 293.580, 18.000], ["M9", 300.780, 6.000], ["M9", 300.780, 12.000], ["M9", 300.780, 18.000],
  ["M9", 293.580, 49.200], ["M9", 293.580, 55.200], ["M9", 293.580, 61.200], ["M9", 300.780, 49.200], ["M9", 300.780, 55.200], ["M9", 300.780, 61.200],
  ["M9", 293.580, 92.400], ["M9", 293.580, 98.400], ["M9", 293.580, 104.400], ["M9", 300.780, 92.400], ["M9", 300.780, 98.400], ["M9", 300.780, 104.400],
  ["M9", 293.580, 135.600], ["M9", 293.580, 141.600], ["M9", 293.580, 147.600], ["M9", 300.780, 135.600], ["M9", 300.780, 141.600], ["M9", 300.780, 147.600],
  ["M9", 250.380, 6.000], ["M9", 250.380, 12.000], ["M9", 250.380, 18.000], ["M9", 257.580, 6.000], ["M9", 257.580, 12.000], ["M9", 257.580, 18.000],
  ["M9", 250.380, 49.200], ["M9", 250.380, 55.200], ["M9", 250.380, 61.200], ["M9", 257.580, 49.200], ["M9", 257.580, 55.200], ["M9", 257.580, 61.200],
  ["M9", 250.380, 92.400], ["M9", 250.380, 98.400], ["M9", 250.380, 104.400], ["M9", 257.580, 92.400], ["M9", 257.580, 98.400], ["M9", 257.580, 104.400],
  ["M9", 250.380, 135.600], ["M9", 250.380, 141.600], ["M9", 250.380, 147.600], ["M9", 257.580, 135.600], ["M9", 257.580, 141.600], ["M9", 257.580, 147.600],
  ["M9", 250.380, 178.800], ["M9", 250.380, 184.800], ["M9", 250.380, 190.800], ["M9", 257.580, 178.800], ["M9", 257.580, 184.800], ["M9", 257.580, 190.800],
  ["M9", 207.180, 6.000], ["M9", 207.180, 12.000], ["M9", 207.180, 18.000], ["M9", 214.380, 6.000], ["M9", 214.380, 12.000], ["M9", 214.380, 18.000],
  ["M9", 207.180, 49.200], ["M9", 207.180, 55.200], ["M9", 207.180, 61.200], ["M9", 214.380, 49.200], ["M9", 214.380, 55.200], ["M9", 214.380, 61.200],
  ["M9", 207.180, 92.400], ["M9", 207.180, 98.400], ["M9", 207.180, 104.400], ["M9", 214.380, 92.400], ["M9", 214.380, 98.400], ["M9", 214.380, 104.400],
  ["M9", 207.180, 135.600], ["M9", 207.180, 141.600], ["M9", 207.180, 147.600], ["M9", 214.380, 135.600], ["M9", 214.380, 141.600], ["M9", 214.380, 147.600],
  ["M9", 207.180, 178.800], ["M9", 207.180, 184.800], ["M9", 207.180, 190.800], ["M9", 214.380, 178.800], ["M9", 214.380, 184.800], ["M9", 214.380, 190.800],
  ["M9", 163.980, 6.000], ["M9", 163.980, 12.000], ["M9", 163.980, 18.000], ["M9", 171.180, 6.000], ["M9", 171.180, 12.000], ["M9", 171.180, 18.000],
  ["M9", 163.980, 49.200], ["M9", 163.980, 55.200], ["M9", 163.980, 61.200], ["M9", 171.180, 49.200], ["M9", 171.180, 55.200], ["M9", 171.180, 61.200],
  ["M9", 163.980, 92.400], ["M9", 163.980, 98.400], ["M9", 163.980, 104.400], ["M9", 171.180, 92.400], ["M9", 171.180, 98.400], ["M9", 171.180, 104.400],
  ["M9", 163.980, 135.600], ["M9", 163.980, 141.600], ["M9", 163.980, 147.600], ["M9", 171.180, 135.600], ["M9", 171.180, 141.600], ["M9", 171.180, 147.600],
  ["M9", 163.980, 178.800], ["M9", 163.980, 184.800], ["M9", 163.980, 190.800], ["M9", 171.180, 178.800], ["M9", 171.180, 184.800], ["M9", 171.180, 190.800],
  ["M9", 120.780, 6.000], ["M9", 120.780, 12.000], ["M9", 120.780, 18.000], ["M9", 127.980, 6.000], ["M9", 127.980, 12.000], ["M9", 127.980, 18.000],
  ["M9", 120.780, 49.200], ["M9", 120.780, 55.200], ["M9", 120.780, 61.200], ["M9", 127.980, 49.200], ["M9", 127.980, 55.200], ["M9", 127.980, 61.200],
  ["M9", 120.780, 92.400], ["M9", 120.780, 98.400], ["M9", 120.780, 104.400], ["M9", 127.980, 92.400], ["M9", 127.980, 98.400], ["M9", 127.980, 104.400],
  ["M9", 120.780, 135.600], ["M9", 120.780, 141.600], ["M9", 120.780, 147.600], ["M9", 127.980, 135.600], ["M9", 127.980, 141.600], ["M9", 127.980, 147.600],
  ["M9", 120.780, 178.800], ["M9", 120.780, 184.800], ["M9", 120.780, 190.800], ["M9", 127.980, 178.800], ["M9", 127.980, 184.800], ["M9", 127.980, 190.800],
  ["M9", 77.580, 6.000], ["M9", 77.580, 12.000], ["M9", 77.580, 18.000], ["M9", 84.780, 6.000], ["M9", 84.780, 12.000], ["M9", 84.780, 18.000],
  ["M9", 77.580, 49.200], ["M9", 77.580, 55.200], ["M9", 77.580, 61.200], ["M9", 84.780, 49.200], ["M9", 84.780, 55.200], ["M9", 84.780, 61.200],
  ["M9", 77.580, 92.400], ["M9", 77.580, 98.400], ["M9", 77.580, 104.400], ["M9", 84.780, 92.400], ["M9", 84.780, 98.400], ["M9", 84.780, 104.400],
  ["M9", 77.580, 135.600], ["M9", 77.580, 141.600], ["M9", 77.580, 147.600], ["M9", 84.780, 135.600], ["M9", 84.780, 141.600], ["M9", 84.780, 147.600],
  ["M9", 77.580, 178.800], ["M9", 77.580, 184.800], ["M9", 77.580, 190.800], ["M9", 84.780, 178.800], ["M9", 84.780, 184.800], ["M9", 84.780, 190.800],
  ["M9", 34.380, 6.000], ["M9", 34.380, 12.000], ["M9", 34.380, 18.000], ["M9", 41.580, 6.000], ["M9", 41.580, 12.000], ["M9", 41.580, 18.000],
  ["M9", 34.380, 49.200], ["M9", 34.380, 55.200], ["M9", 34.380, 61.200], ["M9", 41.580, 49.200], ["M9", 41.580, 55.200], ["M9", 41.580, 61.200],
  ["M9", 34.380, 92.400], ["M9", 34.380, 98.400], ["M9", 34.380, 104.400], ["M9", 41.580, 92.400], ["M9", 41.580, 98.400], ["M9", 41.580, 104.400],
  ["M9", 34.380, 135.600], ["M9", 34.380, 141.600], ["M9", 34.380, 147.600], ["M9", 41.580, 135.600], ["M9", 41.580, 141.600], ["M9", 41.580, 147.600],
  ["M9", 34.380, 178.800], ["M9", 34.380, 184.800], ["M9", 34.380, 190.800], ["M9", 41.580, 178.800], ["M9", 41.580, 184.800], ["M9", 41.580, 190.800],
]
sources.VSS = [
  ["M9", 290.080, 27.600], ["M9", 290.080, 33.600], ["M9", 290.080, 39.600], ["M9", 297.280, 27.600], ["M9", 297.280, 33.600], ["M9", 297.280, 39.600],
  ["M9", 290.080, 70.800], ["M9", 290.080, 76.800], ["M9", 290.080, 82.800], ["M9", 297.280, 70.800], ["M9", 297.280, 76.800], ["M9", 297.280, 82.800],
  ["M9", 290.080, 114.000], ["M9", 290.080, 120.000], ["M9", 290.080, 126.000], ["M9", 297.280, 114.000], ["M9", 297.280, 120.000], ["M9", 297.280, 126.000],
  ["M9", 290.080, 157.200], ["M9", 290.080, 163.200], ["M9", 290.080, 169.200], ["M9", 297.280, 157.200], ["M9", 297.280, 163.200], ["M9", 297.280, 169.200],
  ["M9", 268.480, 27.600], ["M9", 268.480, 33.600], ["M9", 268.480, 39.600], ["M9", 275.680, 27.600], ["M9", 275.680, 33.600], ["M9", 275.680, 39.600],
  ["M9", 268.480, 70.800], ["M9", 268.480, 76.800], ["M9", 268.480, 82.800], ["M9", 275.680, 70.800], ["M9", 275.680, 76.800], ["M9", 275.680, 82.800],
  ["M9", 268.480, 114.000], ["M9", 268.480, 120.000], ["M9", 268.480, 126.000], ["M9", 275.680, 114.000], ["M9", 275.680, 120.000], ["M9", 275.680, 126.000],
  ["M9", 268.480, 157.200], ["M9", 268.480, 163.200], ["M9", 268.480, 169.200], ["M9", 275.680, 157.200], ["M9", 275.680, 163.200], ["M9", 275.680, 169.200],
  ["M9", 225.280, 27.600], ["M9", 225.280, 33.600], ["M9", 225.280, 39.600], ["M9", 232.480, 27.600], ["M9", 232.480, 33.600], ["M9", 232.480, 39.600],
  ["M9", 225.280, 70.800], ["M9", 225.280, 76.800], ["M9", 225.280, 82.800], ["M9", 232.480, 70.800], ["M9", 232.480, 76.800], ["M9", 232.480, 82.800],
  ["M9", 225.280, 114.000], ["M9", 225.280, 120.000], ["M9", 225.280, 126.000], ["M9", 232.480, 114.000], ["M9", 232.480, 120.000], ["M9", 232.480, 126.000],
  ["M9", 225.280, 157.200], ["M9", 225.280, 163.200], ["M9", 225.280, 169.200], ["M9", 232.480, 157.200], ["M9", 232.480, 163.200], ["M9", 232.480, 169.200],
  ["M9", 182.080, 27.600], ["M9", 182.080, 33.600], ["M9", 182.080, 39.600], ["M9", 189.280, 27.600], ["M9", 189.280, 33.600], ["M9", 189.280, 39.600],
  ["M9", 182.080, 70.800], ["M9", 182.080, 76.800], ["M9", 182.080, 82.800], ["M9", 189.280, 70.800], ["M9", 189.280, 76.800], ["M9", 189.280, 82.800],
  ["M9", 182.080, 114.000], ["M9", 182.080, 120.000], ["M9", 182.080, 126.000], ["M9", 189.280, 114.000], ["M9", 189.280, 120.000], ["M9", 189.280, 126.000],
  ["M9", 182.080, 157.200], ["M9", 182.080, 163.200], ["M9", 182.080, 169.200], ["M9", 189.280, 157.200], ["M9", 189.280, 163.200], ["M9", 189.280, 169.200],
  ["M9", 138.880, 27.600], ["M9", 138.880, 33.600], ["M9", 138.880, 39.600], ["M9", 146.080, 27.600], ["M9", 146.080, 33.600], ["M9", 146.080, 39.600],
  ["M9", 138.880, 70.800], ["M9", 138.880, 76.800], ["M9", 138.880, 82.800], ["M9", 146.080, 70.800], ["M9", 146.080, 76.800], ["M9", 146.080, 82.800],
  ["M9", 138.880, 114.000], ["M9", 138.880, 120.000], ["M9", 138.880, 126.000], ["M9", 146.080, 114.000], ["M9", 146.080, 120.000], ["M9", 146.080, 126.000],
  ["M9", 138.880, 157.200], ["M9", 138.880, 163.200], ["M9", 138.880, 169.200], ["M9", 146.080, 157.200], ["M9", 146.080, 163.200], ["M9", 146.080, 169.200],
  ["M9", 95.680, 27.600], ["M9", 95.680, 33.600], ["M9", 95.680, 39.600], ["M9", 102.880, 27.600], ["M9", 102.880, 33.600], ["M9", 102.880, 39.600],
  ["M9", 95.680, 70.800], ["M9", 95.680, 76.800], ["M9", 95.680, 82.800], ["M9", 102.880, 70.800], ["M9", 102.880, 76.800], ["M9", 102.880, 82.800],
  ["M9", 95.680, 114.000], ["M9", 95.680, 120.000], ["M9", 95.680, 126.000], ["M9", 102.880, 114.000], ["M9", 102.880, 120.000], ["M9", 102.880, 126.000],
  ["M9", 95.680, 157.200], ["M9", 95.680, 163.200], ["M9", 95.680, 169.200], ["M9", 102.880, 157.200], ["M9", 102.880, 163.200], ["M9", 102.880, 169.200],
  ["M9", 52.480, 27.600], ["M9", 52.480, 33.600], ["M9", 52.480, 39.600], ["M9", 59.680, 27.600], ["M9", 59.680, 33.600], ["M9", 59.680, 39.600],
  ["M9", 52.480, 70.800], ["M9", 52.480, 76.800], ["M9", 52.480, 82.800], ["M9", 59.680, 70.800], ["M9", 59.680, 76.800], ["M9", 59.680, 82.800],
  ["M9", 52.480, 114.000], ["M9", 52.480, 120.000], ["M9", 52.480, 126.000], ["M9", 59.680, 114.000], ["M9", 59.680, 120.000], ["M9", 59.680, 126.000],
  ["M9", 52.480, 157.200], ["M9", 52.480, 163.200], ["M9", 52.480, 169.200], ["M9", 59.680, 157.200], ["M9", 59.680, 163.200], ["M9", 59.680, 169.200],
  ["M9", 9.280, 27.600], ["M9", 9.280, 33.600], ["M9", 9.280, 39.600], ["M9", 16.480, 27.600], ["M9", 16.480, 33.600], ["M9", 16.480, 39.600],
  ["M9", 9.280, 70.800], ["M9", 9.280, 76.800], ["M9", 9.280, 82.800], ["M9", 16.480, 70.800], ["M9", 16.480, 76.800], ["M9", 16.480, 82.800],
  ["M9", 9.280, 114.000], ["M9", 9.280, 120.000], ["M9", 9.280, 126.000], ["M9", 16.480, 114.000], ["M9", 16.480, 120.000], ["M9", 16.480, 126.000],
  ["M9", 9.280, 157.200], ["M9", 9.280, 163.200], ["M9", 9.280, 169.200], ["M9", 16.480, 157.200], ["M9", 16.480, 163.200], ["M9", 16.480, 169.200],
]


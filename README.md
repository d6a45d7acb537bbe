# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after placement](runs/rcal_top_placed.png)

The top after detailed placement (run top-2): the four chains in red, the SRAMs in green, the top's logic in the east column.

## Status

The RTL is complete at full size and the testbench passes. Both levels are placed. The chain meets the placed-timing bound of -41 ps at the slow corner, and the top does not yet. Nothing is routed, so no level is signed off. The bench figures below come from commit `189b58e`. The placement figures come from the runs named in [runs/](runs/README.rst): chain-3 on the chain RTL of commit `f001e03`, and top-2 on the top RTL of commit `6a896e0`, which differs from `189b58e` only in the packet handler's shadow-table reads and BUSY rule. `make ci` passed in a clean checkout of commit `f2a8a60` in 11 minutes.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles | 2,766 (16 knots) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Chain placed slack, `clk_dp` | -41 ps | -3.6 ps | chain-3 | met, no margin |
| Top placed slack, `clk_dp` | -41 ps | -101.0 ps | top-2 | open |
| Top placed slack, `clk_dp` to `clk_half` | -41 ps | -149.6 ps | top-2 | open |
| Chain cells | about 26,000 | 52,368 (synthesis) | chain-3 | open |
| Top cells | about 17,000 | 45,254 (synthesis, own cells) | top-2 | open |
| SLVT share | 35% | 17.3% (chain, placed) | chain-3 | met at the chain |
| Chain starting utilization | 60% | 61.9% | chain-3 | met |
| Setup and hold at SS and FF, routed | 0 ps | not run | | open |
| Insertion delay and skew | 595/714 ps, 80/100 ps | not run | | open |
| Static IR drop | 1% chain, 2% top | not run | | open |
| Flat clock-pair table | every pair positive | not written | | open |
| Divider netlist simulation | in phase | not written | | open |

`signoff/pending` lists every open item with its figure. The mutant check fails before it draws a mutant, because the fitter run gives another result on the RTL as Yosys reads it than in Verilator on the sources. That is not diagnosed yet. The chain and the top are both about twice their cell estimates, so the outline (409.86 by 273.24 um) follows the placed chain (341.2 by 34.02 um at 60%) and `NUM_KNOTS` is still 16.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers and the SRAM model in `rtl/model/` |
| `tb/` | the top-level testbench `rcal_tb` and unit benches in `tb/unit/` |
| `model/` | the reference model, which also writes the bench's case files |
| `tests/` | case files in `tests/cases/` (generated, see `tests/cases/generate.sh`) and the four-state reset check |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the Tcl stages for each level |
| `scripts/` | the floorplan and scan check and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review table |
| `runs/` | the run table and records |

## Tools

The project needs the `signoff` command, OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

```
make ci                 # the test command: what CI runs
make chain-place        # the chain from synthesis to detailed placement
make top-place          # the top through placement (needs the chain's placed database)
tb/run_bench.sh         # every bench run in Verilator
```

The test command is `make ci`. It runs the bench through `signoff run --only lock,design,bench` at both levels, the four-state reset check and its failing case, the chain and fitter unit benches, the chain's flow through global placement with the floorplan check and its failing case, the top's synthesis, and `signoff run --early` at both levels. It closes with a line of the form `ci: N passed, N failed`.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build took over 15 minutes here. Mutants are not in CI yet, because the mutant check fails before it draws a mutant (see Status).

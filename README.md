# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after placement](runs/rcal_top_placed.png)

The top after detailed placement (run top-4): the four chains in red, the SRAMs in green, the top's logic in the east column and the keep-out in its north-east corner.

## Status

The RTL is complete at full size, with the six cases of the plan's second review handled, and the testbench passes all 8 runs. The mutant bars are met at both levels. The chain is routed with no DRC violation, but its timing ECO stopped in detailed routing, so it has no final database and no sign-off run. The top is placed on the previous RTL and is not routed on the final chain. No level is signed off. RTL freeze is not declared.

The bench and mutant figures come from commit `d255d2b`. `make ci` passed on clean checkouts of commits `46240ed` (12.5 minutes) and `cb8cee8` (11 passed, 0 failed). Run chain-5 used the chain RTL of `6def47f`, and run top-4 the top RTL of `99eccad`, which differs from `6def47f` only in the reset net to the chains; the runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 and 17, chain 30 and 17 | signoff mutants | met |
| Chain placed slack, `clk_dp` | -41 ps | +20.2 ps | chain-4 | met |
| Chain routed slack at SS, before ECO | 0 ps | -36.4 ps | chain-5 | open |
| Chain routed hold, before ECO | 0 ps | -0.1 ps | chain-5 | open |
| Chain DRC and antennas after routing | 0 | 0 and 0 | chain-5 | met, not signed off |
| Chain skew and insertion at SS, placed | 80 ps, 595/714 ps | 32.4 ps, 324.5/317.3 ps | chain-5 | met before routing |
| Top placed slack, `clk_dp` | -41 ps | -173.7 ps (chain reset port, fixed in RTL since) | top-4 | open |
| Top placed slack, other clock pairs | -41 ps | +19.6 ps worst | top-4 | met |
| Chain cells | about 26,000 | 50,710 (synthesis, 12 knots) | chain-5 | open |
| Top cells | about 17,000 | 46,491 (synthesis, own cells) | top-4 | open |
| SLVT share | 35% | 10.9% (chain, placed), 18.5% (top, synthesis) | chain-4, top-4 | met |
| Chain starting utilization | 60% | 61.0% | chain-4 | met |
| Top starting utilization | 52% | 49.1% (column less the keep-out) | top-4 | open |
| Setup and hold at SS and FF, signed off | 0 ps | not run | | open |
| Static IR drop | 1% chain, 2% top | not run | | open |
| Flat clock-pair table | every pair positive | script ready, not run on routed data | | open |
| Divider netlist simulation | in phase | passes on synthesized and scan netlists, not run on routed ones | | open |
| Scan shift simulation | every chain | passes on scan netlists, not run on routed ones | | open |

`signoff/pending` lists every open item with its figure. The chain and the top are both about twice their cell estimates. `NUM_KNOTS` is 12, the allowed value nearest the chain's estimate, because the knot table is a small part of the chain. The refit budget of the requirements is stated at 16 knots, so it is also measured there by the fitter's unit bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers and the SRAM model in `rtl/model/` |
| `tb/` | the top-level testbench `rcal_tb` and unit benches in `tb/unit/` |
| `model/` | the reference model, which also writes the bench's case files |
| `tests/` | case files in `tests/cases/` (generated, see `tests/cases/generate.sh`) and the four-state reset check |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the Tcl stages for each level |
| `scripts/` | the floorplan and scan check, the CI script, and the divider, scan and flat timing checks of the final netlists |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review table |
| `runs/` | the run table and records |

## Tools

The project needs the `signoff` command, OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

```
make ci                 # the test command: what CI runs
make chain-all          # the chain from synthesis to GDS and its hand-off views
make top-place          # the top through placement (needs the chain's placed database)
make top-final          # the top to GDS
make signoff            # every level to its hand-off, sign-off runs and the project's own checks
tb/run_bench.sh         # every bench run in Verilator
```

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants` at both levels, the four-state reset check and its failing case, the chain and fitter unit benches, the chain's flow through global placement with the floorplan check and its failing case, the top's synthesis, and `signoff run --early` at both levels. It closes with a line of the form `ci: N passed, N failed`. Coverage joins CI at RTL freeze.

`make signoff` takes hours and stays outside CI. It has not yet run to its end: the chain's ECO and the top's placement on the final RTL stop it (see Status).

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

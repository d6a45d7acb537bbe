# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing (run top-19, 308.205 x 205.470 um): the four chains on the west, the SRAMs and the top's logic in the east column, and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-17).

## Status

Release 1.0 is `c77dc8d`, whose flow is that of `d1efe0e`; the figures below are release 1.0's. Since then `c736684` has changed the flow (below, and [runs/closure9.rst](runs/closure9.rst)), and its clean run has not yet finished. At release 1.0, both levels are signed off by `make signoff` from a clean checkout: in one build folder, begun empty, `signoff run` gave SIGNOFF PASS for `rcal_chain` (28 passed) and for `rcal_top` (30 passed, with `levels` on the chain's report of the same run), and `signoff run --release` passed at both levels on the same layouts (chain: 28 passed; top: 30 passed). The project's own checks passed in the same run: the flat clock-pair table (every row positive, both modes, SS and FF), the flat insertion and skew figures, the divider netlist simulation (48 seeds), the scan shift simulation at both levels, and `make handoff` wrote the hand-off views of both levels. [runs/closure8.rst](runs/closure8.rst) records the run.

The run's layouts are chain-17's and top-19's, byte for byte: every chain database, the final DEF and netlist of both levels and the chain's views are the same files as those of the first clean run ([runs/closure7.rst](runs/closure7.rst)), and the GDS differ only in their date fields. The figures below are therefore those of chain-17 and top-19, and the release run gave the same sign-off figures.

What is not yet done:

- The flow of `c736684` keeps the scan flip-flops' small M2 pins off the route grid's lines (`flow/common/pin_grid.tcl`), runs the chain's detailed route on 14 threads and the top's stages from its first ECO route on 12, and runs the top's reports beside the sign-offs. Its clean run (chain-18, top-20) began on the 27th at 02:27 UTC: the chain's four ECO rounds routed without a router stop, and chain-18 is signed off: `signoff run` gave SIGNOFF PASS for `rcal_chain` (28 passed; setup +2.1 ps, hold +10.0 ps, IR drop 0.34%, clock pin slew 29.9 ps), run beside the top's flow with the command of `make chain-signoff` in a folder of its own; the top's first ECO stage then failed on one M5 spacing marker between a net's via stack and `u_chain3`'s blockage, in the narrow strip between the die's south edge and the chain, which three reroutes left in place, and the run was stopped. Top-20 has no layout and no sign-off, and `c736684` is not signed off; the cause and the fix that follows (keep M5 out of the strips between the die's edges and the chains) are in runs/closure9.rst. Its layouts differ from release 1.0's.

- The run was three invocations of `make signoff` (or of its chain part) in one build folder, not one uninterrupted run: the first lost its chain's ECO session to the out-of-memory killer, the second was stopped at the end of a working session, and the third finished it. Every stage that ran before the last invocation has the same committed inputs at `d1efe0e`, so the folder holds what one run of `d1efe0e` builds.
- `make signoff` does not fit five hours on this machine. The release run's estimate of 7 h 40 min (6 h 20 min without the router stops) counted the top's own flow as off the longest path; the clean run of `c736684` shows that without the stops the top's flow after the chain's route sets it, at about 7 h 30 min in all, longer than a working session here (runs/closure9.rst, How long one run takes, read again).
- `signoff/pending` keeps three rows: both levels are about twice their cell estimates, and the run time of `make signoff`.

Known weaknesses: in release 1.0's flow the ECO routes stop on pins without access (DRT-1231), one pin per run, and each stop reruns the whole session; runs/closure8.rst (Why the router stops) traces them to the scan flip-flop's small M2 pins that reach a few nanometres past a line of the route grid. The fix in `c736684` leaves 165 chain cells and 60 top cells with such a pin under 40 nm, where neighbours abut them, so a stop remains possible and the rerun in the make rules stays. The top's last hold session puts delay buffers at about 3,200 scan input pins, because its 20 ps margin is set for the flat table's hold rows; the thinnest flat rows are still small (hold +2.0 ps at FF from `clk_half` to `clk_half`, setup +1.8 ps at SS on `clk_dp`). The sign-off mutants check leaves chain 93 and 101 and top 4, 13, 17, 90 and 99: the chain and fitter unit benches catch 93, 101 and 13, but the check does not run them, and formal checks prove 4, 17, 90 and 99 equivalent at the top's ports under the constraints that the README of `tests/mutants/` gives, with the links between modules argued, not proved.

`make ci` passed on a clean checkout of `dd38062` (11 passed, 0 failed, 13 min 55 s, beside the flow runs) and of `c736684` (11 passed, 0 failed, 22 min 13 s, beside the clean run's first stages); the commits after `c736684` change only records and documents.

The integration notes (`doc/integration.rst`) give the clock figures and feed points of the release layouts.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | chain 30 of 30 and 18 of 20 in control; top 27 of 30 and 18 of 20 in control | chain-17, top-19 | signed off |
| Coverage, lines and branches | 90% | chain 100% and 98.0%; top 99.5% and 98.2% | chain-17, top-19 | signed off |
| Chain setup at SS | 0 ps | +1.8 ps (`u_table.upper_i[17]`) | chain-17 | signed off |
| Chain hold, both modes, SS/TT/FF | 0 ps | +10.1 ps (FF) | chain-17 | signed off |
| Chain clock pin slew at TT | 60 ps | 30.8 ps, 0 of 3,729 pins over | chain-17 | signed off |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-17 | signed off |
| Chain static IR drop | 1% | 0.34% | chain-17 | signed off |
| Chain outline | 10,600 um2 | 10,389.5 um2 (222.426 x 46.710 um) | chain-17 | signed off |
| Chain power in the workload | (reported) | 28.4 mW | chain-17 | reported |
| Top setup at SS | 0 ps | +21.6 ps (`u_clock_reset.qtr_rst_n` to `u_fitter.u_handover.ld_req_data[17]`) | top-19 | signed off |
| Top hold, both modes, SS/TT/FF | 0 ps | +11.6 ps (FF) | top-19 | signed off |
| Top clock pin slew at TT | 60 ps | 39.1 ps, 0 of 5,459 pins over | top-19 | signed off |
| Top pin slew and load | 320 ps, 23.04 fF | no violation (340.8 ps on 10 pins before the last electrical session) | top-19 | signed off |
| Top static IR drop | 2% | 1.26% VDD, 1.55% VSS | top-19 | signed off |
| Top DRC, LVS trace, routing markers | 0 | 0 | top-19 | signed off |
| Top outline | 64,250 um2 | 63,326.9 um2 (308.205 x 205.470 um) | top-19 | signed off |
| Top starting utilization | 52% | 52.4% (column less the keep-out) | top-19 | met (floorplan check) |
| Block power in the workload | (reported) | 178.3 mW | top-19 | reported |
| Chain cells | about 26,000 | 48,739 (synthesis, 12 knots) | chain-17 | open |
| Top cells | about 17,000 | 46,578 (synthesis, own cells) | top-19 | open |
| SLVT share | 35% | chain 9.1% (final database); top 16.0% (placement) | chain-17, top-19 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 20 of 20 rows positive; least setup +1.8 ps (SS, `clk_dp`), least hold +2.0 ps (FF, `clk_half` to `clk_half`) ([runs/flat_timing.rst](runs/flat_timing.rst)) | chain-17 with top-19 | met |
| Flat insertion and skew | 595 ps `clk_dp`, 714 ps divided; 80 ps in a partition, 100 ps across | 494.5 ps and 498.7 ps at SS; 72.9 ps in the top and 51.4 ps in a chain (worst corner); 72.9 ps across (FF) ([runs/flat_clock.rst](runs/flat_clock.rst)) | chain-17 with top-19 | met |
| Divider netlist simulation, scan shift simulation | pass | pass (48 seeds; both levels) | chain-17 with top-19 | met |
| `make signoff` from a clean checkout | about 5 h | about 7 h 30 min in one run, from the stages of the clean run of `c736684` (the chain's final views after 4 h 03 min, the top's flow then still in its first ECO stage, where it failed); release 1.0's run was three invocations | chain-18 and top-20 run | missed (order changes, router stops' fix and thread counts recorded) |

`signoff/pending` lists every open item with its figure and cause. The chain and the top are both about twice their cell estimates. `NUM_KNOTS` is 12, the allowed value nearest the chain's estimate, because the knot table is a small part of the chain. The refit budget of the requirements is stated at 16 knots, so it is also measured there by the fitter's unit bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers and the SRAM model in `rtl/model/` |
| `tb/` | the top-level testbench `rcal_tb` and unit benches in `tb/unit/` |
| `model/` | the reference model, which also writes the bench's case files |
| `tests/` | case files in `tests/cases/` (generated, see `tests/cases/generate.sh`), the four-state reset check and the formal checks of the surviving mutants (`tests/mutants/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the Tcl stages for each level |
| `scripts/` | the floorplan and scan check, the CI script, the content stamps, and the divider, scan and flat timing checks of the final netlists |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes, the pin map and the design review table |
| `runs/` | the run table and records, layout pictures and the recorded sign-off figures (`runs/signoff.csv`) |

## Tools

The project needs the `signoff` command, OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

```
make ci                 # the test command: what CI runs
make chain-all          # the chain from synthesis to GDS and its hand-off views
make top-final          # the top to GDS (CHAIN_VIEWS=build/rcal_chain/views for the chain's hand-off)
make signoff            # every level to its sign-off runs, the project's own checks and the hand-off views
make handoff            # the hand-off views of both levels from their final layouts (build/handoff)
tb/run_bench.sh         # every bench run in Verilator
```

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset check and its failing case, the chain and fitter unit benches, the chain's flow through global placement with the floorplan check and its failing case, the top's synthesis, and `signoff run --early` at both levels. It closes with a line of the form `ci: N passed, N failed`.

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side; the chain's detailed route, beside only the top's synthesis, takes 14, and the top's stages from its first ECO route on take 12. The top's synthesis runs beside the chain's flow from the start. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, final layout and views. The chain's sign-off then runs beside the top's last ECO sessions and layout, which take the final chain views and GDS, and the top's sign-off follows. The top's reports and picture run beside the sign-offs, and the project's own checks and `make handoff` run on the final netlists beside the top's sign-off. In the clean run of `c736684` the chain's final views were ready after 4 h 03 min, and the top's flow, which starts from the routed chain's views, is the longer branch; one run takes about 7 h 30 min ([runs/closure9.rst](runs/closure9.rst)), so it is longer than a working session and is carried on in its build folder. The run's make exits with an error while any sign-off run or own check fails.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing (run top-22, 308.205 x 205.470 um): the four chains on the west, the SRAMs and the top's logic in the east column, and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-20, chain-19's layout).

## Status

Release 1.1 is `37fb04d`; the commits after it change only this file. Both levels are signed off by one `make signoff` from a clean checkout of `789541a`, timed at 4 h 19 min on this machine: in one build folder, begun empty, `signoff run` gave SIGNOFF PASS for `rcal_chain` (chain-20, 28 passed) and for `rcal_top` (top-22, 30 passed, with `levels` on the chain's report of the same run). The project's own checks passed in the same run: the flat clock-pair table (all 20 rows, both modes, SS and FF), the flat insertion and skew figures, the divider netlist simulation (48 seeds) and the scan shift simulation at both levels, and `make handoff` wrote the hand-off views and SDCs and checked every one. [runs/closure11.rst](runs/closure11.rst) records the round.

`789541a` gives the setup and hold arcs of the chain views that the top's flow and sign-off read the chain's own 5% derates, which the timing model leaves out. Without them the top timed its paths into a chain up to 26.5 ps too optimistically at SS, and top-21 missed the flat table by 4.7 ps on `half_rst_n` into `u_chain0` while its own sign-off read +16.3 ps. Release 1.0 (`c77dc8d`) carries the four faults of the restart-edge stream transfer, `STAT_SHIFT` inside a window, the shift-mode output budget and the hand-off views, which `a8bfee2` repaired ([runs/closure10.rst](runs/closure10.rst)); release 1.1 carries those repairs.

The commits after `789541a` change the four-state reset check, a simulation assertion in `rtl/rcal_chain_status.sv` that synthesis does not read, the top-level bench, documents and records. `signoff run` at `b007d1c` on the same layouts gave SIGNOFF PASS at both levels again (28 and 30 passed) with the same figures, and `signoff run --release` passed at both levels on the same layouts at `b007d1c` (chain: 28 passed; top: 30 passed). Chain-20 is chain-19's layout byte for byte (DEF and netlist); top-22 is a new layout. The repairs since release 1.0 were laid out by new runs of both levels, not by ECOs on release 1.0's databases, so the tree holds no ECO script or patch that the new layouts do not need: every ECO stage in `flow/` runs in `make signoff`.

Known weaknesses: the thinnest margins are small: the worst pin slew is 319.6 ps against 320 (an inverter that drives `ld_data` to the four chains), the chain's setup +2.1 ps, top setup +10.0 ps at SS (a chain's `sts_rdata` into `u_packet`, +17.9 ps flat), top hold +15.6 ps at FF and the flat table's least hold +7.2 ps. The top's last hold session puts delay buffers at about 3,200 scan input pins, because its 20 ps margin is set for the flat table's hold rows. The pin-grid fix leaves chain and top cells with an M2 pin shape under 40 nm past a grid line, so a router stop remains possible and the make rules' rerun stays. The sign-off mutants check leaves chain 93 and 101 and top 4, 13, 90 and 99: the chain and fitter unit benches catch 93, 101 and 13, but the check does not run them, and formal checks prove 4, 90 and 99 equivalent at the top's ports under the constraints that the README of `tests/mutants/` gives. Mutant 17 is caught by one trial of the accumulators run only. The four-state run takes no command, so the chain status block's bank and select assertions, which now wait for a known read address, check nothing in it. The bench's new checks against a setting written twice before it takes effect were never seen to fail. The interface's edges at the ports were measured with a probe bench that is not kept in the repository (runs/closure10.rst). The hand-off SDCs time ports from the mean clock arrival, and on the routed chain their port slacks differed from sign-off by up to 21 ps either way. The chain's hand-off views are nominal, while the top's functional hand-off views hold the chain's derates on their arcs into a chain. `runs/signoff.csv` holds the figures of chain-17 and top-21, against which the `record` check passed; no recording run was made on the new layouts.

`make ci` passed on a clean checkout of `b007d1c` with an empty home folder (11 passed, 0 failed, 977 s), beside the sign-off runs; the commits after it change only documents and records.

The integration notes (`doc/integration.rst`) give the clock figures, feed points and scan chain lengths of chain-20 and top-22.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | chain 30 of 30 and 18 of 20 in control; top 28 of 30 and 18 of 20 in control | chain-20, top-22 | signed off |
| Coverage, lines and branches | 90% | chain 100% and 98.0%; top 99.5% and 98.2% | chain-20, top-22 | signed off |
| Chain setup at SS | 0 ps | +2.1 ps | chain-20 | signed off |
| Chain hold, both modes, SS/TT/FF | 0 ps | +10.0 ps (FF) | chain-20 | signed off |
| Chain clock pin slew at TT | 60 ps | 29.9 ps, 0 of 3,729 pins over | chain-20 | signed off |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-20 | signed off |
| Chain static IR drop | 1% | 0.34% | chain-20 | signed off |
| Chain outline | 10,600 um2 | 10,389.5 um2 (222.426 x 46.710 um) | chain-20 | signed off |
| Chain power in the workload | (reported) | 28.4 mW | chain-20 | reported |
| Top setup at SS | 0 ps | +10.0 ps (`u_chain2/sts_rdata[2]` to `u_packet.rpt_data[2]`), on chain views with derated check arcs | top-22 | signed off |
| Top hold, both modes, SS/TT/FF | 0 ps | +15.6 ps (FF) | top-22 | signed off |
| Top shift-mode setup, outputs valid 3 ns before the edge | 0 ps | +566.5 ps (SS) | top-22 | signed off |
| Top clock pin slew at TT | 60 ps | 47.7 ps, 0 of 5,462 pins over | top-22 | signed off |
| Top pin slew and load | 320 ps, 23.04 fF | 319.6 ps, 17.7 fF | top-22 | signed off |
| Top static IR drop | 2% | 1.26% VDD, 1.55% VSS | top-22 | signed off |
| Top DRC, LVS trace, routing markers | 0 | 0 | top-22 | signed off |
| Top outline | 64,250 um2 | 63,326.9 um2 (308.205 x 205.470 um) | top-22 | signed off |
| Top starting utilization | 52% | 52.4% (column less the keep-out) | top-22 | met (floorplan check) |
| Block power in the workload | (reported) | 178.5 mW | top-22 | reported |
| Chain cells | about 26,000 | 48,739 (synthesis, 12 knots) | chain-20 | open |
| Top cells | about 17,000 | 46,199 (synthesis, own cells) | top-22 | open |
| SLVT share | 35% | chain 9.1%, top 16.3% (final databases, share of cells) | chain-20, top-22 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 20 of 20 rows positive; least setup +2.1 ps (func SS, `clk_dp`, inside chain 1); least hold +7.2 ps (func FF, `clk_half`, `orx1_data[3]`) | chain-20 with top-22 | met |
| Flat insertion and skew | 595 ps `clk_dp`, 714 ps divided; 80 ps in a partition, 100 ps across | 475.0 ps and 477.4 ps at SS; 63.8 ps in the top (FF) and 51.3 ps in a chain (SS); 72.7 ps across (SS) | chain-20 with top-22 | met |
| Divider netlist simulation, scan shift simulation | pass | pass (48 seeds; both levels) | chain-20 with top-22 | met |
| `make signoff` from a clean checkout | about 5 h | 4 h 19 min in one run on this machine (15,512.6 s) | timed run of `789541a` | met |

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

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side; the chain's detailed route, beside only the top's synthesis, takes 14, and the top's stages from its first ECO route on take 12. The top's synthesis runs beside the chain's flow from the start. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, final layout and views. The chain's sign-off then runs beside the top's last ECO sessions and layout, which take the final chain views and GDS, and the top's sign-off follows. The top's reports and picture run beside the sign-offs, and the project's own checks and `make handoff` run on the final netlists beside the top's sign-off. The top's flow, which starts from the routed chain's views, is the longer branch. One run from a clean checkout took 4 h 19 min on this machine ([runs/closure11.rst](runs/closure11.rst), stage times in [runs/stage_times_round11.rst](runs/stage_times_round11.rst)); on the machine of the earlier rounds it took about 7 h 30 min ([runs/closure9.rst](runs/closure9.rst)). The run's make exits with an error while any sign-off run or own check fails.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

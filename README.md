# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing and its ECO (run top-17, 312.660 x 208.440 um, the last top whose layout picture is committed; top-18's final layout went with the replaced machine, and top-19 has none): the four chains, the SRAMs in the east column, the top's logic around them and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-16).

## Status

Nothing is signed off. The figures below come from the runs that they name; the latest run is the clean run of `cc91e5f` (chain-17 and top-19), which stopped before either final layout, described in [runs/closure6.rst](runs/closure6.rst).

This round traced chain-16's one open item (clock pin slew 70.1 ps at TT, `u_table.bank0[0][98]` 83.6 um from its leaf buffer) to the tree builder's clustering and put a fix into the chain's tree stage (`7f8efb1`), finished top-18 on chain-16, and ran `make signoff` on a clean clone of `cc91e5f` with an empty build folder after the machine was replaced with every earlier build folder. That run ended with an error after 4 h 41 min: the chain's last ECO round stopped at its incremental global route on congestion (GRT-0116, after a 60 ps setup margin repair that resized 1,664 cells), so neither level reached its final layout, its sign-off, the project's own checks or the hand-off views.

- `rcal_chain`: the last sign-off is chain-16's (branch `run6` at `83575d9`), SIGNOFF OPEN on clock pin slew (70.1 ps at TT against 60). Chain-17 meets it before its last ECO round: a development sign-off (`--only slack,clocks,electrical`) of its third ECO round's routed database passed all three checks, with clock pin slew 30.8 ps at TT, setup +1.8 ps at SS and hold +9.9 ps at FF. The last round then stopped on congestion while repairing that database with a 60 ps margin; it now keeps a database that already meets (`fc18a9e`). Chain-17 has no final layout.
- `rcal_top`: top-18 (on chain-16) was finished, but its build folder went with the machine before all of its sign-off was read: `slack`, `electrical`, `gatesim`, `lvs`, `routing`, `rtl`, `constrained`, `crossings` and `mutants` passed; `levels` cannot pass on chain-16; `drc`, `goals` and `record` were not seen. Top-19 reached its electrical ECO database (routed with no violation) and stopped there, since the chain's final views were never made.
- Since the run: the chain's last ECO round keeps a database that meets setup, hold, slew and load (`fc18a9e`, without its fillers since `e56d115`), tried on chain-17's databases. Chain-17's last round was started again on it: its functional session kept the third round's database, and its shift session legalized its one hold buffer and routed with no violation in its first run. Chain-17's final layout, views and sign-off, and top-19's last sessions, did not run in this session.
- The chain's ECO lost 79 minutes to three stops on pins without access (DRT-1231), and the new machine runs the stages 1.5 to 2.5 times slower than the last one: `make signoff` no longer fits in five hours here.

Known weaknesses: the ECO routes stop on pins without access (DRT-1231), one pin per run, and each stop reruns the whole session (runs/closure6.rst has what was read of the cause); the chain's last ECO round stops on congestion for a reason not yet read (review row C38); after the chain's branch fails, the top's later steps run the chain's failed stage again. The flat clock-pair table and the project's own checks have not run since chain-15 with top-17. The sign-off mutants check still leaves chain 93 and 101 and top 4, 13, 17, 90 and 99: the chain and fitter unit benches catch 93, 101 and 13, but the check does not run them, and formal checks prove 4, 17, 90 and 99 equivalent at the top's ports under the constraints that the README of `tests/mutants/` gives.

`make ci` passed on clean checkouts of `cc91e5f` (11 passed, 0 failed, 18 min 28 s, beside the flow runs) and `426284f` (11 passed, 0 failed, 14 min 17 s); the commits after `426284f` change the chain's last ECO session (`e56d115`), which CI does not run, records, documents and this README.

The integration notes (`doc/integration.rst`) are a draft: their clock figures wait for a release run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | chain 30 of 30 and 18 of 20 in control; top 27 of 30 and 18 of 20 in control | chain-16; CI of `da97a91` | met |
| Coverage, lines and branches | 90% | chain 100% and 98.0%; top 99.5% and 98.2% | chain-16; top-17 | met |
| Chain setup at SS, signed off | 0 ps | +3.4 ps (`u_tx.u_level.level[15]` to `u_table.base_i[15]`) | chain-16 | met |
| Chain hold, both modes, SS/TT/FF | 0 ps | +9.9 ps (FF) | chain-16 | met |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-16 | met |
| Chain static IR drop | 1% | 0.32% VDD, 0.34% VSS | chain-16 | met |
| Chain outline | 10,600 um2 | 10,389.5 um2 (222.426 x 46.710 um) | chain-16 | met |
| Chain power in the workload | (reported) | 28.6 mW | chain-16 | reported |
| Chain clock slew at TT | 60 ps | 30.8 ps (chain-17, development sign-off of its third ECO round's database; 0 of 3,729 pins over); 70.1 ps on 1 pin in chain-16, signed off OPEN | chain-17, chain-16 | met in development, not signed off |
| Top setup at SS, signed off | 0 ps | +14.8 ps (top-17); +24.1 ps in top-18's final database (flow report at SS, worst of three clocks), whose development sign-off passed `slack` | top-17, top-18 | met in top-17 |
| Top hold, signed off | 0 ps | +3.9 ps at FF (top-17); top-18's final development sign-off passed `slack` (36 of 36 figures; the figures were not kept) | top-17, top-18 | met in top-17 |
| Top static IR drop | 2% | 1.20% VDD, 1.40% VSS (top-18, development, before its last sessions); its final development sign-off failed `ir` only on a stale pending row, with nothing over the limit; 2.135% VSS in top-17 | top-18 | met in development, not signed off |
| Top clock slew at TT | 60 ps | 41.1 ps (top-18, development); its final development sign-off failed `clocks` only on a stale pending row, with nothing over the limit; 90.7 ps in top-17 | top-18 | met in development, not signed off |
| Top pin slew and load | 320 ps | no violation (top-18, development) | top-18 | met in development |
| Top DRC, LVS trace, routing markers | 0 | 0 (top-17) | top-17 | met in top-17 |
| Top outline | 64,250 um2 | 63,327.4 um2 (308.205 x 205.470 um) | top-18 | met in development, not signed off |
| Top starting utilization | 52% | 52.4% (column less the keep-out; floorplan log) | top-18 | met |
| Chain cells | about 26,000 | 48,739 (synthesis, 12 knots) | chain-16 | open |
| Top cells | about 17,000 | 46,578 (synthesis, own cells) | top-18 | open |
| SLVT share | 35% | 16.3% (top, synthesis) | top-18 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 3 of 20 rows negative in chain-15 with top-17 ([runs/flat_timing.rst](runs/flat_timing.rst)); not made for chain-16 with top-18 | chain-15, top-17 | open |
| Flat insertion and skew | 595 ps `clk_dp`, 714 ps divided; 80 ps in a partition, 100 ps across | met in chain-15 with top-17 ([runs/flat_clock.rst](runs/flat_clock.rst)); not measured for chain-16 with top-18 | chain-15, top-17 | met in the last pair |
| `make signoff` from a clean checkout | about 5 h | the clean run of `cc91e5f` stopped after 4 h 41 min in the chain's last ECO round (GRT-0116), with 79 min lost to three DRT-1231 stops, on a machine 1.5 to 2.5 times slower than the last; the last run that reached both sign-offs (`fbff53f`, chain-15 and top-17) took 4 h 43 min in two segments on the earlier machine | chain-17, top-19 | open |
| Divider netlist simulation, scan shift simulation | pass | passed on chain-15 and top-17; not run on chain-16 with top-18 | chain-15, top-17 | met in the last pair |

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
| `doc/` | the specification, the interface, the integration notes (a draft) and the design review table |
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

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, hand-off and sign-off. The top's last ECO sessions, its layout and its sign-off then take the final chain views and GDS, the project's own checks run on the final netlists, and `make handoff` closes the run. The clean run of `d5f2c2c` took 4 h 43 min in two segments on this machine, with the chain's branch (36 min to routing, 115 min of ECO rounds) as its longest path ([runs/closure4.rst](runs/closure4.rst)). The run's make exits with an error while any sign-off run or own check fails.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

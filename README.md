# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing and its ECO (run top-17, 312.660 x 208.440 um, the last top with a final layout; top-18 on the fixed outline has none yet): the four chains, the SRAMs in the east column, the top's logic around them and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-16).

## Status

Nothing is signed off. This round ([runs/closure5.rst](runs/closure5.rst)) put a fix for each open item of the last sign-off into the RTL and flow, and ran `make signoff` on a clean clone of `0b3fc85` (run chain-16 and top-18). The chain's first ECO round stopped on an overlap (DPL-0033), so the run's chain branch was restarted at `83575d9` (branch `run6`: `0b3fc85` with the ECO legalization fix of `56fce71` and nothing else), and its remaining steps were run by hand in the order of `make signoff` in the same build folder. The top's flow reached its electrical ECO database; its last ECO sessions, final layout and sign-off did not run in this session, so top-18 has no sign-off. The figures below name their runs.

- `rcal_chain` (chain-16, branch `run6` at `83575d9`): SIGNOFF OPEN with `--record`, one open item: clock pin slew 70.1 ps at TT on one pin against 60 (`u_table.bank0[0][98]`, 83 um from its leaf buffer). Met: setup +3.4 ps at SS (the knot table's stage, -17.8 ps in chain-15), hold +9.9 ps at FF, die area 10,389.5 um2 against the goal of 10,600, IR drop 0.34%, DRC, LVS, routing, gate simulation and the `rtl` check. Power 28.6 mW.
- `rcal_top` (top-18): not signed off. A development sign-off (`signoff run --only`) of its electrical ECO database, before its last hold sessions, on the chain's final views: die area 63,327 um2 against 64,250 (met), clock pin slew 41.1 ps at TT (met), IR drop 1.20% on VDD and 1.40% on VSS against 2% (met), setup +1.0 ps at SS; hold -20.0 ps at FF on 4 endpoints, which the last hold sessions (20 ps margin) have not yet repaired. The last top sign-off is still top-17 (SIGNOFF OPEN, chain-15's views).
- Not in these layouts: `992d1b9` (two simulation-only assertions rewritten for Icarus; the design is unchanged).

This round's fixes, each traced to its cause (review rows C27 to C35 in `doc/design_review.rst`):

- Chain setup, third attempt (`ef17877`): the knot table registers both knots, and each row of the interpolation selects a knot by its fraction bit, so the stage no longer holds the 19-bit step subtract. Same gain on the same edges, TX latency 12. Chain-16 meets setup.
- Fixed outlines (`96e5fc3`): chain 222.426 x 46.710 um, top 308.205 x 205.470 um, derived in the specification; both outline goals are met.
- Top grid feed (`f6970d1`): the east bump column carries both rails and every bump covers two straps; the sign-off configuration's feed points are those of the fixed outline and are checked against the grid (`scripts/check_bumps.py`).
- Top clock tree (`9422f18`): register clock pins over 70 um from their leaf buffer get a twin of it.
- Chain scan chains grouped by clock and a second hold repair call (`0b3fc85`): the first clean run of this round (`da97a91`, chain-16a) stopped in the chain's global route with the east edge full of hold buffers.
- ECO legalization frees FIRM cells that the repair resized (`56fce71`).

Known weaknesses: the chain's new clock slew miss is not yet traced to why the register lies 83 um from its leaf. The ECO routes stop on one pin without access (DRT-1231) per run and rerun the whole stage: in chain-16 the stopped runs took 46 min of the chain's 2 h 1 min of ECO rounds. The flat clock-pair table and the project's own checks have not run on chain-16 with top-18. Surviving mutants as in the last round (chain 93 and 101; top 4, 13, 17, 90 and 99), argued equivalent at the ports in [runs/closure4.rst](runs/closure4.rst), not proved.

`make ci` passed on clean checkouts of `da97a91` and `eea355d` (11 passed, 0 failed, 8 min 10 s for the last); the commits after `eea355d` change only records, documents and this README, and merge branch `run6`, whose change `main` already held.

The integration notes (`doc/integration.rst`) are a draft: their clock and scan figures wait for a release run.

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
| Chain clock slew at TT | 60 ps | 70.1 ps on 1 pin (`u_table.bank0[0][98]`) | chain-16 | open |
| Top setup at SS, signed off | 0 ps | +14.8 ps (top-17); +1.0 ps before the last sessions (top-18, development) | top-17, top-18 | met in top-17 |
| Top hold, signed off | 0 ps | +3.9 ps at FF (top-17); -20.0 ps before the last hold sessions (top-18, development) | top-17, top-18 | met in top-17 |
| Top static IR drop | 2% | 1.20% VDD, 1.40% VSS (top-18, development, before its last sessions); 2.135% VSS in top-17 | top-18 | met in development, not signed off |
| Top clock slew at TT | 60 ps | 41.1 ps (top-18, development); 90.7 ps in top-17 | top-18 | met in development, not signed off |
| Top pin slew and load | 320 ps | no violation (top-18, development) | top-18 | met in development |
| Top DRC, LVS trace, routing markers | 0 | 0 (top-17) | top-17 | met in top-17 |
| Top outline | 64,250 um2 | 63,327.4 um2 (308.205 x 205.470 um) | top-18 | met in development, not signed off |
| Top starting utilization | 52% | 52.4% (column less the keep-out; floorplan log) | top-18 | met |
| Chain cells | about 26,000 | 48,739 (synthesis, 12 knots) | chain-16 | open |
| Top cells | about 17,000 | 46,578 (synthesis, own cells) | top-18 | open |
| SLVT share | 35% | 16.3% (top, synthesis) | top-18 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 3 of 20 rows negative in chain-15 with top-17 ([runs/flat_timing.rst](runs/flat_timing.rst)); not made for chain-16 with top-18 | chain-15, top-17 | open |
| Flat insertion and skew | 595 ps `clk_dp`, 714 ps divided; 80 ps in a partition, 100 ps across | met in chain-15 with top-17 ([runs/flat_clock.rst](runs/flat_clock.rst)); not measured for chain-16 with top-18 | chain-15, top-17 | met in the last pair |
| `make signoff` from a clean checkout | about 5 h | not measured as one run this round: the chain took 2 h 49 min from the start to its final views and sign-off (with the branch restarted once), the top 1 h 36 min from the chain's routed views to its electrical ECO | chain-16, top-18 | open |
| Divider netlist simulation, scan shift simulation | pass | passed on chain-15 and top-17; not run on chain-16 with top-18 | chain-15, top-17 | met in the last pair |

`signoff/pending` lists every open item with its figure and cause. The chain and the top are both about twice their cell estimates. `NUM_KNOTS` is 12, the allowed value nearest the chain's estimate, because the knot table is a small part of the chain. The refit budget of the requirements is stated at 16 knots, so it is also measured there by the fitter's unit bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers and the SRAM model in `rtl/model/` |
| `tb/` | the top-level testbench `rcal_tb` and unit benches in `tb/unit/` |
| `model/` | the reference model, which also writes the bench's case files |
| `tests/` | case files in `tests/cases/` (generated, see `tests/cases/generate.sh`) and the four-state reset check |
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

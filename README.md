# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing and its ECO (run top-13, 306.990 x 204.660 um): the four chains, the SRAMs in the east column, the top's logic around them and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-13).

## Status

Nothing is signed off yet. The chain's last sign-off run is chain-13's (commit `4fc3146`): SIGNOFF OPEN on one item, setup at SS (-32.7 ps on 14 endpoints, from the knot table's `active_bank` to `u_table.step_q`), every other check passed. The top's last sign-off run is still top-13's (SIGNOFF FAIL as run; open: setup -9.9 ps, shift hold -51.1 ps, one routing marker, levels). The table below gives each target's last signed figure, with the run that gave it.

This round's fixes, each traced to its cause ([runs/closure3.rst](runs/closure3.rst), review rows C17 to C19 in `doc/design_review.rst`):

- ECO routes (`8515540`): an ECO session now routes once, and a stage whose route leaves violations is routed again by its make rule in new sessions. Routes repeated in one session had not started from the database's wires (top-15's five routes left byte for byte the same 358 markers). Rerun on top-15's inputs, the stage routed to no violation, and all three ECO routes of top-16 left none on their first route.
- The top's extractions give the cuts sign-off's resistance (`8515540`); they had none.
- Chain TX multiplier (`3d6d65d`): chain-12, the first build of the one-hot readback select, missed by 98.1 ps after routing, because the placer had left the multiplier's sample tap and a partial product register 150 um from the multiplier. TX registers now move to their logic after global placement; in chain-13 the multiplier left the worst paths (placed worst setup +15.3 ps against -24.6).
- Chain ECO round 1 (`4fc3146`) drops only the changed cells' nets: with 27,000 or so neighbouring nets dropped as well, chain-13's incremental global route was still running after 82 minutes.
- Knot table TX read (`5da79f3`, specification in `ccba1c7`): chain-13's remaining miss spends 180 ps in the buffers that take `active_bank` to all 432 bank bits, and three ECO rounds left it at -31.8 ps. The bank is now chosen after the knots (72 bits). The chain's and the top's bench, coverage and mutants pass; it is not yet built.

Runs: `make signoff` on a clean clone of `132d133` (clean3) was fast-forwarded to `8515540` before its ECO stages, and its chain branch was stopped in its first ECO round for the TX multiplier miss above, so neither level reached sign-off there and the whole run was not timed. Chain-13 ran from chain-12's scan database in a working tree of `3d6d65d` and then `4fc3146`. Top-16 is the top of clean3 taken to its final database on chain-12's routed views, as a rehearsal of the last ECO sessions: the flow's final report reads setup +9.3 ps at SS and hold +6.4 ps at FF, with shift hold +5.4 ps at FF in its session; it is not signed off, since chain-12 has no final views.

Surviving mutants (the mutants check passes its limits, and no test kills these yet): in chain-13's run, control mutants 93 (`rcal_stat_front.sv:115`, `half_state` inverted in `stat_power`), 98 (`rcal_chain_status.sv:131`, `half_state` stuck at 1 in `sts_rdata`) and 101 (`rcal_chain_status.sv:127`, the reset value of `sts_shadow_complete` inverted); top-13's run noted eight.

`make ci` passed on clean checkouts of `3d6d65d`, `ccba1c7` and `05de171` (11 passed, 0 failed, 7 min 18 s for the last); the commits after `05de171` change only this README.

The integration notes (`doc/integration.rst`) are a draft: their clock and scan figures wait for the release run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | passed at both levels (signoff mutants; chain 100% and 85% in control, three control survivors listed above) | top-13, chain-13 | met |
| Coverage, lines and branches | 90% | top 98.9% and 96.9% | top-13 | met |
| Chain setup at SS, signed off | 0 ps | -32.7 ps (14 endpoints, `active_bank` to `u_table.step_q`) | chain-13 | open |
| Chain hold, both modes, SS/TT/FF | 0 ps | +10.2 ps | chain-13 | met |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-13 | met |
| Chain static IR drop | 1% | 0.30% | chain-13 | met |
| Chain outline | 10,600 um2 | 10,336.5 um2 (221.292 x 46.710 um) | chain-13 | met |
| Chain power in the workload | (reported) | 28.4 mW | chain-13 | reported |
| Chain clock slew at TT | 60 ps | 35.7 ps | chain-13 | met |
| Top setup at SS, signed off | 0 ps | -9.9 ps (2 endpoints) | top-13 | open |
| Top hold, signed off | 0 ps | functional met (+3.2 ps at FF); shift -51.1 ps at SS (3 endpoints) | top-13 | open |
| Top static IR drop | 2% | 1.20% VDD, 1.98% VSS (run with the chains' power) | top-13 | met |
| Top clock slew at TT | 60 ps | 44.7 ps | top-13 | met |
| Top pin slew and load | 320 ps | no violation | top-13 | met |
| Top DRC, LVS trace | 0 | 0 | top-13 | met |
| Top routing markers | 0 | 1 (M3 spacing next to chain 1) | top-13 | open |
| Top outline | 64,250 um2 | 62,828.6 um2 (306.990 x 204.660 um) | top-13 | met |
| Top starting utilization | 52% | 52.0% (column less the keep-out) | top-13 | met |
| Top power in the workload | (reported) | 175.8 mW | top-13 (power and ir run) | reported |
| Chain cells | about 26,000 | 48,518 (synthesis, 12 knots) | chain-13 | open |
| Top cells | about 17,000 | 46,169 (synthesis, own cells) | top-13 | open |
| SLVT share | 35% | 17.2% (top, placed) | top-13 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 5 of 20 rows negative, worst hold -51.0 ps (shift, SS) ([runs/flat_timing.rst](runs/flat_timing.rst)) | chain-10, top-13 | open |
| Flat insertion | 595 ps `clk_dp`, 714 ps divided | 495.0 and 501.3 ps at SS ([runs/flat_clock.rst](runs/flat_clock.rst)) | chain-10, top-13 | met |
| Flat skew | 80 ps in a partition, 100 ps across | chains 67.3 ps; top 92.6 ps (SS), 78.4 ps (FF); across 92.6 ps (SS) | chain-10, top-13 | open (top) |
| `make signoff` from a clean checkout | about 5 h | not timed: clean3 reached the end of the top's electrical session after 2 h 22 min, and its chain branch was stopped in its first ECO round | chain-12, top-16 | open |
| Divider netlist simulation | in phase | 48 seeds passed on the final netlists of both levels, 11 of them starting out of phase | chain-10, top-13 | met |
| Scan shift simulation | every chain | passes at the chain level and through the top (24 chains) on the final netlists | chain-10, top-13 | met |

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

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, hand-off and sign-off. The top's last ECO sessions, its layout and its sign-off then take the final chain views and GDS, and `make handoff` closes the run. No clean run has finished yet, so the five-hour aim is not measured. The clean run of `132d133` (clean3) routed the chain in 43 minutes and brought the top's flow to the end of its electrical session after 2 h 22 min; its chain branch was stopped in the first ECO round ([runs/closure3.rst](runs/closure3.rst)). Chain-13's four ECO rounds took 90 minutes in all on 8 threads, once the first round dropped only the changed cells' nets.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

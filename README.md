# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing and its ECO (run top-17, 312.660 x 208.440 um): the four chains, the SRAMs in the east column, the top's logic around them and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-15).

## Status

Nothing is signed off. The figures below come from one `make signoff` on a clean clone of `d5f2c2c` (chain-15 and top-17, [runs/closure4.rst](runs/closure4.rst)). That run stopped after 2 h 18 min in the chain's fourth ECO round (RSZ-0074), and was started again in the same build folder from `fbff53f`, which changes that round and the top's electrical session; the content stamps reran only the stages after them. The sign-off runs were then repeated with `--record` on the same layouts, with the pending list of `e48de48` and the top's rows added after it.

- `rcal_chain` (chain-15): SIGNOFF OPEN, 25 checks passed. Open: setup at SS, -17.8 ps on 12 endpoints in the knot table's stage (`u_tx.u_level.level` to `u_table.step_i`), and the die area goal (10,649 um2 against 10,600). Hold +10.0 ps, IR drop 0.36%, clock slew 32.0 ps, power 28.8 mW.
- `rcal_top` (top-17): SIGNOFF OPEN, 25 checks passed. The sign-off run inside `make signoff` said FAIL, because its open items were not yet on the pending list and its figures were not yet recorded. Setup +14.8 ps at SS and hold +3.9 ps at FF are met in both modes, with no routing marker and no DRC. Open: IR drop on VSS 2.135% at the south-east SRAM (limit 2%), clock slew 90.7 ps at TT on 2 pins (limit 60), the die area goal (65,171 um2 against 64,250, since the outline follows the chain's width), and levels (the chain is not PASS).
- Not in these layouts: the phase output fix at a one-edge reset (`e173daf`, merged after the run), and the knot table's stage split (branch `tx-read-stage`, TX latency 13), whose two chain runs overflowed global routing at the chain's east edge.

This round's changes, each traced to its cause ([runs/closure4.rst](runs/closure4.rst), review rows C20 to C26 in `doc/design_review.rst`):

- Knot table TX read (`5da79f3`): the bank is chosen after the knots. `active_bank` left the misses (chain-13: -32.7 ps). The stage itself, compare, knot select, mux and the step subtract in one period, misses by 17.8 ps after four ECO rounds.
- The chain's last ECO round repairs setup without rebuffering (`88626a5`), since rebuffering stopped it with RSZ-0074 three times.
- The top's electrical session no longer reruns at every make call (`fbff53f`).
- Bench: four new checks catch mutants 98, 104, 107 and 110, and the new run `reset_edge` found that the phase outputs marked the first divided edge after a one-edge reset. The RTL is fixed (`e173daf`); the top's bench, coverage and mutants pass on it.

Surviving mutants (the mutants check passes its limits at both levels): chain 93 and 101; top 4, 13, 17, 90 and 99. In top-17's own sign-off run 104 survived as well, since `reset_edge`, which catches it, joined the bench list after that revision. Each is argued to change nothing at the ports in [runs/closure4.rst](runs/closure4.rst), by reasoning and, for 93 and 13, by simulation; none is proved equivalent.

Known weaknesses: the chain's flow estimates read setup 26 to 56 ps better than its extraction, so each chain run closes only after ECO rounds. The chain's floorplan sizes the core from the synthesized area, so the outline follows the netlist. The top's last ECO route needed three runs for pins without access (DRT-1231), the last allowed number. The Icarus run of the chain's unit bench prints 12 assertion messages (knot write one-hot and readback select) with all-zero vectors and still passes; their cause is not found.

`make ci` passed on clean checkouts of `337eec2` and `fa04ede` (11 passed, 0 failed, 8 min 7 s for the last); the commits after `fa04ede` change only this README.

The integration notes (`doc/integration.rst`) are a draft: their clock and scan figures wait for a release run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | chain 30 of 30 and 18 of 20 in control; top 27 of 30 and 17 of 20 in control (signoff mutants) | chain-15, top-17 | met |
| Coverage, lines and branches | 90% | top 99.5% and 98.2% | top-17 | met |
| Chain setup at SS, signed off | 0 ps | -17.8 ps (12 endpoints, `u_tx.u_level.level` to `u_table.step_i`) | chain-15 | open |
| Chain hold, both modes, SS/TT/FF | 0 ps | +10.0 ps | chain-15 | met |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-15 | met |
| Chain static IR drop | 1% | 0.36% VDD, 0.33% VSS | chain-15 | met |
| Chain outline | 10,600 um2 | 10,649 um2 (227.988 x 46.710 um) | chain-15 | open |
| Chain power in the workload | (reported) | 28.8 mW | chain-15 | reported |
| Chain clock slew at TT | 60 ps | 32.0 ps | chain-15 | met |
| Top setup at SS, signed off | 0 ps | +14.8 ps | top-17 | met |
| Top hold, signed off | 0 ps | functional +3.9 ps (FF), shift +4.7 ps (TT) | top-17 | met |
| Top static IR drop | 2% | 0.96% VDD, 2.135% VSS (at the south-east SRAM) | top-17 | open |
| Top clock slew at TT | 60 ps | 90.7 ps on 2 pins (`u_loader.ld_valid[0]`, 55 um from its tree branch) | top-17 | open |
| Top pin slew and load | 320 ps | no violation (worst 318.7 ps) | top-17 | met |
| Top DRC, LVS trace | 0 | 0 | top-17 | met |
| Top routing markers | 0 | 0 | top-17 | met |
| Top outline | 64,250 um2 | 65,170.9 um2 (312.660 x 208.440 um) | top-17 | open |
| Top starting utilization | 52% | 52.0% (column less the keep-out; floorplan check) | top-17 | met |
| Top power in the workload | (reported) | 179.7 mW | top-17 | reported |
| Chain cells | about 26,000 | 50,338 (synthesis, 12 knots) | chain-15 | open |
| Top cells | about 17,000 | 46,169 (synthesis, own cells) | top-17 | open |
| SLVT share | 35% | 17.2% (top, placed) | top-13 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 3 of 20 rows negative: setup -17.8 ps (clk_dp, SS), hold -3.7 ps (clk_half, FF), shift hold -4.9 ps (FF) ([runs/flat_timing.rst](runs/flat_timing.rst)) | chain-15, top-17 | open |
| Flat insertion | 595 ps `clk_dp`, 714 ps divided | 494.3 and 522.4 ps at SS ([runs/flat_clock.rst](runs/flat_clock.rst)) | chain-15, top-17 | met |
| Flat skew | 80 ps in a partition, 100 ps across | chains 71.1 ps (SS); top 68.7 ps (SS), 73.9 ps (FF); across 96.0 ps (SS), 80.8 ps (FF) | chain-15, top-17 | met |
| `make signoff` from a clean checkout | about 5 h | 4 h 43 min in two segments (2 h 18 min to the chain's fourth ECO round, where RSZ-0074 stopped it, and 2 h 25 min from there to the hand-off views after the fix) | chain-15, top-17 | met, not as one run |
| Divider netlist simulation | in phase | 48 seeds passed on the final netlists of both levels, 13 of them starting out of phase | chain-15, top-17 | met |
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

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, hand-off and sign-off. The top's last ECO sessions, its layout and its sign-off then take the final chain views and GDS, the project's own checks run on the final netlists, and `make handoff` closes the run. The clean run of `d5f2c2c` took 4 h 43 min in two segments on this machine, with the chain's branch (36 min to routing, 115 min of ECO rounds) as its longest path ([runs/closure4.rst](runs/closure4.rst)). The run's make exits with an error while any sign-off run or own check fails.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing and its ECO (run top-13, 306.990 x 204.660 um): the four chains, the SRAMs in the east column, the top's logic around them and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-10).

## Status

Nothing is signed off yet. The signed-off figures below still come from chain-10 and top-13 (both SIGNOFF OPEN or FAIL as run), built from commit `74a8864` and its successors up to `c4e190a` with 4 threads a stage, as [runs/closure.rst](runs/closure.rst) says.

The fixes since top-13, each traced to its cause ([runs/closure2.rst](runs/closure2.rst), review rows C10 to C16 in `doc/design_review.rst`), with the flow's own figures of the runs that tried them:

- Chain readback path (chain-10: -20.0 ps at SS): the status block registers the readback's bank select (RTL, with an assertion). In the routed chain-11 the path still missed by 39.1 ps, now from the knot decode, and after the first ECO round it met (+3.3 ps by the flow's extraction), the chain's worst being -3.5 ps on a TX multiplier path that the next round repaired in its estimate. A registered one-hot knot select, which takes the decode off the path, is in the RTL from commit `fe47f61` (bench, mutants and coverage pass at both levels) and not yet built.
- Top: last ECO sessions on the final chain views (setup at SS, hold at FF to 10 ps, shift hold at FF and SS with delay at failing scan input pins), a leaf buffer for a flop that hung on an inner clock net (the flat skew within the top), and ECO routes that route again until no violation is left and otherwise stop the stage. The development run top-14 (top-13's routed top with these sessions on chain-10's views) met setup (+5.3 ps at SS, from -9.9), hold at FF (+10.0 ps) and shift hold (+5.2 ps at FF, from -19.4, and +15.8 ps at SS, where top-13 had signed off -51.1), but its route left one to three spacing markers where a net runs along chain 1's south edge, so it is not signed off.
- The floorplan check judges placed and final databases, and passes on chain-10's and top-13's final ones. `make handoff` writes the hand-off views of both levels (`make signoff` ends with it). The specification's open points (empty `REFIT` mask, FP register range, the `clk_half` reset check edge) are settled, each with a bench run.

`make signoff` from a clean checkout (commit `be5d66b`, chain on 8 threads, top on 6) was started for chain-11 and top-15 and did not finish. The chain's second ECO round stalled after the router stopped on a pin without access (DRT-1231) and routed again in the same session (3,666 violations after 30 iterations), so its branch was stopped 3 hours in. The top's ECO stage then failed after five routes with 358 violations left (cause not found), the run was stopped at 4 h 8 min, and neither level reached sign-off. From commit `dee7c15` on, such a stop ends the stage and make runs it again with the wires around the blocked cells dropped first. Tried on chain-11's second round alone, the rerun routed without a stop down to one marker, which its own reroute was still clearing at this landing. [runs/closure2.rst](runs/closure2.rst) has the stage times and figures. Top-14 ran the last sessions' script as committed in `be5d66b`; its fourth route ran with an M3 blockage strip that was never committed and is withdrawn.

`make ci` passed on clean checkouts of `2761b84`, `dee7c15` and `1ff4415` (11 passed, 0 failed, 7 min 26 s for the last); the commits after `1ff4415` change only the README.

The integration notes (`doc/integration.rst`) are a draft: their clock and scan figures wait for the release run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | passed at both levels (signoff mutants) | top-13, chain-10 | met |
| Coverage, lines and branches | 90% | top 98.9% and 96.9% | top-13 | met |
| Chain setup at SS, signed off | 0 ps | -20.0 ps (7 endpoints) | chain-10 | open |
| Chain hold, both modes, SS/TT/FF | 0 ps | +9.3 ps | chain-10 | met |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-10 | met |
| Chain static IR drop | 1% | 0.26% | chain-10 | met |
| Chain outline | 10,600 um2 | 10,313.8 um2 (220.806 x 46.710 um) | chain-10 | met |
| Chain power in the workload | (reported) | 27.9 mW | chain-10 | reported |
| Chain clock slew at TT | 60 ps | 29.3 ps | chain-10 | met |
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
| Chain cells | about 26,000 | 48,524 (synthesis, 12 knots) | chain-10 | open |
| Top cells | about 17,000 | 46,169 (synthesis, own cells) | top-13 | open |
| SLVT share | 35% | 17.2% (top, placed) | top-13 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 5 of 20 rows negative, worst hold -51.0 ps (shift, SS) ([runs/flat_timing.rst](runs/flat_timing.rst)) | chain-10, top-13 | open |
| Flat insertion | 595 ps `clk_dp`, 714 ps divided | 495.0 and 501.3 ps at SS ([runs/flat_clock.rst](runs/flat_clock.rst)) | chain-10, top-13 | met |
| Flat skew | 80 ps in a partition, 100 ps across | chains 67.3 ps; top 92.6 ps (SS), 78.4 ps (FF); across 92.6 ps (SS) | chain-10, top-13 | open (top) |
| `make signoff` from a clean checkout | about 5 h | not finished: stopped after 3 h in the chain's second ECO round | chain-11, top-15 | open |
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

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, hand-off and sign-off. The top's last ECO sessions, its layout and its sign-off then take the final chain views and GDS, and `make handoff` closes the run. The clean run of `be5d66b` did not finish: the chain's ECO rounds, whose routes are the longest path, reached their second round after 1 h 46 min and stalled there, so the five-hour aim is not met and the total is not measured ([runs/closure2.rst](runs/closure2.rst)).

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing and its ECO (run top-13, 306.990 x 204.660 um): the four chains, the SRAMs in the east column, the top's logic around them and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-10).

## Status

Both levels were rebuilt from synthesis in this session (chain-10, top-13), routed to GDS with their hand-off views, and have had a full `signoff run`. Neither is signed off.

- `rcal_chain` (chain-10): SIGNOFF OPEN, 26 checks passed. The one open item is setup at SS, -20.0 ps on 7 endpoints, now from the knot table's `active_bank` through the status readback into `u_status.sts_rdata`, whose registers this run fixes beside their pins. Chain-9's miss into the bank registers (-21.0 ps, 127 endpoints) is gone with the registered knot writes. IR drop 0.26%, hold +9.3 ps, DRC, LVS, routing and gatesim pass.
- `rcal_top` (top-13): SIGNOFF FAIL as run, because five pending rows (`rtl`, IR, clock slew, pin slew, `constrained`) no longer fail and had to be removed; they are removed now. Met now and open in top-12: `rtl` (the packed fitter arrays), IR drop (1.20% VDD, 1.98% VSS, against 2%), clock pin slew (44.7 ps at TT against 60), pin slew, the chain scan outputs (`constrained`), and the column's 52% start in a 62,829 um2 outline (goal 64,250). Still open: setup at SS -9.9 ps (2 endpoints, a chain status output into `u_packet`), hold in the shift mode -51.1 ps at SS (3 endpoints, one scan input whose functional fan-out a later ECO session sped up), one M3 spacing marker next to chain 1, and `levels` (the chain's run is OPEN).
- The top's full run found no chain run when it read the chains' power, so its `power` and `ir` figures (64.4 mW, 1.94%) leave the chains out. A second run of `power`, `ir` and `levels` alone, after the chain's run, gives 175.8 mW and 1.20% / 1.98%; those are the figures quoted. `runs/signoff.csv` holds the full run's record.
- Flat, chain-10 with top-13: skew across the hierarchy 92.6 ps at SS (180.8 in top-12; limit 100), within the top 92.6 ps at SS (limit 80, open), insertion 495.0 ps (limit 595). Five of the 20 clock-pair rows are negative, the worst the shift-mode scan input above.
- The RTL changes since the freeze, each with its reason in the specification (RTL freeze and outline): registered knot writes with their assertions, packed fitter arrays, and the earlier two.
- The integration notes (`doc/integration.rst`) are a draft: their clock and scan figures wait for the release run.

The figures come from runs chain-10 and top-13, built from commit `74a8864` and its successors up to `c4e190a` (the commits between them change the knot table's simulation-only assertion guard, the chain's last ECO routing loop and the order of `make signoff`, as [runs/closure.rst](runs/closure.rst) says), with 4 threads a stage. The runs are described in [runs/](runs/README.rst). `make ci` passed on clean checkouts of commits `c4e190a` and `36e7399` (11 passed, 0 failed); the later commits change only the README, the pending list and the integration notes.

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
make signoff            # every level to its hand-off, sign-off runs and the project's own checks
tb/run_bench.sh         # every bench run in Verilator
```

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset check and its failing case, the chain and fitter unit benches, the chain's flow through global placement with the floorplan check and its failing case, the top's synthesis, and `signoff run --early` at both levels. It closes with a line of the form `ci: N passed, N failed`.

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, hand-off and sign-off; the top's layout then takes the final chain GDS and its sign-off the final views. From the stage times of chain-10 and top-13 (run side by side on this machine) that order takes about 5.5 hours; it has not yet been timed from a clean checkout.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

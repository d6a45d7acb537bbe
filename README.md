# fellbach-rcal

fellbach-rcal is a four-chain transmit AM-AM/AM-PM reciprocity calibrator for a TDD massive-MIMO radio unit, in ASAP7 at a 1228.8 MHz sample clock. Each chain multiplies every TX sample by a complex gain looked up from the sample's drive level. In guard periods the block pairs observation-receiver samples with the reference, bins them by drive level in SRAM accumulators, and an FP32 fitter turns the bins into new knot tables by regularized least squares. The block is four hardened `rcal_chain` partitions under `rcal_top`, with ten `fakeregfile_64x64` SRAMs.

![rcal_top after routing](runs/rcal_top_routed.png)

The top after routing (run top-21, 308.205 x 205.470 um): the four chains on the west, the SRAMs and the top's logic in the east column, and the keep-out in the north-east corner. The chain's own layout is in [runs/rcal_chain_routed.png](runs/rcal_chain_routed.png) (run chain-19).

## Status

Main at `4e8ee60`, whose flow is that of `a8bfee2`, is laid out and signed off at both levels: `signoff run` gave SIGNOFF PASS for `rcal_chain` (chain-19, 28 passed) and for `rcal_top` (top-21, 30 passed, with `levels` on the chain's report of the same build folder). The figures below are those of chain-19 and top-21. `a8bfee2` repairs the four faults of release 1.0 (the issue of the restart-edge stream transfer, `STAT_SHIFT` inside a window, the shift-mode output budget and the hand-off views) and adds a scripted ECO stage on the top's last routed database and a clean-up of loads in its final stage; [runs/closure10.rst](runs/closure10.rst) records the round. The commits after `a8bfee2` change only the divider netlist simulation's testbench (the restart edge, below), records and documents.

Release 1.0 stays `c77dc8d`, and it carries the four faults that `a8bfee2` repairs. `4e8ee60` is not declared a release, because its layouts come from several invocations of `make` with one file date set by hand (below) and the project's flat clock-pair table fails one row. `signoff run --release` passed at both levels on the same layouts (chain-19: 28 passed; top-21: 30 passed).

The project's own checks on the final top-21, at `4e8ee60`: the divider netlist simulation passed (48 seeds) and the scan shift simulation passed at both levels, but the flat clock-pair table fails one row, functional setup at SS from `clk_dp` to `clk_dp` at -4.7 ps (`u_clock_reset.half_rst_n` through `u_chain0`'s `rst_half_n` port to `u_chain0/u_stat.stat_valid`), where each level alone meets its budget (+16.3 ps at the top's view of the port, +2.1 ps in the chain). Every other row of the table is positive, and the flat insertion and skew figures are within their limits (75.1 ps across the hierarchy at SS). `make handoff` had not finished at this record. Top-21 is therefore not closed: the flat row is open, and [runs/closure10.rst](runs/closure10.rst) gives the table.

What is not yet done:

- The layouts come from several invocations of `make` in one build folder, not from one run of `make signoff` from a clean checkout: the chain's flow to its detailed route ran first on its own, `make signoff` was stopped twice for changes of the top's RTL, and the top's last stages ran again after its first sign-off failed (three pins 4.3 ps over the slew limit and one M1 minimum-area marker, now repaired by the final ECO stage) and after the flat tables stopped on a clock buffer's net without load (now detached in the final stage). Every stage kept from an earlier invocation has the same committed inputs as `a8bfee2`. One date was set by hand: the chain's last ECO session, which changed no cell, copied its input database with the input's date, so each later `make` would have run the session and everything after it again; the copy in `flow/rcal_chain/eco_shift.tcl` still keeps the date (runs/closure10.rst).
- `make signoff` on this machine takes about 3 h 20 min by the stage times of chain-19 and top-21, within the aim of about five hours; on the machine of the earlier rounds one run took about 7 h 30 min. One uninterrupted run has not been timed, so `make_signoff_time` stays in `signoff/pending`.
- `signoff/pending` keeps three rows: both levels are about twice their cell estimates, and the run time of `make signoff`.

Known weaknesses: the thinnest margins are small: top setup +16.3 ps at SS (`half_rst_n` into `u_chain0`), hold +14.6 ps at FF, the worst pin slew 317.9 ps against 320 (an inverter that drives `ld_data` to the four chains), and the chain's setup +2.1 ps. The top's last hold session puts delay buffers at about 3,200 scan input pins, because its 20 ps margin is set for the flat table's hold rows. The pin-grid fix leaves chain and top cells with an M2 pin shape under 40 nm past a grid line, so a router stop remains possible and the make rules' rerun stays. The sign-off mutants check leaves chain 93 and 101 and top 4, 13, 90 and 99: the chain and fitter unit benches catch 93, 101 and 13, but the check does not run them, and formal checks prove 4, 90 and 99 equivalent at the top's ports under the constraints that the README of `tests/mutants/` gives. Mutant 17 is caught by one trial of the accumulators run only. The bench's register model applies `LOOP_DELAY` and `POWER_SCALE` writes at the last data word of a command, not at the edges that the interface gives, and no run changes them while records or samples are checked. Its reset model also accepts every event one edge late, so a design whose whole release came one edge late would pass it. The four-state reset check passes while the chain status block's simulation assertions print 856 errors on unknown values, which its pass test does not read. The interface's edges at the ports were measured with a probe bench that is not kept in the repository (runs/closure10.rst). The hand-off SDCs time ports from the mean clock arrival, and on the routed chain their port slacks differed from sign-off by up to 21 ps either way.

`make ci` passed on clean checkouts of `72e4182` (11 passed, 0 failed, 616 s) and `62f5a6b` (11 passed, 0 failed, 1,110 s), beside the flow runs; the commits after `62f5a6b` change only the top's last flow stages and the divider netlist simulation's testbench, which CI does not run, and records.

The integration notes (`doc/integration.rst`) give the clock figures and feed points of release 1.0's layouts; they were not read again from top-21.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Refit of four chains | 4,000 `clk_qtr` cycles at 16 knots | 2,446 at 12 knots; 2,763 at 16 (fitter unit bench) | bench workload | met |
| TX latency | 15 `clk_dp` cycles | 12 | bench workload | met |
| Missed TX samples | 0 | 0 | bench workload | met |
| Mutants caught | 26 of 30, 14 of 20 in control | chain 30 of 30 and 18 of 20 in control; top 28 of 30 and 18 of 20 in control | chain-19, top-21 | signed off |
| Coverage, lines and branches | 90% | chain 100% and 98.0%; top 99.5% and 98.2% | chain-19, top-21 | signed off |
| Chain setup at SS | 0 ps | +2.1 ps | chain-19 | signed off |
| Chain hold, both modes, SS/TT/FF | 0 ps | +10.0 ps (FF) | chain-19 | signed off |
| Chain clock pin slew at TT | 60 ps | 29.9 ps, 0 of 3,729 pins over | chain-19 | signed off |
| Chain slew, load, DRC, routing, LVS trace | 0 violations | 0 | chain-19 | signed off |
| Chain static IR drop | 1% | 0.34% | chain-19 | signed off |
| Chain outline | 10,600 um2 | 10,389.5 um2 (222.426 x 46.710 um) | chain-19 | signed off |
| Chain power in the workload | (reported) | 28.4 mW | chain-19 | reported |
| Top setup at SS | 0 ps | +16.3 ps (`u_clock_reset.half_rst_n` to `u_chain0/rst_half_n`) | top-21 | signed off |
| Top hold, both modes, SS/TT/FF | 0 ps | +14.6 ps (FF) | top-21 | signed off |
| Top shift-mode setup, outputs valid 3 ns before the edge | 0 ps | +561.4 ps (SS) | top-21 | signed off |
| Top clock pin slew at TT | 60 ps | 44.5 ps, 0 of 5,462 pins over | top-21 | signed off |
| Top pin slew and load | 320 ps, 23.04 fF | 317.9 ps, 18.3 fF | top-21 | signed off |
| Top static IR drop | 2% | 1.26% VDD, 1.55% VSS | top-21 | signed off |
| Top DRC, LVS trace, routing markers | 0 | 0 | top-21 | signed off |
| Top outline | 64,250 um2 | 63,326.9 um2 (308.205 x 205.470 um) | top-21 | signed off |
| Top starting utilization | 52% | 52.4% (column less the keep-out) | top-21 | met (floorplan check) |
| Block power in the workload | (reported) | 178.5 mW | top-21 | reported |
| Chain cells | about 26,000 | 48,739 (synthesis, 12 knots) | chain-19 | open |
| Top cells | about 17,000 | 46,199 (synthesis, own cells) | top-21 | open |
| SLVT share | 35% | chain 9.1%, top 16.3% (final databases, share of cells) | chain-19, top-21 | met |
| Flat clock-pair table | every pair positive, both modes, SS and FF | 19 of 20 rows positive; func SS `clk_dp` to `clk_dp` setup -4.7 ps (`half_rst_n` into `u_chain0/u_stat.stat_valid`); least hold +6.4 ps (FF, `clk_dp` to `clk_half`) | chain-19 with top-21 | missed |
| Flat insertion and skew | 595 ps `clk_dp`, 714 ps divided; 80 ps in a partition, 100 ps across | 478.7 ps and 479.7 ps at SS; 63.0 ps in the top (FF) and 51.3 ps in a chain (SS); 75.1 ps across (SS) | chain-19 with top-21 | met |
| Divider netlist simulation, scan shift simulation | pass | pass (48 seeds; both levels) | chain-19 with top-21 | met |
| `make signoff` from a clean checkout | about 5 h | about 3 h 20 min by the stage times on this machine (several invocations, not one timed run); about 7 h 30 min on the machine of the earlier rounds | chain-19 and top-21 | open (not timed as one run) |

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

`make signoff` takes hours and stays outside CI. Stages rerun when the content of a committed input changes (`scripts/stamp.sh` keeps a sha256 stamp of each under `build/stamps`), never by file date. The chain's stages run on 8 threads and the top's on 6, so that the two fit the machine's 15 cores side by side; the chain's detailed route, beside only the top's synthesis, takes 14, and the top's stages from its first ECO route on take 12. The top's synthesis runs beside the chain's flow from the start. Once the chain is routed, `make signoff` writes its views from the routed database and runs the top's flow on them beside the chain's ECO rounds, final layout and views. The chain's sign-off then runs beside the top's last ECO sessions and layout, which take the final chain views and GDS, and the top's sign-off follows. The top's reports and picture run beside the sign-offs, and the project's own checks and `make handoff` run on the final netlists beside the top's sign-off. The top's flow, which starts from the routed chain's views, is the longer branch. By the stage times of chain-19 and top-21 one run takes about 3 h 20 min on this machine ([runs/closure10.rst](runs/closure10.rst)); on the machine of the earlier rounds it took about 7 h 30 min ([runs/closure9.rst](runs/closure9.rst)), longer than a working session, and was carried on in its build folder. The run's make exits with an error while any sign-off run or own check fails.

The top's unit bench (`tb/unit/top/run.sh`) stays out of CI, because its Verilator build takes over 20 minutes here.

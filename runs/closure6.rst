Closure, sixth round: the clean run of cc91e5f (chain-17, top-19)
==================================================================

The fifth round (`closure5.rst <closure5.rst>`_) left the chain SIGNOFF
OPEN on one clock pin's slew (chain-16: 70.1 ps at TT against 60) and
top-18 without its last ECO sessions, final layout and sign-off. This round
traced the chain's miss to its cause, put the fix into the flow, finished
top-18 on chain-16, and ran ``make signoff`` on a clean clone of the fixed
revision. The first such run (of ``0d3833e``) and the top-18 build folder
were lost when the machine was replaced in the middle of the run; the run
was started again from an empty build folder on ``cc91e5f`` (chain-17 and
top-19).

Chain clock pin slew
--------------------

Chain-16 read, in its sign-off's clocks check::

    fail slew/func/TT: 70.122 ps (at most 60), u_table.bank0[0][98]$_SDFFCE_PN0P_/CLK; 1 of 3729 pins over

The register's place and its clock net, read from each saved database of
chain-16 (a scratch OpenROAD session on each, in chain-16's build folder):

.. list-table::
   :header-rows: 1

   * - Database
     - Register at (um)
     - Clock net and driver
   * - placement (``3_3_place``)
     - (121.716, 21.060)
     - ``clk_dp``, before the tree
   * - tree, hold sessions, global and detailed route, ECO rounds, final
     - (121.716, 21.060), unchanged
     - ``clknet_leaf_237_clk_dp`` from ``clkbuf_leaf_237_clk_dp`` at (204.606, 22.140), 9 sinks

So the register did not move after placement: the tree builder's sink
clustering put it on a leaf whose other sinks are the output and status
registers at the chain's east edge, 83.6 um away, and no later stage
changed that. This is the pattern of the top's clock pin slew miss in
top-17 (review row C30).

Fix (``7f8efb1``): the chain's tree stage, after its delay buffers, moves
every register clock pin more than 70 um from its leaf buffer to a twin of
that buffer, driven from the leaf's input net and placed beside the pin;
far pins within 20 um of each other share a twin. The divider's cells are
left out. A scratch run of the tree stage on chain-16's placement (8
threads, in a folder of its own) gave::

    clkbuf_leaf_237_clk_dp_far0: 1 clock pins from 83.6 um away, first u_table.bank0\[0\]\[98\]$_SDFFCE_PN0P_
    clkbuf_leaf_244_clk_dp_far1: 1 clock pins from 75.1 um away, first u_settings.load_data\[29\]$_DFF_P_
    Gave 2 groups of far clock pins a leaf buffer of their own

and the tree's arrivals at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - chain-16's tree
     - with the fix
   * - ``clk_dp`` arrivals (3,442 sinks), min / max / mean
     - 295.8 / 340.3 / 307.7 ps
     - 295.8 / 334.3 / 308.1 ps
   * - ``clk_half`` arrivals (286 sinks)
     - 311.7 / 331.9 / 318.2 ps
     - 311.7 / 331.9 / 318.2 ps
   * - skew
     - 44.5 ps
     - 38.6 ps
   * - setup after the stage's repair
     - +6.26 ps
     - +6.26 ps

ECO routes that stop on a pin without access
---------------------------------------------

An ECO stage's detailed route can stop with DRT-1231 on a pin that the
ECO did not touch; the stage then runs again and drops the wires around
every pin listed so far (``flow/common/eco.tcl``, ``eco_route``). Each run
stops on one pin at most. Top-18's last ECO stage, run in this round on
chain-16's final views, stopped twice::

    [ERROR DRT-1231] Pin u_fitter.u_datapath.front\[327\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_fitter.u_datapath.back\[56\]$_DFF_P_/D does not have access point

and its third run, the last that the make rule allowed, routed clean (670,
760 and 922 s on 6 threads). Every such stop in the build folders of this
machine was on a scan flip-flop's SE, SI or D pin. In the router's source
the error is raised where a worker takes a pin of a net into its route box
and none of the pin's access points lies inside that box, so it depends on
where the worker boundaries fall in the iteration, not on the ECO's own
cells. Fix (``cc91e5f``): an ECO stage runs up to six times; this bounds the
cost, it does not remove the stops.

Top-18 finished on chain-16
---------------------------

Top-18's last ECO stage, final layout and a development sign-off
(``signoff run`` with the pending list of ``83575d9``, chain-16's final
views) ran on the machine of this round before it was replaced. The figures
below were read from that run's reports; its build folder went with the
machine, so they cannot be read again.

- Flow report of the final database at SS: setup WNS +66.5 ps ``clk_dp``,
  +42.0 ps ``clk_half``, +24.1 ps ``clk_qtr``.
- Sign-off checks seen: ``slack`` (36 of 36 figures), ``electrical`` (13 of
  13), ``gatesim``, ``lvs``, ``routing``, ``rtl``, ``constrained``,
  ``crossings`` and ``mutants`` passed. ``clocks`` and ``ir`` failed only on
  the two stale pending rows (``rcal_top:clocks:slew/*`` and
  ``rcal_top:ir:drop/VSS``) under which nothing failed, and ``0d3833e``
  holds neither row. The results of ``drc``, ``levels``, ``goals`` and
  ``record`` were not seen before the machine went; ``levels`` could not
  pass, since chain-16 is OPEN.

Top-18 is therefore not signed off; it is superseded by top-19.

The clean run of ``cc91e5f`` (chain-17, top-19)
------------------------------------------------

The machine of this round was replaced at the start of its last session,
and every build folder went with it. ``make signoff`` was started on a clean
clone of ``cc91e5f`` with an empty build folder at 08:10:00 UTC (chain on 8
threads, top on 6; the top's synthesis was started beside the chain's flow,
since it reads only the RTL, its settings and its SDC). The new machine
runs the same stages 1.5 to 2.5 times slower than the one of the fifth
round (chain detailed route 3,037 s against 1,293; top global route 1,019 s
against 457). The run ended at 12:51:28 UTC with an error after 16,888 s
(``make signoff took 16887.67 s``, exit status 2): the chain's last ECO
round stopped in its functional session (below), so neither level reached
its final layout, and every later step failed on its missing inputs.

Stage times, from the run's logs (seconds):

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
   * - chain to its route
     - synthesis 99, floorplan and grid 20, scan 30, placement 255, tree 144, hold 96 and 81, global route 226, detailed route 3,037
   * - chain routed views (three corners side by side)
     - 82, 74 and 78
   * - chain ECO rounds
     - 5_3: 2,310; 5_4: functional 265, shift 1,039, 1,979 and 1,729 (each stopped with DRT-1231) and 2,113; 5_5: functional 149, shift 2,145; 5_6: functional 352, stopped with GRT-0116, and twice more, 352 and 350, each stopped the same way
   * - top to its electrical session, beside the chain's ECO
     - synthesis 201, floorplan and grid 33, scan 63, placement 124, tree and its repairs 1,016, global route 1,019, detailed route 3,327, first ECO sessions 1,690 (critical nets, setup, shift hold at FF and SS, extraction), second 1,897, electrical 1,428 (routed with no violation)
   * - top on the final chain views
     - not run: the chain's final views were never made

Chain clock pin slew
~~~~~~~~~~~~~~~~~~~~

The tree stage of chain-17 made the same two twins as the scratch run
above (``clkbuf_leaf_237_clk_dp_far0`` for ``u_table.bank0[0][98]``, 83.6
um, and ``clkbuf_leaf_244_clk_dp_far1``, 75.1 um). A development sign-off
of the routed chain after its second ECO round's functional session
(``signoff run --only clocks`` on ``5_4_eco_func``, SIGNOFF PARTIAL) read::

    PASS  clocks       10 of 10 items passed, 915 s
    slew/func/TT: 30.652 ps (at most 60), u_tx.bin_pipe[23]$_DFF_P_/CLK; 0 of 3729 pins over

against 70.1 ps in chain-16. The third round's database read 30.8 ps
(below). Neither is a sign-off: chain-17 has no final layout.

Pin access stops in the chain's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain's second ECO round's shift session stopped three times before
its fourth run routed clean (1,039, 1,979, 1,729 and 2,113 s, so 79
minutes in the stopped runs)::

    [ERROR DRT-1231] Pin u_tx.u_interp.kept\[129\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_stat.reference_line\[36\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_tx.u_interp.kept\[72\]$_DFF_P_/SI does not have access point

The first is the pin of the first stop in the run of ``0d3833e`` that the
machine's replacement ended, so the stops repeat from run to run. Read in
the session's input database (``5_4_eco_func``, a scratch OpenROAD
session): all three registers are ``SDFHx1_ASAP7_75t_L`` in ``MX``
orientation, each SI pin a 0.129 x 0.101 um shape, and each SI pin sits on
a functional net driven by the scan chain's previous register (18, 3 and
5 pins), as the scan stitch shares that output for its scan path. The shift session's
hold repair puts buffers into such scan paths. A scratch copy of the shift
session (6 threads, its own folder) saved the database before its route
and stopped on the first pin again::

    PROBE failed=1 message=DRT-1231
    PROBE pin u_tx.u_interp.kept\[129\]$_DFF_P_/SI master SDFHx1_ASAP7_75t_L loc 83214 10530 orient MX placement PLACED
    PROBE inst changed by ECO: 0
    PROBE net _01405_ iterms 18 wire _a89481b518560000_p_odb__dbWire
    PROBE   pin bbox 83675 10593 83804 10694

So the stopped pin's net kept its wires: neither the register nor any of
the 18 cells on its net was changed by the session, and its guides cover
the pin. The database holds no preferred access point for the pin. All
three stopped SI pins cross a vertical line of the global route grid
(570 nm pitch from x = 0) by a sliver: 14 nm (x = 83,790), 14 nm (x =
196,650) and 2 nm (x = 80,940). This fits the router's error, a worker
whose box takes the pin but none of its access points. It is not the
whole cause: in the same database 5,541 of the 11,184 SI, SE and D pins of
scan flip-flops cross a grid line, 596 of them by 20 nm or less, and only
these three stopped. Dropping the wires around each stopped pin moved the
stop to another pin of the same kind, so the fix of ``cc91e5f`` bounds the
runs but costs about 30 minutes a stop on this machine, the largest time
cost of ``make signoff``. Not yet tried: repeat a stopped route from the
saved database without the repair, and keep the scan flip-flops' small
pins off the grid lines in the ECO legalization.

The chain's last ECO round stops on congestion
----------------------------------------------

The fourth ECO round's functional session (``5_6_eco_func``, setup margin
60 ps, no buffering) stopped at its incremental global route::

    [INFO RSZ-0051] Resized 1664 instances: 362 up, 0 up match, 0 down, 1302 VT
    [INFO RSZ-0043] Swapped pins on 321 instances.
    [INFO RSZ-0049] Cloned 31 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Functional ECO changed 357 cells; 0 nets lose their wires
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same session of chain-16 routed. The repair's table ends at WNS +29.2
ps against its 60 ps margin (26 endpoints left, the worst
``u_tx.u_multiply.low_q_gain_i[25]``); it worked on 300 endpoints. Three
warnings (GRT-0304) name nets whose guides no longer cover a pin after
the repair. The session stops before it writes its congestion report, so
where the overflow lies was not read. Two points of the log are not
explained: 357 changed cells for 1,664 resized and 31 cloned, and no net
losing its wires although cells changed. The session is deterministic: it
stopped the same way three times (the make rule ran it again for the
top's steps, below).

A scratch copy of the session with ``-allow_congestion`` on its incremental
global route (8 threads, its own folder) ended that route with the warning
GRT-0115 instead, and wrote no congestion report either; the 357 changed
cells it listed begin with unnamed synthesis cells (``_46947_``,
``_46977_``, ...). Where the overflow lies is still not read. At global
route the chain's flow estimated setup at -13.0 ps after its repair, the
same figure as chain-16's; which later stage made the two runs differ was
not read.

A development sign-off (``signoff run --only slack,clocks,electrical``,
SIGNOFF PARTIAL) of the third round's database, ``5_5_eco``, the input of
the stopped session, read::

    PASS  electrical   13 of 13 items passed, 132 s
    PASS  slack        30 of 30 items passed, 132 s
    PASS  clocks       10 of 10 items passed, 313 s
    figures: period_ns=0.8138 setup_slack_ns=0.001835 hold_slack_ns=0.009873
    slew/func/TT: 30.785 ps (at most 60), u_tx.bin_pipe[23]$_DFF_P_/CLK; 0 of 3729 pins over

and the stopped session's own first report read the same worst setup
endpoint at +1.83 ps (``u_table.upper_i[17]``). So the last round was
asked to repair a database that already met setup, hold, slew and load,
and its 60 ps margin, set for the unextracted wires of the cells that a
repair changes, made it work on 300 endpoints. Fix (``fc18a9e``): the last
round's functional session reads its input's worst setup and hold slack
and its slew and load violation counts right after the database and its
extraction are read, and when all are met it keeps that database and
changes no cell; the shift session then repairs only shift hold. Both
cases were run on chain-17's databases::

    Last round's input: worst setup slack 1.83, worst hold slack 9.87 (the kit's time unit, ps), 0 slew and 0 load violations
    The round before meets setup, hold, slew and load: 5_6_eco_func is 5_5_eco unchanged

on ``5_5_eco``, and on ``5_3_eco``, which misses::

    Last round's input: worst setup slack -12.55, worst hold slack -1.22 (the kit's time unit, ps), 41 slew and 0 load violations
    [INFO RSZ-0094] Found 356 endpoints with setup violations.

Chain-17's last round was started again on ``fc18a9e`` in the run's build
folder (``make build/rcal_chain/5_6_eco.odb``). Its functional session kept
``5_5_eco``; its shift session inserted one hold buffer (worst shift hold
9.87 ps against the 10 ps margin) and stopped in 88 s::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  hold5200
    [ERROR DPL-0036] Detailed placement failed.

The kept database still held its fillers, which a repairing session
removes before its repair, so the buffer found no free site. Fix
(``e56d115``): the kept database is saved without its fillers. With it,
the shift session legalized the buffer (no placement failure), placed
39,328 fillers and routed in its first run with no violation and no stop
(``eco_route: the route left no violation``; functional session 71 s,
shift session 1,689 s). Chain-17 now has its last ECO database,
``5_6_eco``, with its extraction; its final layout, views and sign-off
have not run.

Weaknesses found in the run
---------------------------

- After the chain's branch failed, the top's later steps depend on the
  chain's final views and so ran the chain's failed stage twice more, 12
  minutes in all, before failing.
- The project's own checks and ``make handoff`` failed on their missing
  inputs and named them.

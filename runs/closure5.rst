Closure, fifth round: the clean run of da97a91 (chain-16, top-18)
==================================================================

The fourth round (`closure4.rst <closure4.rst>`_) left both levels
SIGNOFF OPEN: the chain on setup at SS (-17.8 ps, the knot table's stage)
and its outline goal (10,649 um2 against 10,600), the top on IR drop (VSS
2.135%), clock pin slew (90.7 ps at TT against 60), its outline goal
(65,171 um2 against 64,250) and ``levels``, and the flat clock-pair table
on three rows. This round traced each to its cause, put every fix into
one revision, and ran ``make signoff`` once on a clean clone of it:

* chain-16a: ``make signoff`` on a clean clone of ``da97a91`` with an empty build
  folder, chain stages on 8 threads and the top's on 6, started at
  01:22:06. It was stopped at 02:22 in the chain's global route stage,
  which had run single-threaded for 44 minutes (below), so it gave no
  routed layout and no sign-off run.

Each fix below names the report or the scratch run that gave its cause.
The scratch runs read or rebuilt one stage of the fourth round's layouts
in a folder of their own; they are not sign-off runs.

Chain setup: the knot table's stage, third attempt
--------------------------------------------------

Chain-15 missed by 17.8 ps at SS on 12 endpoints from
``u_tx.u_level.level`` to ``u_table.step_i``. The stage holds the knot
boundary compare, the one-hot knot select spread over 12 knots of two
banks, the 12:1 mux, the bank choice and the 19-bit step subtract
T[k+1] - T[k]. The two earlier attempts were the bank choice after the
knots (``5da79f3``, built in chain-15: -37.7 ps routed, -17.8 ps after four
ECO rounds) and the stage split in two with the TX latency at 13 (branch
``tx-read-stage``, which overflowed global routing at the chain's east
edge twice and has no routed figure).

Third attempt (``ef17877``): the subtract leaves the stage without a new
stage. The interpolation forms T[k] * 2^16 + f * (T[k+1] - T[k]) modulo
2^34, which equals f * T[k+1] + (2^16 - f) * T[k]; with 2^16 - f = ~f + 1
this is the sum over the fraction bits j of 2^j times T[k+1] where bit j
is one and T[k] where it is zero, plus T[k]. So the table stage registers
both knots, and each row of the interpolation's first cycle selects a
knot where it ANDed the step: 18 rows as before (16 knot rows, the lower
knot and a constant), with the sign corrections folded into the constant
2^33. The gain is the same for every input, on the same edges, and the TX
latency stays 12. Checked by an exhaustive-by-sampling script of the row
sum against the formula (200,000 random and four corner inputs, scratch),
the chain unit bench (Verilator and Icarus) and every run of the top's
bench.

The first placement of this RTL read -36.9 ps at SS on a different stage:
``u_settings.power_scale[6]``, placed by the loader, reached the level
multiplier through seven buffers (200 ps). The placement now pulls the
power scale registers to the median of their neighbours, as it pulls the
TX registers (``da97a91``); the chain then placed at +18.8 ps with ideal
clocks, the table stage at +21.5 ps. Pulled as well, the table's base and
upper registers moved toward the 17 interpolation rows that they feed,
away from their critical D side, and were left unpulled.

Outline goals
-------------

Cause: the chain's floorplan took its core width from the synthesized
area at 60%, so the knot read change of ``5da79f3`` (48,518 to 50,338
cells) widened the chain by 6.7 um, and the top's 3:2 outline followed it
(10,649 and 65,171 um2 against 10,600 and 64,250). A chain core at 60%
needs about 290 um2 of margins, so at 169 rows the chain meets its goal
only below about 6,186 um2 of cells with scan; chain-15 had 6,211.

Fix (``96e5fc3``): both outlines are fixed figures, derived in the
specification (RTL freeze and outline) from the synthesis of ``ef17877``
(6,066.4 um2 with scan, 12 knots): the chain is 169 rows by 4,099 sites,
222.426 x 46.710 um (10,389.5 um2, 60.06% starting utilization), and the
top 308.205 x 205.470 um (63,327.4 um2) with its column at 52.0% and
channels of 4.70, 6.86 and 4.70 um. The top's floorplan stops when its
column leaves 52% by more than a point. A scratch floorplan and grid of
the new outline stopped in pdngen::

    [WARNING PDN-0178] Remaining channel (232.6860, 9.7110) - (233.0640, 39.6990) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The first accumulator SRAM's halo, snapped up to the 0.432 um grid, left
a 0.378 um gap to the chains' grid halo with no M5 strap pair in it. It
now starts at the column's west edge or one grid step west of it.

Top IR drop
-----------

Top-17's sign-off read 2.135% on VSS at ``u_fitter.u_sram1``
(306.148, 15.552) um, in the south-east corner, and 0.96% on VDD. Two
causes, each measured with the sign-off's own IR script rerun on top-17's
final layout with other feed points (scratch runs, not sign-off):

* The feed points in the sign-off configuration were those of the older
  306.99 um outline, 5.7 um west of where the bumps of top-17's outline
  stand. With feed points written from top-17's own grid: 1.90% on VSS.
* The fitter's two SRAMs in that corner draw their VSS current from bumps
  over 30 um away, while a VDD bump stands above them. With the east bump
  column carrying both rails, VDD and VSS alternating every 21.6 um: 1.38%
  on VSS and 1.12% on VDD.

The columns are 21.6 um apart, three strap pitches, so each rail meets its
M9 straps at the same offset in every column. In top-17's grid every VDD
bump covered one strap, and at 12 um from the new outline's east edge
every VSS bump would have: a strap within 0.2 um of a pad's centre leaves
the next ones 7.2 um away, beyond the pad's reach of 7 um. The east column
now stands 12 to 19.2 um inside the east edge, where each rail's nearest
strap lies furthest from both limits (17.2 um on top-17's grid: 1.47% on
VSS and 0.96% on VDD; 12.8 um on the fixed outline, two straps under every
bump).

Fix (``f6970d1``): ``flow/rcal_top/bumps.tcl`` as above; the sign-off
configuration carries the feed points of the fixed outline, and the top's
sign-off rule first runs ``scripts/check_bumps.py``, which fails when
they differ from the grid's. It was seen to fail on top-17's grid against
the new configuration and on the new grid against the configuration of
``cd9b4c2``.

Top clock pin slew
------------------

Top-17: 90.7 ps at TT on 2 pins (limit 60), ``u_loader.ld_valid[0]``, 97
um from its leaf buffer ``clkbuf_3_1_0_clk_dp_column_y`` at (200.8, 107.2)
um, whose other sinks lie near (237, 111) um. The column trees have few
sinks spread over the column's height, since the port registers stand
beside the chains' east ports.

Fix (``9422f18``): after the tree is balanced, a register clock pin more
than 70 um from its leaf buffer moves to a twin of that buffer, driven
from the leaf's input net and placed beside the pin. On top-17's
placement (a scratch run of the tree stage) it took ``ld_valid[0]`` (97.6
um) and ``u_clock_reset.u_half_sync.stage_n`` (74.1 um); the next pins lie
62 um or less from their leaf, and top-17 had only two pins over the
limit. Every branch's mean arrival after balancing was that of top-17.
Two variants of the pass were rejected on that scratch run: at 50 um it
also took two of the three ``clk_dp`` port registers and raised their
branch's mean arrival by 12 ps; run before the balancing, it moved the
measured means and, with the delay buffers' 30 ps steps, put the port
registers 38 ps earlier.

Flat hold rows
--------------

The flat clock-pair table of chain-15 with top-17 read hold -3.7 ps at FF
on ``clk_half`` (``orx3_data[12]`` into ``u_orx_capture3``, +5.1 ps at the
top alone) and -4.9 ps at FF in the shift mode (``u_orx_capture2`` into
chain 2's ``u_stat.observed[20]``). Each level alone times the ports from
a reference pin and the chain from its view, the flat table from the real
arrivals, which read 9 to 10 ps worse. The top's last hold sessions now
repair to 20 ps in both modes (10 ps functional and 5 ps shift before).

Chain-16a, the clean run of da97a91: the chain's global route stage
--------------------------------------------------------------------

The chain placed as in the development placement above (ideal clocks,
+18.8 ps at SS). Its functional hold session then stopped short::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -45.61
    tns min -3927.99

after finding 843 endpoints, nearly all scan inputs (SI) of the
statistics registers fed from ``clk_dp`` flip-flops. At FF those
``clk_half`` sinks clock about 100 ps after the ``clk_dp`` sinks in the
functional mode (``u_tx.reference_data[2]`` at 190 ps into
``u_stat.u_record.shift[3]`` at 288 ps). Chain-15's session, from the same
start (-86.6 ps, 859 endpoints), converged with 2,172 buffers. The
global route stage's repair then found 219 hold endpoints and added 83
buffers on the routed estimates, and its incremental route after
legalizing (``global_route -end_incremental``) ran in FastRoute's maze
routing (``grt::FastRouteCore::mazeRouteMSMD``, from a debugger's stack of
the process) for 44 minutes without a line of log, where the stage took 3
minutes in chain-15. The run was stopped there.

Scratch runs on copies of that run's databases, in the main build folder:

* a second full global route in the same session, after the repairs,
  kept the first route's usage and overflowed (1,162), and a full global
  route of the repaired database in a new session overflowed as well
  (1,150, 359 mm of wire against 317 mm before the repairs);
* a second hold repair call in the functional session, when the first
  leaves more than the margin, converged (+9.72 ps, 600 more buffers), and
  the shift session after it too (+10.04 ps, 566 buffers). The global route
  of that database overflowed by 487, at the chain's east edge (x 210 to
  219 um, y 30 to 46 um).

Of the 2,725 cells in the east edge band (x > 205 um, y 25 to 46 um), 1,074
were hold buffers; chain-15 had 859 of 2,179 in the same band. The scan
chains, stitched by position, crossed between the two clocks at every
turn of their path, and each crossing needs about 55 ps of hold buffers
at FF.

Fix (``0b3fc85``): each chain scan chain takes its ``clk_dp`` flip-flops in
stitching order, then its ``clk_half`` flip-flops (286 in the chain), then
its last ``clk_dp`` flip-flop, so it crosses between the clocks twice; and
the hold session calls the repair again when the first call leaves more
than the margin. A development run from the scan stage to global route in
the main build folder (chain-16b) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - chain-16a and scratch runs on its databases
     - chain-16b
   * - functional hold endpoints after the tree
     - 843, -83.4 ps, TNS -18,163 ps
     - 505, -74.2 ps, TNS -5,951 ps
   * - functional hold buffers
     - stopped (RSZ-0064) at -45.6 ps
     - 1,088 in two calls, +10.0 ps
   * - shift hold endpoints and buffers
     - 273 and 566 (scratch, after a second functional call)
     - 143 and 398, +10.0 ps
   * - global route before repair
     - 0 overflow, 317 mm (without the remaining hold buffers); 487 with them
     - 0 overflow, 304 mm
   * - global route stage
     - stopped after 44 minutes
     - 3 minutes; setup -14.8 ps and hold +2.9 ps on its estimates after
       repair (chain-15: -19.1 ps)

Top-18a: the top's flow on the fixed outline
--------------------------------------------

While the clean run below routed its chain, the top's flow ran in the
main build folder on views of chain-16b's database after its hold
sessions (before routing), from synthesis to global route (6 threads):

* floorplan: ``Fixed outline height 205.47 um, derived 205.74 um; column
  utilization 52.39%`` (the synthesis of ``0b3fc85`` has 8,071 um2 of top
  cells and SRAMs, 56 more than top-17's); no PDN-0178 or PDN-0179;
* bumps: ``East bump column 12.8 um inside the east edge``, and
  ``check_bumps: PASS`` (204 VDD and 192 VSS points agree);
* clock tree: two groups of far pins got a leaf of their own
  (``u_clock_reset.u_qtr_sync.stage_n`` and three more at 90.0 um,
  ``u_window.stat_shift[17]`` and one more at 76.9 um);
* global route: overflow 0; after the stage's repair setup +8.4 ps and hold
  +2.3 ps on its estimates at SS.

The clean run of 0b3fc85 (chain-16, top-18)
-------------------------------------------

``make signoff`` on a clean clone of ``0b3fc85`` with an empty build
folder, chain stages on 8 threads and the top's on 6, started at
02:58:27.

Its chain's first ECO round stopped on the legalization check::

    [WARNING DPL-0005] Overlap check failed (1).
     u_divider.u_bypass.u_mux (AO22x2_ASAP7_75t_L) overlaps toggle_next_gate (NOR2x2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The repair had resized ``toggle_next_gate``, which the clock tree stage
leaves FIRM beside the divider, and the legalizer does not move FIRM
cells. Fix (``56fce71``, review row C35): the ECO legalization sets a FIRM
cell whose footprint changed PLACED for the legalization and FIRM after
it, as the clock tree stage already does for the divider.

The run then went on as follows. The top's flow, started by ``make
signoff`` on the chain's routed views at 03:33, kept running. The chain's
branch was restarted by hand at 03:39:46 from the same build folder, on
branch ``run6`` (``83575d9``: ``0b3fc85`` with the fix of ``56fce71`` and
nothing else). A first restart from ``main`` at ``56fce71`` began the
chain's synthesis again, because ``main`` also held the assertion rewrite
of ``992d1b9`` in ``rtl/``; it was stopped after 6 s, before yosys wrote
anything, and the two stamps of those RTL files were set back to their
content and date of the start of the run. ``make signoff``'s own shell was
then ended, so that its later steps would not build the chain's final
views beside the restarted branch; its running top flow went on to its
electrical ECO. The steps after that (the top's last sessions, final
layout, sign-off, own checks and hand-off) did not run in this session.

Stage times (seconds; chain on 8 threads, top on 6):

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Time
   * - chain to routing, 02:58:27 to 03:33
     - synthesis about 56 (its log was overwritten by the stopped restart), floorplan and grid 11, scan 16, placement 150, tree 88, hold 111, global route 138, detailed route 1,446
     - 35 min
   * - chain ECO, four rounds
     - 5_3: 491 (stopped with DPL-0033, before the restart), then 491 and 1,038 (both stopped with DRT-1231) and 1,170; 5_4: 115, then 816 (DRT-1231) and 1,041; 5_5: 74, then 404 (DRT-1231) and 895; 5_6: 211 and 996
     - 2 h 1 min after the restart, 46 min of it in the stopped runs
   * - chain final, views, picture, sign-off
     - final 3, GDS 8, views 37 (three corners side by side), sign-off 6 min
     - 7 min, to 05:47:30
   * - top to its electrical ECO, on the routed chain views
     - synthesis 122, floorplan and grid 15, scan 29, placement 58, tree and its repairs 790, global route 538, detailed route 1,392, ECO sessions and extractions 2,837
     - 1 h 36 min, 03:33 to 05:09:30

Chain-16: sign-off
------------------

``signoff run signoff/rcal_chain.toml`` in ``make chain-signoff`` gave
SIGNOFF FAIL, because the pending list of ``0b3fc85`` still held the
setup and outline rows, which the chain now meets::

    fail pending/setup/func/SS: nothing fails under the pending row rcal_chain:slack:setup/func/SS: remove the row
    fail pending/die_area_um2: nothing fails under the pending row rcal_chain:goals:die_area_um2: remove the row
    fail slew/func/TT: 70.122 ps (at most 60), u_table.bank0[0][98]$_SDFFCE_PN0P_/CLK; 1 of 3729 pins over

With the pending list of ``80964fd`` (those two rows removed, the clock
slew row added) it was run again with ``--record`` on the same layout (``signoff run
signoff/rcal_chain.toml -D build=build/rcal_chain --record``)::

    SIGNOFF OPEN rcal_chain (not signed off): 26 passed; open: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - chain-15
     - chain-16
   * - setup at SS
     - -17.8 ps (12 endpoints, ``u_table.step_i``)
     - +3.4 ps (``u_tx.u_level.level[15]`` to ``u_table.base_i[15]``)
   * - hold at FF
     - +10.0 ps
     - +9.9 ps
   * - die area
     - 10,649 um2
     - 10,389.5 um2
   * - synthesized cells
     - 50,338
     - 48,739
   * - IR drop
     - 0.36%
     - 0.34%
   * - power in the workload
     - 28.8 mW
     - 28.6 mW
   * - clock pin slew at TT
     - 32.0 ps
     - 70.1 ps on 1 pin (open)
   * - wire length
     - 239.5 mm
     - 239.1 mm

The knot table's stage meets setup after routing and four ECO rounds:
after the first round it read +2.6 ps (``u_table.base_q[3]``), while the
worst path was in the TX multiplier (-25.5 ps, ``u_multiply.product_i[7]``),
which the later rounds repaired. This closes the chain's setup miss with
the third attempt at its cause (C27).

The new clock slew miss: ``u_table.bank0[0][98]`` lies at (121.7, 21.1) um,
83 um west of its leaf buffer ``clkbuf_leaf_237_clk_dp`` at (204.6, 22.1)
um, whose seven other sinks are output and status registers at the east
edge. Why the register lies so far from its leaf is not yet traced; the
top's remedy for the same pattern (C30) is the first candidate.

Top-18: development sign-off before its last sessions
-----------------------------------------------------

The top's final layout comes after its last ECO sessions, which did not
run. To judge this round's top fixes, the electrical ECO database of
top-18 was taken through the top's final stage (``final.tcl``) in a clone
of ``run6`` (a development run, not a closure run), and ``signoff run
--only placement,power,ir,clocks,slack,electrical,goals`` was run on it,
first with the chain's routed views and, for power and IR, which need the
chain's GDS, again with its final views:

* placement and electrical: pass;
* clocks: clock pin slew 41.1 ps at TT (limit 60; 90.7 ps in top-17), port
  skew within limits at every corner; its one failing item was the pending
  row of the top's clock slew, under which nothing failed;
* IR: 1.20% on VDD at ``u_accumulator1.u_corr_sram`` and 1.40% on VSS at
  ``u_accumulator0.u_corr_sram`` (limit 2%; 2.135% on VSS in top-17), with
  the 204 VDD and 192 VSS feed points of the configuration;
* goals: die area 63,327 um2 (goal 64,250); the bench figures were not in
  this partial run;
* slack: setup +1.0 ps at SS; hold -20.0 ps at FF on 4 endpoints
  (``u_accumulator1.bin_written[33]`` into the scan input of
  ``u_fitter.u_inputs.largest[1][11]``), -9.5 ps at SS, -12.1 ps in the shift
  mode at FF: these are for the last hold sessions (20 ps margin), which
  this database has not had.

So the top's IR drop, clock pin slew and outline goal are met on top-18's
routed layout before its last sessions; they are not signed off, and the
top's pending rows for them were removed (``eea355d``) so that its next
sign-off judges them.

What is open
------------

* The chain's clock pin slew (70.1 ps on one pin).
* Top-18's last ECO sessions, final layout and sign-off, the flat clock
  table and the project's own checks on chain-16 with top-18, and one
  uninterrupted ``make signoff``.
* The ECO routes' reruns for pins without access (DRT-1231): each run
  clears one pin, and the stopped runs took 46 minutes of the chain's ECO
  rounds in this run.

CI
--

``make ci`` (``.ci/run`` with an empty HOME) passed on clean checkouts of
``da97a91`` (11 passed, 0 failed, 7 min 49 s) and ``eea355d`` (11 passed,
0 failed, 8 min 10 s). The mutants check of ``da97a91``: chain 30 of 30
and 18 of 20 in control (93 and 101 survive, 27 is proved equivalent);
top 27 of 30 and 18 of 20 in control (4, 13, 17, 90 and 99 survive).

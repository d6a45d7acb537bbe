Closure, ninth round: router stops at their cause, and the run time
===================================================================

The eighth round (`closure8.rst <closure8.rst>`_) released 1.0 from a run
of three invocations, traced the ECO routes' stops (DRT-1231) to the scan
flip-flop's small M2 pins, and left ``make signoff`` at about 7 h 40 min
against the aim of about five hours. This round reads the corrected
sign-off notes against the flow, makes the stops' fix, measures one more
way of shortening the run, and starts a clean run of the changed flow
(chain-18 and top-20).

Timing views one corner a session
---------------------------------

The sign-off tool's notes on closing were corrected after its version 1.2:
a partition's timing view is to be written in a session of its own for
each corner, since with several corners loaded the fast view gets the slow
delays and hides hold misses at the top. The flow already does so
everywhere it writes a view:

* the chain's views for the top and for hand-off (``flow/rcal_chain/views.tcl``)
  and the routed chain's views that the top's flow starts from: one make
  rule and one OpenROAD session a corner, each reading only that corner's
  Liberty;
* the stand-in views of a placed chain (``flow/rcal_top/chain_views.tcl``):
  the same;
* the hand-off views (``flow/handoff/chain_timing.tcl`` and
  ``top_timing.tcl``): one session a corner and mode.

The views of the release run (``build/rcal_chain/views`` and
``build/handoff``) show it: the clock-to-output and check values differ by
corner as the cells do. Read by a short script from the Liberty files,
first table entry of each arc, over every arc related to ``clk_dp``:

.. list-table::
   :header-rows: 1

   * - View
     - Arcs
     - SS median (min to max), ps
     - TT median, ps
     - FF median (min to max), ps
   * - ``rcal_chain``, clock to output
     - 186
     - 451.9 (418.4 to 564.1)
     - 337.7
     - 271.7 (254.4 to 319.5)
   * - ``rcal_chain``, hold
     - 126
     - 171.1 (82.5 to 207.5)
     - 141.1
     - 121.7 (40.2 to 134.0)
   * - ``rcal_top`` hand-off, functional mode, clock to output
     - 150
     - 652.4 (571.5 to 800.2)
     - 485.2
     - 388.7 (334.7 to 472.2)

The chain's hand-off views of both modes give the same figures as its
views for the top. The top's shift-mode views relate their arcs to
``scan_clk`` and were not read by this script.

``signoff/pending`` has never held a row whose reason starts with
``tool:`` (its history in the repository), so no such row was tried again.

The fix for the router stops
----------------------------

``flow/common/pin_grid.tcl`` mirrors or moves, by whole sites along its
row, each cell with an M2 signal pin shape that crosses a line of the
global-route grid with less than 72 nm on one side (two M3 track pitches,
room for an access point on each side). It takes the nearest free place
within 8 sites where every such shape lies between two lines or keeps
72 nm on each side, else the nearest with 40 nm, unless the cell already
has 40 nm. It runs inside the incremental route bracket after the last
legalization before global routing (chain ``5_1_grt``, top ``5_1_grt``),
and after the legalization of every ECO session, where only the session's
new and changed cells are unlocked.

On the release run's databases, at the point where the flow now calls it:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with such a pin
     - Moved or mirrored to 72 nm
     - To 40 nm
     - Kept, with 40 nm
     - Left under 40 nm
   * - chain (its global route session on chain-17's ``4_3_hold_shift.odb``)
     - 2,534
     - 1,849
     - 230
     - 290
     - 165
   * - top (its global route session on top-19's ``cts.odb``)
     - 3,911
     - 3,699
     - 73
     - 81
     - 58

``check_placement`` passed after it in both sessions. The cells that are
left sit between neighbours that abut them on both sides; the fix leaves
them in place rather than move neighbours.

The chain's session read WNS -21.7 ps after its repair, against -13.0 ps
in chain-17's session; the sessions differ in thread count (4 against 8)
as well as in the moves, so the moves' share is not known.

One ECO session with the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain's second ECO round's shift session stopped on the same three
pins in its first three runs in both clean runs of chain-17 (closure8).
That session was run again in a scratch folder, at 8 threads, on the
release run's inputs (``5_3_eco`` and ``5_4_eco_func``), with a scratch
copy of ``flow/rcal_chain/eco_shift.tcl`` that, after the session's own
legalization, ran the fix on every cell of the chain (2,061 cells moved or
mirrored) and dropped the wires of their nets as well as those of the
session's changes. Its route ran to the end without a stop and left no
violation (15,575 violations after the first iteration, 0 after the
seventh; 51 min beside the clean run below, at the lowest priority). The
three stopped pins' cells were all mirrored in place. The route differs from
the stopped one in the thousands of nets that it routed again, so this
shows the fixed session running through, not that the fix alone removes
every stop; the clean run below is the test.

Starting the top from the chain's tree
--------------------------------------

Without the router stops, the chain's path to its final views shortens by
about 78 min, and the top's own flow, which starts from the routed chain's
views, becomes the longer branch (see below). The top could
start earlier from views of the chain written once its clock tree is
built, before its route. That was measured and not made: the chain's SS
view written from chain-17's ``4_3_hold_shift.odb`` (placement parasitics,
propagated clocks) differs from the routed chain's view by 99.8 ps of
clock to output on average (-107.2 to +147.0 ps), +85.8 ps of hold and
-84.4 ps of setup constraint; the routed and the final views differ by
-7.6, -3.2 and +3.3 ps. A top tree balanced to the earlier views would be
about 90 ps off against a limit of 100 ps across the hierarchy.

Thread counts and order
-----------------------

The chain's detailed route runs beside only the top's synthesis (4 min in
the release run), and now takes 14 threads in place of 8. The top's stages
from its first ECO route on follow the chain's last ECO round and now take
12 in place of 6. Each count is set on its make targets as a private value,
so a stage's count does not depend on the target that make is asked for
(``make -n`` lists 14 for the chain's route alone, 8 for the chain's other
stages and 12 from the top's ``5_4_eco`` on). The top's reports and
picture, which its sign-off does not read, now run beside the chain's and
the top's sign-off instead of ahead of the top's (20 min in the release
run).

The clean run of ``c736684`` (chain-18 and top-20)
--------------------------------------------------

``make signoff`` on a clean clone of ``c736684`` with an empty build
folder, started at 02:27:41 UTC on the 27th. ``make ci`` on another clean
clone (below) ran beside its first 23 minutes, and the scratch ECO session
above beside its first 38 minutes, at the lowest priority, so the chain's
first stages ran slower than alone (``4_1_cts`` 237 s against 160 s in the
release run). The working session ends before the run can finish: at this
record the top is in its first ECO stage's reroute.

The chain
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - chain-18 (this run)
     - release run
   * - synthesis to global route (``5_1_grt`` written)
     - 26 min (02:27 to 02:53), beside ``make ci``
     - about 17 min
   * - detailed route (``5_2_route``)
     - 2,644 s on 14 threads (pin access 7 min, first iteration 11 min 51 s)
     - 3,803 s on 8 threads (first iteration 13 min 13 s)
   * - first ECO round (``5_3_eco``)
     - 3,140 s, first run
     - 2,310 s (first clean run) and 3,662 s
   * - second round, functional and shift sessions
     - 310 s and 2,854 s, first run
     - 240 s, then 1,154, 1,813 and 1,716 s stopped by DRT-1231 and 1,736 s
   * - third round
     - 204 s and 3,212 s, first run
     - 127 s and 1,948 s
   * - fourth round
     - 118 s; it changed no cell, so the shift session (127 s) kept the third round's database without a route
     - 62 s and 1,557 s
   * - final layout, GDS and views
     - 06:26 to 06:31
     - 2 min
   * - start to the chain's final views
     - 4 h 03 min
     - about 4 h 40 min along the same path

No ECO session of the chain stopped on a pin without access: every one
routed in its first run, against the three stops of the second round in
both clean runs of chain-17. In the ECO sessions the fix found no new cell
to move. The ECO routes themselves took 1.5 to 1.9 times as long as in the
release run, the router's pin access included (9 min 39 s against
4 min 59 s in the second round), with about the same violation counts per
iteration (4,338 against 5,603 in the second round's first iteration); the
top's flow ran beside them on 6 threads and, from 06:10, on 12, so the
cores were oversubscribed for part of the rounds. Which part of the
slowdown is load and which the layout was not separated.

The chain's detailed route gained 30% on 14 threads against 8, not 75%:
its first two iterations took 10 to 19% less time.

The fourth round's functional session read, on the third round's
extraction, worst setup slack +2.12 ps and worst hold slack +10.03 ps, with
no slew or load violation, and kept it. The final chain has 52,632 cells
(6,619.4 um2, 65.5%, SLVT 9.1%), against chain-17's 52,679.

Chain-18's sign-off
~~~~~~~~~~~~~~~~~~~

The chain's final layout was signed off beside the top's flow, with the
command that ``make chain-signoff`` runs and an output folder of its own
(``signoff run signoff/rcal_chain.toml -D build=build/rcal_chain --out
build/signoff/rcal_chain_s14``, 1,680 s at low priority); ``make signoff``
runs the same check again once the top's first ECO stages are done::

    PASS  electrical   13 of 13 items passed, 507 s
    PASS  slack        30 of 30 items passed, 512 s
    PASS  routing      6 of 6 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  clocks       10 of 10 items passed, 1530 s
    PASS  ir           2 of 2 items passed, 1666 s
    figures: ... die_area_um2=10390 ... cell_area_um2=6619.4 ... power_mw=28.417 period_ns=0.8138 setup_slack_ns=0.002121 hold_slack_ns=0.010033 ...
    SIGNOFF PASS rcal_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its other figures: IR drop 0.34%, clock pin slew 29.9 ps at TT. Against
chain-17: setup +2.1 ps (+1.8), hold +10.0 ps (+10.1), power 28.4 mW
(28.4).

The top
~~~~~~~

The top's flow started from the routed chain's views at 03:39 and, at this
record, had written:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - synthesis (beside the chain's first stages)
     - 276 s
     - 6
   * - floorplan to placement
     - 03:39 to 03:44
     - 6
   * - clock tree, setup and hold sessions (``4_1`` to ``4_4``)
     - 648, 485, 337 and 266 s
     - 6
   * - global route with the fix (``5_1_grt``)
     - 1,033 s
     - 6
   * - detailed route (``5_2_route``)
     - 3,801 s (3,402 s in the release run)
     - 6
   * - ECO sessions (``5_3``: setup, critical nets, shift hold at FF and SS)
     - 622, 87, 718 and 721 s
     - 6
   * - first ECO route (``5_4_eco``)
     - 1,625 s, first run; it left one violation after 64 iterations, so the make rule routes the database again in a new session (running at this record)
     - 12

The first ECO stage's route left one violation after its 64 iterations,
and each of the three reroutes in new sessions left the same one (1,306 s
and 1,420 s for the first two), so the stage failed at 08:02::

    violation type: Metal Spacing
        srcs: net:_07803_ inst:u_chain3
        bbox = (188.5440, 1.0330) - (188.5680, 1.1040) on Layer M5

Net ``_07803_`` runs from a gate at (184.5, 102.6) um to the D pin of
``u_clock_reset.qtr_phase``, which stands east of ``u_chain3`` in the
bottom row (235.7, 1.08). Its route comes down over the chain on M6 and M7
at x = 188.556 um into the 1.104 um strip between the die's south edge and
``u_chain3``'s abstract (which blocks M1 to M5 from y = 1.104 um), and runs
east on M4 at y = 0.976 um; the M5 landing of that via stack is too close
to the chain's M5 blockage. The reroutes drop the net's wires but keep the
global route's guides, which lead through the strip again. A fix, not made
in this round: keep M5, and with it the via stacks, out of the strips
between the die's edges and the chains, so that such a net comes down
east of the chains. Release 1.0's top (top-19) left no marker there (its sign-off's drc and routing checks passed).

``make signoff`` then began the same stage again as part of the top's
GDS, which would have failed the same way; the run was stopped at
08:03, 5 h 35 min after its start. Top-20 has no layout past its routed
database, and the run gives no top figure.

In the top's global route session the fix moved or mirrored 3,763 of 3,910
cells with such a pin, kept 87 in place with 40 nm and left 60 under
40 nm, and ``check_placement`` passed. The top's ECO sessions so far
found no new cell to move.

How long one run takes, read again
----------------------------------

The eighth round put one run at about 6 h 20 min without the router stops,
counting the top's own flow as off the longest path. This run shows that
it is not: with the chain's stops gone, the chain's final views were ready
4 h 03 min after the start, while the top's flow from the routed chain's
views (03:39) was still in its first ECO stage after 3 h 30 min (its
reroutes included), with its
electrical session, last ECO sessions, last route, last electrical session
and sign-off still to come (about 1 h 50 min and 68 min in the release
run). From this run's own figures, one run takes about 7 h 30 min, and the
top's own flow after the chain's route is what limits it: its detailed
route (63 min) and the four ECO routes that follow, each about 20 to
30 min, in series, beside the chain's ECO rounds.

What would shorten it, none of it made in this round: route the top's ECO
changes fewer times (its first ECO stage and its electrical session each
end in a route, and the last sessions on the chain's final views route
twice more), and judge the thread counts again, since 14 threads gave the
chain's route 1.44 times the speed of 8.

Continuous integration
----------------------

``make ci`` on a clean clone of ``c736684`` with an empty home folder,
beside the clean run's first stages and the scratch ECO session:
``ci: 11 passed, 0 failed``, 1,333 s.

What was not run or not met
---------------------------

* The clean run of ``c736684`` failed in the top's first ECO stage (one
  M5 spacing marker against ``u_chain3``'s blockage, above) and was
  stopped: top-20 has no final layout and no sign-off, the project's own
  checks and the hand-off views of ``c736684`` have not run, and
  ``c736684`` is not signed off. Release 1.0 (``c77dc8d``) stays the
  signed-off revision. ``make signoff``'s own chain sign-off was stopped
  with the run; chain-18's verdict is that of the run beside it (above).
* The clean run's times are not those of ``make signoff`` alone: ``make
  ci`` and the scratch ECO session ran beside its first 38 minutes.
* The fix leaves 165 chain cells and 60 top cells with an M2 pin shape
  under 40 nm past a grid line, where abutting neighbours leave no place
  within 8 sites; stops on them remain possible, and the make rules' rerun
  on a stop stays.
* Whether the slower ECO routes of chain-18 come from load or from the
  layout was not separated.
* ``make signoff`` misses the five-hour aim (about 7 h 30 min).

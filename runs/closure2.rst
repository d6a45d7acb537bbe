Closure, second round: chain-11, top-14 and top-15
==================================================

Chain-10 and top-13 left the chain's readback path, the top's shift-mode
scan input, one routing marker, a chain status output into ``u_packet``,
the flat skew within the top and the flat ORX input hold open (`closure of
chain-10 and top-13 <closure.rst>`_). Each was traced to its cause, and the
fixes went into one ``make signoff`` from a clean checkout:

* chain-11 and top-15: ``make signoff`` on a clean clone of commit
  ``be5d66b`` with an empty build folder, the chain's stages on 8 threads
  and the top's on 6, started at 09:07. Its stage times are below. The
  chain's second ECO round stalled after the router stopped on a pin
  without access (below), so the chain's branch was stopped at 12:03,
  3 h in. The top's ECO stage failed at 13:06 after five routes with 358
  violations left, and the run was stopped at 13:15. Nothing of it is
  signed off.
* top-14: a development run of the top's new last ECO sessions alone, on
  top-13's electrical database and chain-10's final views, started by hand
  with 4 threads a stage. It tested the sessions before the clean run
  reached them and is not signed off.

A first clean ``make signoff`` at ``fd922eb`` stopped in the chain's tree
stage (below) and was abandoned after 20 minutes, as was a chain run in the
working checkout that it replaced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - chain-10 / top-13
     - chain-11 / top-15 (the flow's own extraction and STA)
   * - chain setup after routing
     - -46.5 ps
     - -40.1 ps (``u_divider.half_state``; readback -39.1 ps)
   * - chain setup after the first ECO round
     - +0.6 ps (estimate)
     - -3.5 ps on ``u_tx.u_multiply.product_q[3]``; readback +3.3 ps
   * - chain setup, signed off
     - -20.0 ps (readback)
     - not reached
   * - top setup after its ECO's setup session
     - -9.9 ps signed off
     - +9.7 ps (``clk_half``), +34.9 (``clk_dp``), +37.7 (``clk_qtr``)
   * - top shift hold after its shift sessions
     - -51.1 ps signed off
     - +4.4 ps

Chain-11 synthesizes to 50,544 cells, against 48,524 for chain-10. The RTL
adds one register, and the synthesis now runs with 8 threads instead of 4;
the cause of the difference was not checked.

Chain readback path
-------------------

Cause: chain-10 fixed the registers that drive the chain's outputs beside
their pins, so the status readback crossed the chain in one cycle from
``u_table.active_bank`` through the exclusive OR with the shadow flag and
the 288-bit readback select into ``u_status.sts_rdata`` (-20.0 ps at SS
after three ECO rounds).

Fix (RTL, attempt 2 on this path): the status block registers the bank
select from ``next_active`` and the shadow decode at the same edge as
``active_bank``, with an assertion that it equals ``active_bank ^
readback_shadow``. The bench, mutants and coverage pass at both levels.

Outcome: the routed chain-11 still missed by
39.1 ps on ``sts_rdata[11]``, now from ``readback_index[0]`` through the
knot decode (about 180 ps)::

    483.5 ^ u_status.readback_index[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    534.6 v _87470_/Y (INVx1_ASAP7_75t_R)
    605.1 v _87471_/Y (AND3x1_ASAP7_75t_SL)
    660.4 v _87472_/Y (AND2x4_ASAP7_75t_SL)     fan-out 36
    ...   seven levels of the select and two wire buffers
   1144.6 v u_status.sts_rdata[11]$_SDFFE_PN0P_/D   required 1105.5

After chain-11's first ECO round the path met: +3.3 ps at SS on
``sts_rdata[11]`` by the flow's extraction, and the chain's worst was
-3.5 ps on a TX multiplier path, which the next round's functional session
repaired to +1.9 ps in its own estimate. The chain was not signed off, so
the readback path's sign-off figure is still chain-10's -20.0 ps.

Attempt 3, after this run: a registered one-hot knot and bank select,
which takes the decode off the path as the registered write enables did
for the writes (commit ``fe47f61``; bench, mutants and coverage pass at
both levels, and its assertion fires on a wrong select bit). It is not
yet built.

Chain tree stage
----------------

Cause: the first clean run stopped in the chain's tree stage with
DPL-0033: repair had sized up the fixed ``toggle_next_gate`` in place, over
the divider's bypass mux.

Fix: the last legalization of the stage lets the divider cells move and
fixes them again after. The stage passed in chain-11.

Top: shift-mode scan input and the chain status output
------------------------------------------------------

Cause: the top's flow timed and repaired on the routed chain's views while
the chain's ECO ran, and each later session could undo an earlier one's
work in another mode. In top-13 the functional sessions sped up the fan-out
of ``u_packet.stats_valid[1]``, whose QN also feeds the scan input of
``u_strobe_pipe.swap_count[1][3]``, after the shift session had met it
(-51.1 ps at SS), and the final chain views gave ``sts_rdata`` 10 ps more
clock to output than the routed ones (-9.9 ps into ``u_packet``).

Fix: last ECO sessions (``flow/rcal_top/eco_last.tcl``) time the routed top
on the final chain views, one corner and mode a session: setup, slew and
load at SS; functional hold at FF to 10 ps; shift hold at FF and at SS to
5 ps. A failing scan input gets buffers at its SI pin, where only the shift
path passes, before the resizer repairs the rest. All changes are routed
once at the end.

Top-14, the development run of these sessions on top-13 and chain-10's
final views (each session's own figures):

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells changed
   * - setup at SS
     - ``clk_qtr`` -9.9 ps
     - +5.3 ps
     - 1 leaf buffer, 3 threshold swaps, 2 pin swaps
   * - functional hold at FF (10 ps)
     - +2.5 ps (``clk_half``)
     - +10.0 ps
     - 239 scan input delays, 400 hold buffers
   * - shift hold at FF (5 ps)
     - -19.4 ps, 3 endpoints
     - +5.2 ps
     - 12
   * - shift hold at SS (5 ps)
     - +15.8 ps (after the FF session)
     - +15.8 ps
     - 0

Its route did not finish clean (below), so top-14 has no final database.

Top: routing markers
--------------------

Cause: the router ended top-13's electrical session with one M3 spacing
marker between net ``_34208_`` and chain 1's obstruction, and the stage did
not stop on it. ``_34208_`` has a load (``_83001_``) 1.8 um below chain 1,
and its guide runs along the chain's south edge. Top-13's ECO route also
ended with 684 violations, spread over the column, which the electrical
session's route then cleared but for that one.

Fix: every ECO route of both levels (``eco_route``) routes again while the
router stops on pins without access or leaves violations, dropping the
wires of the markers' nets and of the cells within 3 um, and stops the
stage after five routes. In top-14 the marker came back twice in the same
place, so the last route now also lays a 0.1 um strip of M3 blockage
around each chain; the chains' pins are on M4 and M5.

In top-14 the last route left 1, 2 and 3 markers in three routes, each time
at ``_34208_`` beside chain 1, and a fourth route with the M3 strip made the
router short two nets into the strip, so the strip was withdrawn and top-14
was stopped. Not yet tried: keeping the global route's guides off the
chains' edges, or moving such a load away from the edge.

The ECO routes also showed why ``make signoff`` runs long. The router stops
on a pin without access point in the middle of its first iteration
(DRT-1231), and a second route in the same session then stalls: top-13's
ECO at 685 violations, chain-11's second round at 3,666 after 30
iterations, top-15's ECO at 358 (its markers name VDD and VSS among about 250 nets). From
``dee7c15`` on such a stop ends the stage: the named cells go into the route
report's ``.blocked`` file, the make rule runs the stage again from its
start, and that run drops the wires around them before its first route.
The stage rerun was tried on chain-11's second round, on a copy of its
databases: the first run stopped on the same pin
(``u_table.bank0[2][49]/SE``) and listed its cell; the second dropped 346
nets around it before routing and routed with no stop, its violations
falling from 6,486 to 19 in 15 iterations and to 1 in 22 (chain-10's
round, which had no stop, went from 2,418 to 0 in five). That one marker
then stayed, so the session's own reroute around it follows; it had not
ended when this record was written, and the rerun mechanism is not yet
shown on a whole run.

Top-15's ECO route ends at 358 violations however many nets are rerouted
around them: 110 shorts, 85 spacing, 85 recheck and 78 end-of-line and cut
markers, on M2 and M3 mostly, 112 of them against VDD or VSS, in the column
and at the chains' east edges. Top-13's ECO ended the same way (684), and
its electrical session's route then cleared all but one, so the cause is
not found. After its fifth route the stage failed, as it must.

Top: flat skew within the top
-----------------------------

Cause: one flop of the fitter, ``u_lane0.product_1[44]``, hangs on an
inner net of the ``clk_qtr`` tree (``clknet_4_8_0``, which drives eight
leaf buffers), a leaf ahead of every other top sink. It was the flat
table's earliest top sink (408.8 ps), 22.8 ps before the next one; the
latest was a register file's clock pin (501.3 ps). With it, the skew within
the top was 92.6 ps against 80.

Fix: the last setup session gives each flop on an inner clock net a leaf
buffer of its siblings' kind. On top-14 the earliest ``clk_qtr`` arrival
moved from 400.5 to 415.2 ps (stage summary at SS, which is not the flat
figure).

Not yet measured flat: top-15 did not reach its last sessions.

Top: flat ORX input hold
------------------------

Cause: the port budgets count from the mean clock arrival at the layout's
registers. The flat table times both levels together, so its mean includes
the chains' registers, and the ORX inputs' hold at FF read 8.5 ps worse
flat (-6.0 ps) than at the top alone (+2.5 ps).

Fix: the last functional hold session holds 10 ps at FF.

Not yet measured flat, for the same reason.

Floorplan check
---------------

The floorplan check now judges placed and final databases: cells without
signal pins stay out of the placed utilization, the top's is measured over
its column, the 16 scan chains that pass through the top to the chains are
traced port to pin to port, and scan_en and the scan path are traced
through buffers and inverters. On top-13's final database it passes
(57.2% of the column); each changed item was seen to fail on a broken
database. On top-13's placed database it found 1,830 unconnected supply
pins of repair buffers; the place stage now connects them (after
``be5d66b``).

Run times
---------

The clean run's stages up to the stop (``/usr/bin/time``, seconds; the
chain on 8 threads, the top on 6, the top's flow beside the chain's ECO):

.. list-table::
   :header-rows: 1

   * - Chain stage
     - s
     - Top stage
     - s
   * - synthesis
     - 55
     - synthesis
     - 139
   * - floorplan, grid, scan, global placement
     - 54
     - floorplan, grid, scan
     - 86
   * - placement and report
     - 322
     - placement
     - 162
   * - clock tree
     - 161
     - clock tree
     - 261
   * - hold, both modes
     - 222
     - setup and hold after the tree, both modes
     - 594
   * - global route
     - 208
     - global route
     - 614
   * - detailed route
     - 2,178
     - detailed route
     - 1,808
   * - routed views, three corners side by side
     - 52
     - extraction, ECO setup and shift sessions
     - 1,198
   * - first ECO round
     - 2,927
     - ECO hold session and routes (stopped on a pin, then 358
       violations after each of four more routes, the last three
       with 20,775 nets rerouted around them; the stage failed)
     - 6,303
   * - second round, functional session
     - 224
     -
     -
   * - second round, shift session (stopped on a pin, then stalled at
       3,666 violations)
     - stopped after about 4,200
     -
     -

The chain reached its second ECO round 1 h 46 min after the start, and
its shift session had run 70 minutes when it was stopped, with the third
round, the chain's views and sign-off, and the top's last sessions and
sign-off still to come. The five-hour aim of the issue is not met and the
run's total is not measured. The ECO rounds' routes are the longest path,
and each stop on a pin cost up to an hour.

Closure, third round: chain-12, chain-13 and top-16
===================================================

The second round (`closure2.rst <closure2.rst>`_) left the top's ECO routes
failing with violations that five routes in one session did not change,
the chain's readback fix (a registered one-hot knot and bank select,
commit ``fe47f61``) unbuilt, and no level signed off. This round:

* chain-12 and top-16: ``make signoff`` on a clean clone of commit
  ``132d133`` (the one-hot select) with an empty build folder, the chain's
  stages on 8 threads and the top's on 6, started at 13:55. At 14:28,
  during the chain's detailed route, the clone was fast-forwarded to
  ``8515540`` (the ECO route and top extraction fixes below), so that every
  ECO stage of both levels ran from ``8515540``; none of the stages built
  before that point has an input that ``8515540`` changed. The chain's
  branch was stopped at 15:07 in its first ECO round, for the reason below,
  and the top's branch went on alone on chain-12's routed views.
* chain-13: the chain's flow from global placement on, in a working tree of
  commit ``3d6d65d`` (the TX register pull below) with chain-12's synthesis
  and scan databases copied in, on 8 threads, started at 15:08. Its first
  ECO round was stopped after 82 minutes (below), and the tree moved to
  ``4fc3146``, from which the ECO rounds, the final database, the views and
  the sign-off run came.
* test-reroute: top-15's fifth ECO stage (5_4) rerun on its own inputs with
  the single route of ``8515540``, by hand, on 6 threads.

ECO routes: one route a session
-------------------------------

Cause: every ECO stage routed, and while the router stopped on a pin
without access (DRT-1231) or left violations, dropped wires and routed
again in the same session. In top-15 the stage's five routes left byte for
byte the same report of 358 markers, although each had dropped the wires
of the marker nets and of every cell within 3 um of a marker before it; in
chain-11 a second route after a DRT-1231 stop in the same session stalled
at 3,666 violations. top-13's ECO had ended with 684 markers, which the
next stage's route, in a new session, cleared. A route after the first in
one session does not start from the database's present wires.

Fix (``8515540``): a session routes once (``eco_route`` in
``flow/common/eco.tcl``). A DRT-1231 stop still ends the stage, and make
runs it again with the wires around the blocked cells dropped first. A
route that leaves violations writes their count beside its report, and the
stage's make rule then routes the saved database again in new sessions
(``flow/common/reroute.tcl``), up to three times, the first keeping every
wire, the later ones dropping the marker nets' wires first; the stage fails
if violations remain.

Tests:

* test-reroute, top-15's stage 5_4 on its own inputs: the first run's
  route went from 4,622 violations to 358 in its first iteration and then
  stopped on a pin without access at
  ``u_accumulator3.update_im[7]``; the second run dropped the wires of 220
  nets around it and routed to no violation (4,622, 361, 216, 7, 2, 2, 0 in
  seven iterations), 16.5 minutes on 6 threads.
* The reroute session on chain-10's 5_5 database with one made-up marker
  report (a short on net ``_18778_``): the session dropped that net's wires
  and routed from 13 violations to none, saved the database and wrote its
  SPEF (17 minutes on 4 threads beside two other runs).

Top extraction: via resistance
------------------------------

Cause: the sign-off extraction gives the cuts V1 to V9 the platform's
resistance (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8 and V9, as its parasitics script shows), and the chain's own
extractions do so for the layers that it routes. The top's extract, report
and hand-off parasitics scripts left the technology LEF's zero, so every
ECO session of the top timed via stacks faster than sign-off.

Fix (``8515540``): ``flow/rcal_top/cut_resistance.tcl`` gives the cuts the
same figures before each of the top's extractions.

Chain: readback and the TX multiplier
-------------------------------------

Chain-12 builds the one-hot knot and bank select of ``fe47f61`` (attempt 3
on the readback path). It synthesizes to 48,518 cells (chain-11 50,544).
The readback path left the list of failing endpoints: after routing, no
``sts_rdata`` endpoint is among the worst, and the chain's worst paths all
end in the TX multiplier's partial product registers:

.. list-table::
   :header-rows: 1

   * - Stage (SS, the flow's own figures)
     - chain-12 worst setup
     - chain-13 worst setup
   * - placement (3_3)
     - -24.6 ps, 4 endpoints, all ``u_tx.u_multiply.low_*``
     - +15.3 ps, none failing
   * - after the tree and hold (4_2)
     - -37.7 ps
     - +5.1 ps
   * - global route (5_1)
     - -92.4 ps
     - -29.8 ps (``u_table.step_q[17]``; ``tx_out_data[8]`` -23.2 ps)
   * - detailed route, extracted (5_2)
     - -98.1 ps (``u_tx.u_multiply.low_q_gain_q[15]``)
     - see below
   * - first ECO round's repair (5_3)
     - -66.4 ps, 34 endpoints (branch stopped)
     - see below

Cause of chain-12's miss, from the routed path and the cells' places: the
path starts at the multiplier's sample tap ``u_tx.sample_pipe[226]``
(stage 8 of the sample delay line), placed at x = 209 um by the east edge,
and runs through six wire and slew buffers (180 ps) to the multiplier at
x = 47 to 61 um; its partial product register
``u_tx.u_multiply.low_q_gain_q[15]`` sat at x = 205 um, and the last gate
drove 34 fF of wire into it (91 ps)::

    449.3 v u_tx.sample_pipe[226]$_DFF_P_/QN       (x 209 um)
    626.1 v load_slew1600/Y                        six buffers
    629.7 v _48180_/B (NOR2x2)                     (x 47 um)
   1076.2 ^ _57222_/Y (XOR2x2)     34.2 fF, slew 197.5 ps   (x 61 um)
   1167.1 ^ u_tx.u_multiply.low_q_gain_q[15]$_DFF_P_/D      (x 205 um)
            required 1069.0, slack -98.1

Placed by wirelength alone, a register costs nothing anywhere inside the
boxes of its D and output nets. The tap's output net reaches from the
multiplier to the next stage of the delay line, which runs on to the
statistics reference at the east, and the scan chains, stitched from the
first placement made without pins, pulled such registers across.

Fix (``3d6d65d``, attempt 1 at this path's cause): after global placement
each ``u_tx`` register moves to the median of its D pin's driver and its
output's loads, scan inputs left out, when that is more than 10 um away
(170 of 1,287 moved); detailed placement legalizes them. Chain-13's figures
are in the table above.

Chain-12's first ECO round was stopped at 15:07 (clean3's chain branch):
its repair had brought the worst estimate from -98.1 to -66.4 ps on 34
endpoints, which the later rounds were not expected to close.

Chain-13 after routing
----------------------

Routed chain-13 (5_2, extracted) missed by 40.5 ps at SS, with the TX
multiplier no longer among the worst paths:

* ``u_status.sts_rdata[7]`` (-40.5 ps) from the one-hot readback select
  ``readback_select0[7]`` (six loads, 120.8 ps clock to output), two
  BUFx16f, the AND-OR tree, and an OR3x1 driving 21.6 fF of wire (240 ps
  slew) to the register fixed beside its east pin;
* ``u_stat.reference_pick[21]`` (-28.6 ps) from the setting
  ``u_settings.loop_delay[1]`` through twelve fan-out buffers (about 400 ps)
  into the reference delay line's select;
* ``u_table.step_q[13]`` and ``[17]`` (-25.7 ps) from
  ``u_table.active_bank`` through ten buffers (180 ps) that take the bank
  select to every bank bit, then the knot select and the step subtraction.

First ECO round (5_3): the first run of the stage was stopped after 82
minutes, during the incremental global route of 27,000 or so dropped nets
(above). With only the changed cells' nets dropped (``4fc3146``), 829 nets
were rerouted, the route left no violation, and the stage took 24 minutes.
Its repair estimated -11.8 ps on ``u_table.step_q[13]``; the extraction of
its routed result read -37.1 ps on ``u_tx.u_multiply.product_i[8]`` and
-29.1 ps on ``u_table.step_q[18]``. The second round's functional session
estimated +5.8 ps.

Rounds 2 to 4 (5_4 to 5_6) left the stage-6 path where it was: the
extraction read -31.1 ps after round 2 and -31.8 ps after round 3, on
``u_table.step_q[17]`` and ``[18]``, while each round's own estimate had
read it met. Each round's route left no violation. The rounds took 90
minutes in all.

Chain-13's sign-off run (``4fc3146``, 6 minutes): SIGNOFF OPEN, 26 passed,
open: slack. Setup at SS -32.7 ps on 14 of 7,395 endpoints, all from
``u_table.active_bank`` to ``u_table.step_q`` and ``step_i``; hold +10.2 ps;
electrical, routing, DRC, LVS, equivalence, gate simulation, IR (0.30%) and
clocks (clock slew 35.7 ps at TT) pass. The first run failed ``record``
as well (wire length 238,091 um against chain-10's recorded 222,943 um);
it was run again with ``--record`` and ``runs/signoff.csv`` holds chain-13's
figures. Its mutants check passes with three control survivors (93 in
``rcal_stat_front.sv``, 98 and 101 in ``rcal_chain_status.sv``), which no
test kills yet.

Next attempt at the stage-6 path, not yet built: the knot table now
selects knots k and k + 1 in each bank first and ``active_bank`` chooses
between the two pairs, so that it selects 72 bits instead of 432 (branch
``knot-read-select``, ``5da79f3`` and ``ccba1c7``; the chain's and the
top's bench, coverage and mutants pass with it).

Top-16
------

The top's flow in clean3 (``8515540``) on chain-12's routed views, to the
end of its electrical session, then its last ECO sessions, final database
and reports on the same routed views, as a rehearsal: chain-12 has no final
views, so these sessions are not the closure's and top-16 is not signed
off. The flow's own figures, with the new via resistance:

.. list-table::
   :header-rows: 1

   * - Session (6 threads)
     - Time
     - Worst after, the session's corner
   * - 5_3 setup (SS)
     - 378 s
     - setup +5.4 ps (``clk_qtr``, from -7.6)
   * - 5_3 shift hold FF, SS
     - 341 s, 344 s
     - no cell changed at SS
   * - 5_4 hold (FF) and route
     - 875 s
     - route: no violation on its first route
   * - 5_5 slew and load, route
     - 822 s
     - route: no violation on its first route
   * - 5_6 last setup (SS)
     - 362 s
     - setup +8.6 ps
   * - 5_6 last hold (FF, 10 ps)
     - 350 s
     - hold +10.0 ps
   * - 5_6 last shift hold (FF, SS, 5 ps)
     - 348 s, 378 s
     - +5.4 ps FF, +10.4 ps SS; 22 scan inputs given delay buffers
   * - 5_6 route
     - 648 s
     - no violation on its first route
   * - final report, SS and FF
     - 
     - setup +9.3 ps at SS (``clk_qtr``), hold +6.4 ps at FF (``clk_half``)

The floorplan check passes on top-16's placed and final databases and on
chain-13's placed database.

Stage times of clean3 (seconds)
-------------------------------

Chain on 8 threads: synthesis report 7, floorplan 6, grid 7, scan 18,
global placement 26, placement 263, tree 159, hold 276 and 64, global route
189, detailed route 1,507, routed views 42, 40 and 40. Top on 6 threads:
floorplan 9, grid 10, scan 36, placement 53, tree 239, setup 196, hold 192
and 180, global route 514, detailed route 1,447, ECO sessions 31 to 875.
The top's flow reached the end of its electrical session 2 h 22 min after
the start. The whole of ``make signoff`` was not timed: the chain's branch
was stopped.

Closure, fourth round: the clean run of d5f2c2c (chain-15, top-17) and chain-14
==================================================================================

The third round (`closure3.rst <closure3.rst>`_) left the knot table's
bank-after-knot read (``5da79f3``) unbuilt, no level signed off, and the
time of a whole ``make signoff`` unmeasured. This round:

* chain-15 and top-17: ``make signoff`` on a clean clone of ``d5f2c2c``
  with an empty build folder, chain stages on 8 threads and the top's on 6,
  started at 19:19:51. It ended after 8,297 s (2 h 18 min) with make's
  error, when the chain's fourth ECO round stopped with RSZ-0074 (below).
  The clone was fast-forwarded to ``fbff53f`` (the two fixes below) and
  ``make signoff`` was started again in the same build folder at 22:02:52.
  The content stamps reran only the stages whose inputs those commits
  changed: the chain's fourth ECO round and everything after it, and the
  top's electrical session and everything after it.
* chain-14a and chain-14: the chain's flow on branch ``tx-read-stage``
  (the knot table's stage split in two, below), in a working tree of its
  own on 8 threads, beside the clean run.

Run time of ``make signoff``
----------------------------

Stage times of the clean run, from its log (seconds, chain on 8 threads,
top on 6):

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Time
   * - chain to routing
     - synthesis 52, floorplan and grid 11, scan 18, placement 249, tree 107, hold 241, global route 183, detailed route 1,293
     - 36 min
   * - chain routed views
     - three corners side by side
     - 1 min
   * - chain ECO, four rounds
     - 5_3: 1,002 (stopped with DRT-1231) and 1,357; 5_4: 167 and 1,616; 5_5: 99 and 1,259; 5_6: 165 and 1,205
     - 115 min
   * - chain final, GDS, views, picture, sign-off
     - final 3, GDS 8, views 41 (three corners side by side), sign-off about 6 min
     - 8 min
   * - top flow to its electrical session, beside the chain's ECO
     - synthesis 108, floorplan and grid 15, scan 31, placement 143, tree and its repairs 849, global route 457, detailed route 1,330, ECO sessions 2,204
     - 1 h 26 min
   * - top on the final chain views
     - last ECO sessions 360, 353, 364 and 339; last route 545 and 561 (both stopped with DRT-1231) and 652; final 14, GDS 16; sign-off 26 min
     - 1 h 22 min

The chain's branch is the longest path. The top waits for the chain's
sign-off run before its last ECO sessions start, which costs the run about
6 minutes. The run is not one uninterrupted run: its two segments took 8,297 s (to the stop in the chain's fourth ECO round) and 8,678 s (from the restart at 22:02:52 to the end of the hand-off views at 00:27:30), 4 h 43 min in all. The first segment lost about 10 minutes to the three stopped rounds and the top's repeated electrical session, so one run of ``fbff53f`` would take about 4 h 35 min, within the aim of five hours.

Chain setup: the knot table's stage
-----------------------------------

Chain-13 had missed by 32.7 ps at SS on ``active_bank`` into
``u_table.step_q``, with 180 ps of buffers taking ``active_bank`` to the 432
bank bits. Attempt 1 (``5da79f3``) chose the bank after the knots, so that
``active_bank`` selects the 72 bits of the knot pair. In chain-15 that
path left the worst list, but the stage's own logic did not fit. The
worst path after global routing:

.. code-block:: text

   u_tx.u_level.level[5]/QN                     71.8   (clock to output)
   knot boundary compare and one-hot decode     235.2
   knot select spread over the 12 knots          350.7
   12:1 knot mux and bank choice                 505.7
   19-bit step subtract                          727.2
   u_table.step_q[11]/D      slack +31.0 ps with ideal clocks and placement
                             parasitics, -19.1 ps after global routing

The stage is the knot boundary compare, the select of two of 12 knots and
the subtract T[k+1] - T[k], in one 813.8 ps period. Placement reads it
with 30 ps to spare, and the routed wires take 40 to 56 ps, as in every
chain run since chain-9 (`chain stage timing correlation
<chain_correlation.rst>`_).

.. list-table:: Chain-15 setup at SS, by the flow's extraction
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst endpoint
   * - placement (placement parasitics, ideal clocks)
     - +18.8
     - ``u_tx.u_multiply.low_q_gain_i[25]``
   * - global route
     - -19.1
     - ``u_table.step_q[11]``
   * - routed
     - -47.5
     - ``u_status.sts_rdata[4]`` (below), then ``u_table.step_i[18]`` at -37.7
   * - after ECO round 1 (5_3)
     - -30.8
     - ``u_table.strobe_delay[0]``
   * - after round 2 (5_4)
     - -46.9
     - ``u_table.step_q[16]``
   * - after round 3 (5_5)
     - -19.9
     - ``u_table.step_i[15]``
   * - after round 4 (5_6), sign-off
     - -17.8 (12 endpoints)
     - ``u_table.step_i[18]``

Round 4 estimated +7.9 ps for itself, 26 ps more than sign-off found.

The routed figure of -47.5 ps was a second path: ``u_divider.half_state``
enables every status readback register, and the functional hold session
had put seven hold buffers for the divided domain's captures on the trunk
of that net (200 ps), where placement parasitics still read setup slack.
The ECO rounds repaired it. A hold session that keeps 40 ps of setup
(chain-14a) spread the hold buffers onto each load instead, and that
run's global route overflowed (below), so the change was taken back
(``f9d5e0d`` on ``tx-read-stage``).

Attempt 2: the stage split (chain-14a, chain-14)
------------------------------------------------

Branch ``tx-read-stage`` (``a4e1678``, ``af93ac7``) splits the stage: the
first cycle compares, selects and chooses the bank and registers the knot
pair (``u_table.low_read``, ``u_table.high_read``), and the second
registers the base and the step. The fraction, bin, sample and valid pipes
are one stage longer, and the TX latency is 13 cycles (limit 15); the
strobe timing is unchanged, since the bank is still chosen in the first
cycle. The chain's and the top's benches, coverage and mutants pass on it
(``bench_tx_latency_cycles`` 13, no missed sample). The placement stage
also pulls the table's new registers (``57f3900``) and the power scale
registers (``01f2682``) to their logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed worst setup (ps)
     - Table stages at placement
     - Global route
   * - chain-14a (``9321d16``)
     - -19.2, ``u_settings.power_scale`` into the level multiplier (six buffers, 170 ps)
     - knot pair +20.9, step paths out of the worst list
     - overflow 1,070, stopped (GRT-0116)
   * - chain-14 (``01f2682``)
     - -12.0, the same path, with the power scale pulled
     - as chain-14a
     - overflow 1,095, stopped (GRT-0116)

Both overflows lie at the chain's east edge (x 200 to 225 um, y 20 to
48 um), where the ORX and load ports enter beside the statistics front end.
Global placement of the split RTL put 80% of that area under cells where
chain-15 had 55 to 64% (bins of 10 um), with 93 bank registers, 44 sample
pipe registers and 110 more reference line registers there, and hold
repair took it to 100%. The cause of that placement is not found, so the
split has no routed figure and is not on main.

Last ECO round: RSZ-0074
------------------------

The fourth ECO round's setup repair stopped with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_77080_/Y'
   and net '_31322_' at grid (89775, 9975): found route to 1 pins, expected 2

three times in a row, while rebuffering a net whose incremental global
route, built from its detailed wires, reached one of its two loads.
Bringing the global routes up to date after the slew repair did not
change it. The round now repairs setup without rebuffering
(``88626a5``): it sizes, swaps and clones, changed 197 cells and ran in
165 s.

Top electrical session rerun
----------------------------

The top's electrical session changed no cell and copied ``eco.odb``;
Tcl's ``file copy`` keeps the source's date, older than ``eco.spef``, so
make ran the session again at every later call (three times, 195 s each).
The copy is now dated (``fbff53f``).

Surviving mutants
-----------------

The sign-off mutants check passed at both levels, with eleven survivors
between them. The bench gained four checks (``0cd72b0`` to ``281efc4``)
and a run, and the phase output fix (C25 in the design review) let the new
run ``reset_edge`` into the bench list.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``rcal_chain``
     - 30 of 30, control 17 of 20 (survivors 93, 98, 101)
     - 30 of 30, control 18 of 20 (93, 101)
   * - ``rcal_top``
     - 27 of 30 caught and 1 proved equivalent, control 15 of 20 (4, 13, 17, 90, 99, 104, 107, 110)
     - 27 of 30 caught and 1 proved equivalent, control 18 of 20 caught and 1 proved equivalent (4, 13, 17, 90, 99)

Mutant 110 (the fitter's issue stage) is caught by a fitter case with a
knot without data whose ``|h|^2`` lies below ``H_FLOOR``; 98 and 107
(``sts_rdata`` loading at half edges) by a strobe swept over
``CHAIN_STATUS`` reads; 104 (``swap_count`` reset) by ``reset_edge``.
The other seven are argued to change nothing at the ports, by reasoning
and, for 93 and 13, by simulation; none is proved:

* 93 (chain, ``stat_power`` sampled on the other phase): its source changes
  only at half edges, and the accumulators' inputs were identical over five
  runs of 69,000 to 497,000 samples.
* 101 (chain, reset value of ``sts_shadow_complete``): the top does not use
  that output.
* 4 (top, a flushed lane 1 result of 0x00000002): every reader of lane 1
  takes a zero exponent as zero.
* 13 (top, one product bit of the reciprocal): over all 2^23 mantissas the
  error stays at 0.6078 ulp, within the 1 ulp that the specification asks.
* 17 (top, the window's shift bound taken at the wrong edge), 90 (the
  fitter's chain register after an empty-mask refit) and 99 (a
  ``CHAIN_STATUS`` write also sending load address 0x44): no port sequence
  reaches the difference.

Results
-------

Both sign-off runs were repeated with ``--record`` on the same layouts,
the chain's with the pending list of ``e48de48`` and the top's with the
top's rows added after it, which are in the pending list now.

.. code-block:: text

   SIGNOFF OPEN rcal_chain (not signed off): 25 passed; open: slack, goals
   SIGNOFF OPEN rcal_top (not signed off): 25 passed; open: ir, clocks, levels, goals

.. list-table::
   :header-rows: 1

   * - Item
     - chain-15
     - top-17
   * - setup at SS
     - -17.8 ps, 12 endpoints (``u_tx.u_level.level[3]`` to ``u_table.step_i[18]``)
     - +14.8 ps (``u_chain0/sts_rdata[0]`` to ``u_packet.rpt_data[0]``)
   * - hold, worst of both modes and three corners
     - +10.0 ps
     - +3.9 ps (functional, FF); shift +4.7 ps (TT)
   * - routing, DRC, LVS trace
     - clean
     - clean, 0 router violations
   * - IR drop
     - 0.36% VDD, 0.33% VSS
     - 0.96% VDD, 2.135% VSS at ``u_fitter.u_sram1`` (limit 2%)
   * - clock slew at TT
     - 32.0 ps
     - 90.7 ps on 2 pins (limit 60)
   * - outline
     - 10,649 um2, 227.988 x 46.710 um (goal 10,600)
     - 65,170.9 um2, 312.660 x 208.440 um (goal 64,250)
   * - power in the workload, TT
     - 28.8 mW
     - 179.7 mW
   * - cells
     - 50,338 (synthesis)
     - 46,169 (synthesis, own cells)

The sign-off runs inside ``make signoff`` gave the chain FAIL (slack and
goals not yet on the pending list, figures not recorded) and the top FAIL
(ir, clocks, goals and record), with the same figures.

The top's two new misses:

* VSS drop 2.135% at the south-east SRAM. The top's outline follows the
  chain's width, which grew by 6.7 um with the chain's synthesized area
  (50,338 cells against 48,518), so the top grew 5.7 um east and the grid
  and its feed points were not derived again for it.
* Clock slew 90.7 ps at ``u_loader.ld_valid[0]``: the register sits at
  (238.6, 167.0) um beside chain 0's load port, and the tree hung it on
  branch ``clknet_3_1_0_clk_dp_column_y``, whose other eight sinks lie 53
  to 58 um south of it.

The project's own checks on the final databases of this run, from
``make signoff``:

* divider netlist simulation: 48 seeds passed, 13 of them starting with
  the dividers out of phase;
* scan shift simulation: passes at the chain level and through the top;
* flat clock figures (`flat_clock.rst <flat_clock.rst>`_): PASS. Insertion
  at SS 494.3 ps ``clk_dp`` and 522.4 ps divided; skew at SS 68.7 ps in the
  top, 71.1 ps in each chain, 96.0 ps across the hierarchy (80.8 ps at
  FF). The top's skew was 92.6 ps in top-13;
* flat clock-pair table (`flat_timing.rst <flat_timing.rst>`_): FAIL, 3
  of 20 rows negative: setup -17.8 ps at SS on ``clk_dp`` (the chain's
  miss above), hold -3.7 ps at FF on ``clk_half`` and shift hold -4.9 ps at
  FF. Both hold rows are met at each level alone (top +3.9 ps, chain
  +10.0 ps);
* ``make handoff`` wrote both levels' views and the flat tables into
  ``build/handoff``.

The floorplan and scan check was run by hand after the run: it passes on
top-17's final database (starting utilization 52.0%, keep-out empty, 524
ports on their sides and layers, 24 scan chains, routing up to M7, supply
pins on M9) and on chain-15's placed database (starting utilization
60.0%, 317 ports). The first call, through the make target
``check-floorplan`` without the run's chain view settings, began to rebuild
the top's stages and was stopped after it had rewritten the top's floorplan
and grid databases in the run's build folder; the final database and the
views were not touched.

What was not run or not met
---------------------------

* A third attempt at the chain's stage-6 path is not made. The split
  (attempt 2) has no routed figure.
* The chain's outline is not tied to the outline table, so both outline
  goals are missed in this run.
* The phase output fix (C25) is not in these layouts, and the top is not
  signed off on it.
* The run was not one uninterrupted ``make signoff``; the time of one is
  estimated from the stage times above.
* Seven surviving mutants are argued, not proved, equivalent.

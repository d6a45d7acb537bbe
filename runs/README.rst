Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 25 ps setup uncertainty
and scan flops in. Up to placement it uses placement parasitics before the
clock tree; for a routed run it uses the extracted wires with the clock tree
propagated. Hold is at the fast corner and only measured once a clock tree
is built; overflow and DRC count only once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - chain-1
     - ``rcal_chain``
     - detailed placement
     - -412.0
     - -344,892
     - not run
     - not run
     - not run
     - 46,939
     - 5,983
   * - chain-2
     - ``rcal_chain``
     - detailed placement
     - -57.5
     - -40,294
     - not run
     - not run
     - not run
     - 53,497
     - 6,541
   * - chain-3
     - ``rcal_chain``
     - detailed placement
     - -3.6
     - -7.1
     - not run
     - not run
     - not run
     - 53,698
     - 6,570
   * - top-1
     - ``rcal_top``
     - detailed placement
     - -101.3
     - -889.5
     - not run
     - not run
     - not run
     - see top-1
     - see top-1
   * - top-2
     - ``rcal_top``
     - detailed placement
     - -149.6
     - -1,110.5
     - not run
     - not run
     - not run
     - 45,254
     - 7,921 with SRAMs
   * - top-3
     - ``rcal_top``
     - global placement (stopped)
     -
     -
     - not run
     - not run
     - not run
     -
     -
   * - chain-4
     - ``rcal_chain``
     - detailed placement
     - +20.2
     - 0
     - not run
     - not run
     - not run
     - 51,422
     - 6,266
   * - chain-5
     - ``rcal_chain``
     - detailed routing (ECO stopped)
     - -36.4
     - not read
     - -0.1
     - 0
     - 0
     - 53,585 (before fill)
     - not read
   * - top-4
     - ``rcal_top``
     - detailed placement
     - -173.7
     - -749.4
     - not run
     - not run
     - not run
     - 46,491 (synthesis, own cells)
     - 8,051 with SRAMs
   * - top-5
     - ``rcal_top``
     - scan stage (stopped)
     -
     -
     - not run
     - not run
     - not run
     - 46,505 (synthesis)
     -
   * - top-6
     - ``rcal_top``
     - detailed placement
     - +20.3
     - 0
     - not run
     - not run
     - not run
     - 48,358 (placed, own cells)
     - 51,048 with chains and SRAMs
   * - chain-6
     - ``rcal_chain``
     - ECO, final block, sign-off
     - -24.4
     - not read
     - -11.6 (shift, FF)
     - 0
     - 0
     - 53,772
     - 6,636.7
   * - chain-7
     - ``rcal_chain``
     - second ECO round, sign-off
     - -42.4
     - not read
     - -3.2 (shift, FF)
     - 0
     - 0
     - not read
     - 6,661
   * - chain-8
     - ``rcal_chain``
     - third ECO round, sign-off
     - -26.6
     - not read
     - +10.0
     - 0
     - 0
     - 53,966
     - 6,670.5
   * - chain-9
     - ``rcal_chain``
     - fourth ECO round, final block, sign-off
     - -21.0
     - -711
     - +9.5
     - 0
     - 0
     - 54,014
     - 6,680.1
   * - top-7
     - ``rcal_top``
     - clock tree, setup repair
     - -124.1
     - not read
     - not run
     - not run
     - not run
     - 48,433 (placed)
     - 51,081 with chains and SRAMs
   * - top-8
     - ``rcal_top``
     - clock tree, setup repair
     - -36.9
     - -683.3
     - not run
     - not run
     - not run
     - see top-7
     - see top-7
   * - top-9
     - ``rcal_top``
     - detailed routing, first ECO, final, sign-off
     - -387.7
     - -887.3
     - -16.5 (FF)
     - 0
     - 0
     - not read
     - 6,752 (own cells)
   * - top-10
     - ``rcal_top``
     - second ECO, final, sign-off
     - -50.8
     - -120.8
     - -52.2 (FF)
     - 0
     - 0
     - 53,077 (own, placed)
     - 6,778.7 (own cells)
   * - top-11
     - ``rcal_top``
     - clock tree; global route stopped (GRT-0228)
     - -26.8 (after the tree)
     - not read
     - not run
     - 0 (before repair)
     - not run
     - 46,369 (synthesis)
     - not read
   * - top-12
     - ``rcal_top``
     - routing, ECO with shift hold, final, sign-off
     - -88.2
     - -139.4
     - -0.9 (FF)
     - 0
     - 0
     - 53,155 own cells in the final netlist (plus 4 chains, 10 SRAMs)
     - 6,741.5 (sign-off's cell area)
   * - chain-10
     - ``rcal_chain``
     - 169 rows, registered knot writes, output registers at the pins, four ECO rounds, final, sign-off
     - -20.0
     - -89.6
     - +9.3
     - 0
     - 0
     - 48,524 (synthesis)
     - 6,643.1 (sign-off's cell area)
   * - top-13
     - ``rcal_top``
     - 52% outline, new grid, closed west strip, electrical ECO stage, final, sign-off
     - -9.9
     - -11.0
     - -51.1 (SS, shift)
     - 0
     - 0 (1 routing marker)
     - 46,169 (synthesis)
     - 6,482.8 (sign-off's cell area)
   * - chain-11
     - ``rcal_chain``
     - clean ``make signoff`` at ``be5d66b`` on 8 threads, registered readback bank select; stopped in its second ECO round
     - -3.5 (first ECO round, the flow's extraction)
     - -4.3
     - +10.0 (FF, flow's estimate)
     - 0
     - 0 after the first ECO round
     - 50,544 (synthesis)
     - not measured
   * - top-14
     - ``rcal_top``
     - top-13's electrical database with the last ECO sessions on chain-10's final views, by hand on 4 threads; route left markers
     - +5.3 (session's estimate)
     - 0.0
     - +10.0 (FF), shift +5.2 (FF)
     - 0
     - 1 to 3 markers
     - 46,169 (top-13's synthesis)
     - not measured
   * - top-15
     - ``rcal_top``
     - clean ``make signoff`` at ``be5d66b`` on 6 threads; reached its ECO route, not its last sessions
     - +9.7 (ECO setup session's estimate)
     - 0.0
     - shift +4.4 (SS, session's estimate)
     - 0
     - 358 after the second ECO route
     - 46,183 (synthesis)
     - not measured
   * - chain-12
     - ``rcal_chain``
     - clean ``make signoff`` at ``132d133`` (one-hot readback select), its ECO stages from ``8515540``; stopped in its first ECO round
     - -98.1 (routed, extracted; TX multiplier), -66.4 (first ECO round's repair estimate)
     - not recorded
     - +6.5 (FF, routed)
     - 0
     - not reached
     - 48,518 (synthesis)
     - not measured
   * - chain-13
     - ``rcal_chain``
     - from chain-12's scan database, ``3d6d65d`` (TX register pull) and ``4fc3146`` (first ECO round), 8 threads; signed off OPEN
     - -32.7 (sign-off, SS)
     - -184.9 (sign-off)
     - +10.2 (sign-off)
     - 0
     - 0
     - 48,518 (synthesis)
     - 6,712
   * - top-16
     - ``rcal_top``
     - top's flow of clean3 (``8515540``) on chain-12's routed views to its final database and reports; a rehearsal, since chain-12 has no final views
     - +9.3 (final report, SS)
     - 0.0
     - +6.4 (FF), shift +5.4 (FF, session)
     - 0
     - no violation left by its three ECO routes (router's count)
     - 46,183 (synthesis)
     - not measured
   * - chain-14a
     - ``rcal_chain``
     - branch ``tx-read-stage`` at ``9321d16`` (knot table stage split, TX latency 13, hold repair keeping 40 ps of setup), 8 threads; stopped at global route (overflow 1,070)
     - -19.2 (placement)
     - -45.0 (placement)
     - not run
     - 1,070
     - not run
     - 49,991 (placed)
     - 6,384
   * - chain-14
     - ``rcal_chain``
     - branch ``tx-read-stage`` at ``01f2682`` (hold margin taken back, power scale pulled), 8 threads; stopped at global route (overflow 1,095)
     - -12.0 (placement)
     - -27.2 (placement)
     - not run
     - 1,095
     - not run
     - 50,086 (placed)
     - 6,396
   * - chain-15
     - ``rcal_chain``
     - ``make signoff`` on a clean clone of ``d5f2c2c``, last ECO round from ``88626a5``, 8 threads; signed off OPEN
     - -17.8 (sign-off, SS)
     - -72.9 (sign-off)
     - +10.0 (sign-off)
     - 0
     - 0
     - 50,338 (synthesis)
     - 6,949
   * - top-17
     - ``rcal_top``
     - the same run, top's flow on chain-15's routed views, last ECO sessions on its final views from ``fbff53f``, 6 threads; signed off OPEN
     - +14.8 (sign-off, SS)
     - 0.0
     - +3.9 (sign-off, FF)
     - 0
     - 0
     - 46,169 (synthesis)
     - 6,499 without SRAMs
   * - chain-16a
     - ``rcal_chain``
     - ``make signoff`` on a clean clone of ``da97a91`` (knot rows selected by fraction bit, fixed outline), 8 threads; stopped after 44 minutes in the global route stage's incremental route
     - -75.9 (global route, before its repair)
     - -2,206 (global route, before its repair)
     - -45.6 (placement, after the functional hold session stopped)
     - 0 before the stage's repair
     - not run
     - 49,638 (placed)
     - 6,290 (placed)
   * - chain-16b
     - ``rcal_chain``
     - development run of ``0b3fc85`` (scan chains grouped by clock, hold repaired again) in the main build, from the scan stage to global route, 8 threads
     - -14.8 (global route, after repair)
     - -231 (global route, after repair)
     - +2.9 (global route, after repair)
     - 0
     - not run
     - 49,620 (placed)
     - 6,294 (placed)
   * - top-18a
     - ``rcal_top``
     - development run of ``0b3fc85`` in the main build on views of chain-16b's held database (before routing), to global route, 6 threads
     - +8.4 (global route, after repair)
     - 0.0
     - +2.3 (global route estimate)
     - 0
     - not run
     - 46,578 (synthesis)
     - 5,730 without SRAMs
   * - chain-16
     - ``rcal_chain``
     - ``make signoff`` on a clean clone of ``0b3fc85``, chain branch restarted after its first ECO round's DPL-0033 at ``83575d9`` (branch ``run6``), 8 threads; signed off OPEN (clock pin slew)
     - +3.4 (sign-off, SS)
     - 0.0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 48,739 (synthesis)
     - 6,637
   * - top-18
     - ``rcal_top``
     - the same run, top's flow on chain-16's routed views to its electrical ECO, 6 threads; in the sixth round its last ECO sessions, final layout and a development sign-off on chain-16's final views (its build folder then went with the replaced machine)
     - +24.1 (final database, flow report, SS); the development sign-off passed ``slack``
     - not recorded
     - passed ``slack`` in the development sign-off (figures not kept)
     - 0
     - passed ``routing``; ``drc`` not seen
     - 46,578 (synthesis)
     - 6,468 (placed, with its ECO cells) without SRAMs
   * - chain-17
     - ``rcal_chain``
     - ``make signoff`` on a clean clone of ``cc91e5f`` with an empty build folder, 8 threads; stopped in the fourth ECO round's functional session (GRT-0116); that round started again on ``e56d115`` in the same build folder (kept the third round's database, routed its shift session with no violation); final layout, views and sign-off by ``make signoff`` at ``41bbc9b`` and ``e7cdfa7``: SIGNOFF PASS, also with ``--record``
     - +1.8 (sign-off, SS)
     - 0.0
     - +10.1 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off ``drc`` and ``routing``)
     - 48,739 (synthesis); 52,679 placed
     - 6,622.7
   * - top-19
     - ``rcal_top``
     - the same run, top's flow on chain-17's routed views to its electrical ECO, 6 threads; last sessions, route and a first sign-off on chain-17's final views (FAIL on slew at SS, 10 pins, and on ``record``); a last electrical session added at ``29602c2`` (one buffer, routed with no violation), final layout and sign-off with ``--record``: SIGNOFF PASS
     - +21.6 (sign-off, SS)
     - 0.0
     - +11.6 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - 46,578 (synthesis, own cells); 55,518 placed
     - 6,895.1 without SRAMs

   * - release 1.0
     - both
     - ``make signoff`` on a clean clone of ``e7cdfa7`` with an empty build folder, chain 8 threads, top 6; three invocations in one folder, the last at ``d1efe0e``; chain and top sign-off SIGNOFF PASS, ``--release`` SIGNOFF PASS at both levels; the layouts are chain-17's and top-19's byte for byte (GDS but for dates)
     - chain +1.8, top +21.6 (sign-off, SS)
     - 0.0
     - chain +10.1, top +11.6 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - as chain-17 and top-19
     - as chain-17 and top-19
   * - chain-18
     - ``rcal_chain``
     - ``make signoff`` on a clean clone of ``c736684`` (router stops' fix; detailed route on 14 threads, ECO rounds on 8); four ECO rounds, each routed in its first run, the fourth changed nothing; sign-off SIGNOFF PASS (28 passed), run beside the top's flow with the same command as ``make chain-signoff`` and its own output folder
     - +2.1 (sign-off, SS)
     - 0.0
     - +10.0 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - 52,632
     - 6,619.4
   * - top-20
     - ``rcal_top``
     - ``make signoff`` of ``c736684`` on chain-18's routed views: routed (3,801 s on 6 threads); the first ECO stage's route and its three reroutes left one M5 spacing marker against ``u_chain3``'s blockage, and the stage failed; run stopped
     - not measured
     - not measured
     - not measured
     - 0
     - 1 (the ECO stage's route)
     - not counted
     - not counted
   * - chain-19
     - ``rcal_chain``
     - ``make`` of the chain to its detailed route at ``a73b4b1`` (the chain's inputs are those of ``62f5a6b``), then ``make signoff`` in the same build folder; chain-18's layout, every ECO round routed in its first run; sign-off SIGNOFF PASS (28 passed), beside the top's flow and in ``make signoff``
     - +2.1 (sign-off, SS)
     - 0.0
     - +10.0 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - 52,632
     - 6,619.4
   * - top-21a, top-21b
     - ``rcal_top``
     - ``make signoff`` on chain-19's routed views, stopped at placement (``4a7163d``, a comment of ``rcal_window`` followed) and after the clock tree (``691429f``: the stream gate's two-period paths at -225.0 ps, SS)
     - -225.0 (4_2 stage, SS, top-21b)
     - not measured
     - not measured
     - not measured
     - not measured
     - not counted
     - not counted
   * - top-21
     - ``rcal_top``
     - ``make signoff`` of ``6a82974`` to ``62f5a6b`` on chain-19's views; every ECO route in its first run; first sign-off failed on three pins at 324.3 ps of slew and one M1 minimum-area stub, repaired by the final ECO stage (``eco_final.tcl``); sign-off SIGNOFF PASS (30 passed) after ``--record``
     - +16.3 (sign-off, SS)
     - 0.0
     - +14.6 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - 55,715
     - 6,901.2
   * - chain-20
     - ``rcal_chain``
     - ``make signoff`` of ``789541a`` from a clean checkout (timed, 4 h 19 min for both levels); chain-19's layout byte for byte, every ECO round routed in its first run, the unchanged last round dated by the flow; sign-off SIGNOFF PASS (28 passed), again at ``b007d1c``
     - +2.1 (sign-off, SS)
     - 0.0
     - +10.0 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - 52,632
     - 6,619.4
   * - top-22
     - ``rcal_top``
     - ``make signoff`` of ``789541a`` on chain-20's views, whose check arcs carry the chain's derates; every ECO route in its first run; sign-off SIGNOFF PASS (30 passed), again at ``b007d1c``; flat clock-pair table and flat clock figures pass
     - +10.0 (sign-off, SS)
     - 0.0
     - +15.6 (sign-off, FF)
     - 0
     - 0 (sign-off ``drc`` and ``routing``)
     - 55,740
     - 6,900.2

The records:

* `chain placement <chain_placement.rst>`_ (chain-1 to chain-4)
* `chain routing on the final RTL <chain_final.rst>`_ (chain-5 to chain-9)
* `top placement <top_placement.rst>`_ (top-1 to top-6)
* `top on the routed chain views <top_final.rst>`_ (top-7 to top-10)
* `top with copies of the divider states <top_copies.rst>`_ (top-11 and top-12)
* `closure of chain-10 and top-13 <closure.rst>`_, with the `chain stage
  timing correlation <chain_correlation.rst>`_
* `second round of closure: chain-11, top-14 and top-15 <closure2.rst>`_
* `third round of closure: chain-12, chain-13 and top-16 <closure3.rst>`_
* `fourth round of closure: chain-14a, chain-14, chain-15 and top-17 <closure4.rst>`_
* `fifth round of closure: chain-16a, chain-16b, top-18a, chain-16 and top-18 <closure5.rst>`_
* `sixth round of closure: top-18 finished, chain-17 and top-19 <closure6.rst>`_
* `seventh round of closure: chain-17 and top-19 signed off <closure7.rst>`_
* `eighth round of closure: the release run, the router stops' cause and the run time <closure8.rst>`_,
  with its `stage times <stage_times_rel9.rst>`_
* `ninth round of closure: the router stops' fix, chain-18 and the run time read again <closure9.rst>`_
* `tenth round of closure: the restart-edge gate, the window bound, the shift budgets and the hand-off views, chain-19 and top-21 <closure10.rst>`_
* `eleventh round of closure: derated check arcs in the chain views, and one timed run, chain-20 and top-22 <closure11.rst>`_, with its `stage times of the timed run <stage_times_round11.rst>`_
* flat tables of chain-20 with top-22 (release 1.1): `clock pairs <flat_timing.rst>`_ and
  `insertion and skew <flat_clock.rst>`_

Closure, seventh round: chain-17 and top-19 signed off
======================================================

The sixth round (`closure6.rst <closure6.rst>`_) left the clean run of
``cc91e5f`` stopped in the chain's last ECO round, with that round
started again on ``e56d115`` and routed. This round finished the run in
its build folder: chain-17's final layout, views and sign-off, and top-19's
last ECO sessions, final layout and sign-off. The top's first sign-off
failed on slew at one register output; a last electrical session was added
after the top's last route, and the top was signed off on it.

How the run was made
--------------------

The run is one build folder, begun empty on a clean clone of ``cc91e5f``
and carried on as the flow was fixed. Each step reran only the stages
whose committed inputs had changed (content stamps). It is not one
uninterrupted ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Segment
     - Revision
     - What ran
   * - 1
     - ``cc91e5f``
     - ``make signoff`` from an empty build folder, 08:10 to 12:51 UTC on the 26th: chain through three ECO rounds, top to its electrical session; stopped in the chain's last ECO round (GRT-0116, `closure6.rst <closure6.rst>`_)
   * - 2
     - ``e56d115``
     - the chain's last ECO round (``make build/rcal_chain/5_6_eco.odb``)
   * - 3
     - ``41bbc9b``, then ``e7cdfa7``
     - ``make signoff``: chain final layout, views and picture, then, from ``e7cdfa7`` on, the chain's sign-off beside the top's last ECO sessions, route, final layout and sign-off
   * - 4
     - ``29602c2``
     - the top's new last electrical session, final layout, reports and picture (``make top-gds top-report top-routed-picture`` with the run's view settings), the top's sign-off with ``--record``, the project's own checks and ``make handoff``

The revisions between ``cc91e5f`` and ``29602c2`` change, of the flow,
only the chain's last ECO round (``fc18a9e``, ``e56d115``), the order of
``make signoff`` (``e7cdfa7``, ``958a8d5``) and the top's stages after its
last route (``29602c2``). The chain's stages are deterministic at a fixed
thread count: a second clean run (below) gave the same bytes for every
chain database that it had reached when this record was written.

Chain-17
--------

``make signoff`` wrote chain-17's final database (7 s), GDS, views at SS,
TT and FF (one corner a session, about 70 s each) and picture, and its
sign-off run passed::

    PASS  slack        30 of 30 items passed, 273 s
    PASS  clocks       10 of 10 items passed, 613 s
    PASS  drc          3 of 3 items passed, 806 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcal_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The run was repeated with ``--record`` on the same layout
(``build/signoff/rcal_chain_record``), which wrote the chain's rows of
``runs/signoff.csv`` and also passed (``SIGNOFF PASS rcal_chain: 27
passed``, ``record`` not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain-16 (signed off OPEN)
     - Chain-17
   * - setup at SS
     - +3.4 ps
     - +1.832 ps (``u_table.upper_i[17]``)
   * - hold at FF
     - +9.9 ps
     - +10.07 ps
   * - clock pin slew at TT (limit 60 ps)
     - 70.1 ps, 1 of 3,729 pins over
     - 30.785 ps, 0 over
   * - static IR drop, worst rail (limit 1%)
     - 0.34%
     - 0.344% (2.41 mV)
   * - power in the workload
     - 28.6 mW
     - 28.37 mW
   * - cell area
     - 6,636.8 um2
     - 6,622.7 um2 (52,679 placed cells, 65.9% of the core)
   * - outline
     - 10,389.5 um2
     - 10,389.5 um2 (222.426 x 46.710 um)

Top-19: first sign-off
----------------------

The top's last sessions ran on chain-17's final views (setup 745 s, hold
at FF 490 s, shift hold at FF 585 s and at SS 439 s, route 1,858 s with
no violation in its first run). The functional hold session at FF found
4,129 endpoints under its 20 ps margin and put delay buffers at 3,207 scan
input pins (5,804 changed cells). The sign-off run read every check but
two as passed::

    FAIL  electrical   11 of 13 items passed, 487 s
    PASS  slack        36 of 36 items passed, 496 s
    PASS  clocks       16 of 16 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1779 s
    PASS  drc          3 of 3 items passed, 3475 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL rcal_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

``record`` compared against top-17's rows (cell area, core and die area
moved with the outline of ``96e5fc3``); a ``--record`` run writes the new
rows. ``electrical`` failed at SS in both modes::

    slew/func/SS: 10 pins over; worst _84535_/C 0.3408 ns (at most 0.32), _84566_/C 0.3408 ns (at most 0.32)

Cause: all ten pins are on one net, the ``QN`` output of
``u_accumulator2.record_bin[1]`` (an ``SDFHx1``, the kit's only scan
flip-flop drive) with its eight loads and the delay buffer
``si_delay_3323`` that the last hold session put at the next scan input.
The driver pin itself read 324.9 ps. The top's electrical session runs
before the last sessions, and the last sessions time the nets that they
change without wires, so nothing repaired the net after its new route.
The flow's own extraction of the last route read the same ten pins at the
same figures (340.80 ps worst), so the miss was visible to the flow.

Fix (``29602c2``): a last electrical session after the last route
(``flow/rcal_top/eco_last_electrical.tcl``) reads that route's extraction
and the final chain views, repairs slew and load with the test controls
free, and routes its changes; the final database is made from it. On
top-19 it inserted one buffer (17 nets repaired, with the 10 ps margin),
dropped one net's wires and routed with no violation in its first run
(2,131 s, nearly all of it the router's pass over the whole top), with
setup and hold at SS unchanged at the flow's report.

Top-19: sign-off on the last electrical session
-----------------------------------------------

The final database, GDS, flow reports and picture were made again from the
last electrical session (``make top-gds top-report top-routed-picture``
with the run's view settings), and the sign-off was run with ``--record``
(3,227 s, beside the project's own checks)::

    PASS  electrical   13 of 13 items passed, 775 s
    PASS  slack        36 of 36 items passed, 780 s
    PASS  clocks       16 of 16 items passed, 1724 s
    PASS  ir           2 of 2 items passed, 2156 s
    PASS  drc          3 of 3 items passed, 3205 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rcal_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-17 (last top signed off, OPEN)
     - Top-19
   * - setup at SS
     - +14.8 ps
     - +21.6 ps (``u_clock_reset.qtr_rst_n`` to ``u_fitter.u_handover.ld_req_data[17]``)
   * - hold at FF
     - +3.9 ps
     - +11.6 ps (shift mode +15.3 ps)
   * - clock pin slew at TT (limit 60 ps)
     - 90.7 ps
     - 39.06 ps, 0 of 5,459 pins over
   * - pin slew and load (limit 320 ps)
     - no pin over
     - no pin over (10 pins up to 340.8 ps before the last electrical session)
   * - static IR drop (limit 2%)
     - 2.135% VSS
     - 1.26% VDD, 1.55% VSS
   * - power in the workload
     - 179.7 mW
     - 178.3 mW
   * - outline
     - 65,170.9 um2
     - 63,326.9 um2 (308.205 x 205.470 um)

``levels`` read chain-17's report (SIGNOFF PASS). The mutants check
passed with the survivors below.

The project's own checks on the same layouts
--------------------------------------------

Run with ``make -k own-checks`` and ``make -j2 handoff`` in the run's
build folder after the final database was made:

* divider netlist simulation: 48 seeds passed, 0 failed, 10 started with
  the dividers out of phase (Verilator build 718 s);
* scan shift simulation: PASS at the chain level and through the top (24
  chains; 681 or 682 flops in each of the top's own eight);
* flat clock-pair table (`flat_timing.rst <flat_timing.rst>`_): PASS, 20
  of 20 rows positive. The least setup is +1.8 ps at SS on ``clk_dp`` (the
  chain's worst path), the least hold +2.0 ps at FF from ``clk_half`` to
  ``clk_half``, and shift-mode hold +9.5 ps at FF (-4.9 ps in chain-15
  with top-17);
* flat clock figures (`flat_clock.rst <flat_clock.rst>`_): PASS. Insertion
  at SS 494.5 ps ``clk_dp`` and 498.7 ps divided; skew 65.5 ps in the top
  and 51.4 ps in each chain at SS, 72.9 ps and 41.9 ps at FF, 72.9 ps
  across the hierarchy (FF);
* the floorplan and scan check, run by hand on both final databases
  (``scripts/check_floorplan.tcl``): PASS; top starting utilization
  52.4%, keep-out empty, 524 ports on their sides and layers, 24 scan
  chains through the four chains, signal routing up to M7; chain 60.1%,
  317 ports, four chains of 932 flops, routing up to M5;
* the pin map (``doc/pin_map.rst``) was generated again from top-19's
  final DEF; the pins moved with the outline of ``96e5fc3``.
* ``make handoff`` wrote both levels' views into ``build/handoff`` in 440
  s: GDS, LEF, netlist, SPEF, the SDC of each mode, Liberty for each mode
  at SS, TT and FF (one corner a session), and the flat tables.

``signoff run --release`` passed at both levels on the same layouts, each
into a folder of its own::

    SIGNOFF PASS rcal_chain: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rcal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` read the chain's release report, and its ``record``
compared against the rows that its ``--record`` run had written.

Repeatability: the clean run of ``e7cdfa7``
--------------------------------------------

A second ``make signoff`` was started on a clean clone of ``e7cdfa7``
(taken to ``958a8d5``, which changes only the order of ``make signoff``)
with an empty build folder at 14:19:31 UTC, at a lower scheduling
priority beside the run above, the top's synthesis started by hand beside
the chain's flow as ``958a8d5`` now does. Its synthesized netlists and
every chain database that it had reached were compared by checksum with
the first run's:

.. list-table::
   :header-rows: 1

   * - Level
     - Files with equal checksums in both runs
   * - ``rcal_chain``
     - synthesized netlist, ``3_3_place``, ``4_1_cts``, ``4_2_hold_func``, ``4_3_hold_shift``, ``5_1_grt``, ``5_2_route``, ``5_3_eco``, the three routed views; ``5_2_route.spef`` equal but for its date line
   * - ``rcal_top``
     - synthesized netlist, ``floorplan``, ``placed``, ``cts``, ``grt``

The second run reached the end of the chain's detailed route beside the
first run's last steps. At 17:09 UTC the kernel's out-of-memory killer
ended its chain's second ECO round's shift session (``openroad``, 16.9 GB
resident), while the first run's top sign-off and the Verilator builds of
the own checks ran beside it, so that run is no longer uninterrupted
either; the top's flow went on, and the chain's branch was started again
later in the same folder. ``5_4_eco_func`` also matched. It was pulled forward to ``36b07a9``
before its top reached its last sessions, so that it runs the top's last
electrical session too; its build folder is kept for the next session,
where it can finish as the release run.

Surviving mutants
-----------------

The sign-off mutants check passes at both levels with the same survivors
(chain 93 and 101; top 4, 13, 17, 90 and 99), since it runs only the
top's bench. Each was traced to what it changes (``tests/mutants/``):

* chain 93 and 101 are caught by the chain unit bench (101 by a new check
  of ``sts_active_bank`` and ``sts_shadow_complete`` after each ``clk_dp``
  reset edge, ``d9fcc17``), and top 13 by the fitter arithmetic bench,
  which now compares every swept reciprocal with the chord and Newton step
  (``c71ea0c``). The top's bench cannot see them: 93 moves a chain output
  by one edge that the top samples after it moves, 101 changes an output
  that the top leaves open, and 13 stays within the 1 ulp that the
  specification allows.
* top 4, 17, 90 and 99 are proved equivalent by k-induction (``sby``) on
  the modules that hold them, under constraints read from the RTL and
  written in the folder's README (``c136103``); the links between the
  modules are argued there, not proved. ``tests/mutants/run.sh``: 14
  passed, 0 failed (each proof with a selftest that must find a
  difference), about four minutes; not part of ``make ci``.

Stage times of the run
----------------------

From the run's logs, in seconds. The chain ran on 8 threads, the top on
6, with the second run beside the last segments.

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
   * - chain to its route
     - synthesis 99, floorplan and grid 20, scan 30, placement 255, tree 144, hold 96 and 81, global route 226, detailed route 3,037 (67 min in all)
   * - chain ECO rounds
     - 5_3: 2,310; 5_4: 265, then 1,039, 1,979 and 1,729 (each stopped with DRT-1231) and 2,113; 5_5: 149 and 2,145; 5_6: 71 (kept) and 1,689. 2 h 26 min without the stopped runs, 79 min in them
   * - chain final layout, views, sign-off
     - final 7, GDS 14, views about 70 each (side by side), sign-off about 970
   * - top's last steps
     - setup 745, hold at FF 490, shift hold 585 and 439, route 1,858, extraction 53, last electrical 2,131, final 27, GDS 29 to 47, sign-off 3,227
   * - project's own checks
     - divider simulation (Verilator build 718), scan simulation (chain build 66, top build 434), flat timing 406, 384, 302 and 310, flat clock 293 and 297

So one uninterrupted ``make signoff`` of this revision would take about 7 h
40 min on this machine with the three router stops, and about 6 h 20 min
without them: the chain's path (about 4 h 50 min to its final views, the
top's flow finishing beside it) and then the top's last steps and
sign-off (about 2 h 45 min). The aim of five hours is not met.

Continuous integration
----------------------

``make ci`` on a clean clone of ``000213d`` with an empty home folder,
beside the flow runs: ``ci: 11 passed, 0 failed``, 1,137 s. It runs the
new checks of the chain unit bench and the fitter arithmetic bench; the
formal checks of ``tests/mutants`` are not part of it.

What was not run or not met
---------------------------

* The run is not one uninterrupted ``make signoff`` from a clean checkout;
  its segments and revisions are listed above. The second clean run
  matched the first through the chain's second ECO round's functional
  session and the top's global route, and lost its chain's shift session
  to the out-of-memory killer. Runs beside a chain ECO session need about
  17 GB of headroom.
* Release 1.0 is not declared: the release bars pass on this run, but it
  is not one ``make signoff`` from a clean checkout of one revision.
* ``make signoff`` takes longer than five hours here (above); the router
  stops on pins without access (DRT-1231) are not removed.
* The top's last hold session delays about 3,200 scan input pins to its 20
  ps margin; whether a smaller margin keeps the flat hold rows positive was
  not tried.
* Survivors 93, 101 and 13 are caught only by unit benches, which the
  sign-off check does not run; 4, 17, 90 and 99 rest on proofs of single
  modules with argued links.

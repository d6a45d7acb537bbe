Chain routing on the final RTL
==============================

chain-5 took the chain RTL of commit ``6def47f`` (the port register on
``rst_dp_n``) through the committed flow to detailed routing, with 6
threads, in build folder ``chain-final``. The floorplan is the resized one:
174 rows, 222.05 by 47.52 um, 60% at the start.

Clock tree
----------

The divider's toggle is clocked 14.9 ps after the ``clk_dp`` pin, three delay
buffers ahead of the ``clk_dp`` tree, so the divided sinks land beside the
``clk_dp`` sinks::

    Clock arrivals at SS from the clk_dp pin, placement parasitics
    clock        sinks    min_ps    max_ps   mean_ps
    clk_dp        3329     292.2     324.5     305.9
    clk_half       286     307.6     317.3     312.7
    skew 32.4 ps

Both are well inside the 595 ps and 714 ps insertion limits and the 80 ps
skew limit within a partition. These figures are from placement
parasitics, before routing.

Routing
-------

Global routing took 231 s and detailed routing 2,345 s. Detailed routing
ended with no violation, and the antenna check found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With the extracted wires at SS and FF, the routed block had::

    Extracted: setup -36.4 ps, hold -0.1 ps, 95 slew or capacitance violations

The worst setup endpoints are the shadow knot registers, loaded from the
load data pins (``u_table.bank1[2][16]``, -36.4 ps), which is within the
bound of -41 ps but not met.

ECO
---

The scripted ECO on the routed database repaired 307 setup endpoints and 29
hold endpoints, and reached::

    Extracted: setup 5.1 ps, hold 10.1 ps, 51 slew or capacitance violations

Its detailed routing then stopped in the second optimization iteration with
146 violations left::

    [ERROR DRT-1231] Pin u_tx.u_multiply.high_q_gain_q\[1\]$_DFF_P_/SE does not have access point

The pin belongs to a net that the ECO did not touch. The known answer is to
destroy the wires of such nets as well and route again; the ECO stage does
not do that yet. So no final database, GDS or views were made from this
run, and no full sign-off run of the chain was made. The remaining 51 slew
or capacitance violations were not examined.

chain-6: ECO, final block and first sign-off run
------------------------------------------------

The ECO stage was changed in two ways and run again on the routed database
of chain-5 (8 threads):

* The wires of every net on a new or changed cell, and of every net on a
  cell within 2 um of one, are dropped and routed again (8,804 nets at
  first, 18,815 with the next change), so that no pin keeps an old wire
  whose access point a new neighbour took.
* ``repair_design`` runs with 25% slew and load margins: on the placement
  estimate it had found 9 slew violations where the extracted wires gave
  95, the worst 388 ps against 320.

Its detailed routing ended with 0 violations and no DRT-1231 (1,853 s for
the stage). The final block, GDS and the three timing views followed::

    Die 222.048 x 47.520 um, core 220.968 x 46.440 um
    Cells 53772, area 6636.7 um2, utilization 64.7%, SLVT 11.9%

``signoff run signoff/rcal_chain.toml`` on that layout (build folder
``signoff-chain-full``) passed 23 checks and failed four:

* slack: setup -24.4 ps at SS in the functional mode
  (``u_table.active_bank`` to ``u_table.step_i[13]``, 80 of 7,229
  endpoints); hold -3.3 ps (TT) and -11.6 ps (FF) in the shift mode
  (``u_stat.u_record.record_power[1]`` to ``u_stat.stat_power[1]``, 5
  endpoints). The ECO's own estimate had read +5.0 ps setup.
* electrical: 18 scan enable pins over the 320 ps slew limit at SS (worst
  324.3 ps), 44 at FF (worst 344.3 ps). The functional mode's case
  analysis had kept the scan enable tree out of the ECO's repair.
* gatesim: the divider phase assertion fired at the first edges, before
  any reset, since the netlist simulations start every register at one or
  at random. The assertion now starts after three low edges of
  ``divider_rst_n``; ``--only bench,gatesim`` then passed 8 of 8 items.
* record: no row in ``runs/signoff.csv`` yet.

Passed, with their figures: DRC 0, LVS (metal traced to pins), routing 0
violations, IR drop 0.31% (limit 1%), power 27.0 mW in the workload,
clocks (clock slew 30.5 ps), mean ``clk_dp`` register arrival 294 ps at
SS, hold at SS, TT and FF in the functional mode (+9.3 ps worst),
coverage 100% lines and 97.8% branches, mutants 30 of 30 and 17 of 20.

A second ECO round (chain-7) follows from these misses.

chain-7: second ECO round
-------------------------

From chain-6's misses, a second round ran on its database in two sessions:
the functional mode at SS and FF (``repair_design`` with the scan enable
freed and 25% margins, setup to a 30 ps margin, hold), then the shift mode
(hold) and routing. Its own estimate ended at +30.1 ps setup and +10.0 ps
hold, and routing ended with 0 violations. ``signoff run --record`` on it
passed 24 checks and failed two:

* slack: setup -42.4 ps at SS (``u_tx.u_level.level[7]`` to
  ``u_table.step_i[16]``, 14 endpoints); shift hold -1.4 ps (TT) and
  -3.2 ps (FF), one endpoint.
* electrical: 136 scan enable pins over the 320 ps slew limit at SS
  (worst 372.4 ps), 198 at FF.

The gap between the estimate and the sign-off extraction, 72 ps, comes from
the 17,857 nets whose wires were dropped because a changed cell stood
within 2 um: their new routes were not the ones that the repair had
timed. The session also estimated every net from placement after reading
the extraction, so the resizer judged the scan enable tree on that
estimate. The third round (chain-8) drops only the changed cells' nets,
clears a neighbour's only when the router stops on it (DRT-1231), and
reads the extraction alone.

chain-8: third ECO round
------------------------

Read on the extraction alone, the third round started from exactly the
sign-off figure (-42.357 ps) and its own estimate ended at +23.7 ps, with
82 changed cells and 142 nets rerouted; routing ended with 0 violations.
Its sign-off run passed every check but two:

* slack: setup -26.6 ps at SS (``u_table.active_bank`` to
  ``u_table.step_i[14]``, 54 endpoints). Shift hold is met.
* electrical: 157 scan enable pins over the slew limit at SS (worst
  432.4 ps against 320). Three nets carry them, each driven by one
  ``BUFx24`` that the resizer had put in as a long-wire buffer, with 68 to
  74 scan enables spread over the block.

The repair's new nets are timed without wires in this mode (EST-0027), so
its estimate stays 50 ps optimistic. The fourth round (chain-9) splits the
loads of every net over the slew limit into groups of 16 behind buffers at
the groups' centres, and asks for 60 ps of setup margin.

chain-9: fourth ECO round, the chain's final block
--------------------------------------------------

The fourth round split the loads of the five nets over the slew limit
(scan enable nets of 67 to 89 loads) into groups of 16, 26 buffers in all,
and asked for 60 ps of setup margin; its own estimate ended at +18.2 ps
(1,922 cells resized, mostly to a faster Vt) and routing ended with 0
violations. ``signoff run --record`` on the final block (build folder
``signoff-chain-full``) passed 25 checks and failed one:

* slack: setup -21.0 ps at SS in the functional mode
  (``u_table.active_bank`` to ``u_table.bank0[0][36]``, 127 of 7,229
  endpoints, -711 ps in all). Hold is met in both modes at every corner
  (+9.5 ps worst).

Passed, with their figures: electrical (no slew or load over the limits),
DRC 0, routing 0 violations, LVS (metal traced to the pins), IR drop 0.31%
(limit 1%), power 27.2 mW in the workload, clock slew 31.0 ps, mean
``clk_dp`` register arrival 297 ps and ``clk_half`` 301 ps at SS, port
skew 66.8 ps, gatesim, equivalence, coverage, mutants. Block: 54,014
cells, 6,680 um2, 65.4% of the core, 201,377 um of wire.

The setup miss has now survived three differently built ECO rounds (2, 3
and 4: -42.4, -26.6 and -21.0 ps). Its paths run from the knot table's
``active_bank`` register to the D inputs of the bank registers, which it
selects as their load source, and the ECO's estimate of its own new nets
(timed without wires) stays 40 to 50 ps above the extraction. It stays in
the pending list at -21.0 ps.

The layout picture of this block is ``rcal_chain_routed.png``.

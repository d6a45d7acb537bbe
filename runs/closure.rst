Closure of chain-10 and top-13
==============================

The sign-off runs of chain-9 and top-12 left nine open items between them.
Each class below was traced to its cause in the reports and the layout, and
every fix that could be justified went into one new run of each level:
chain-10, then top-13 on chain-10's views. Both runs were built from the
committed scripts with 4 threads a stage, from synthesis, in new build
folders (``rcal_chain10``, ``rcal_top13``), with no stage started by hand
on older inputs. The top's own flow took chain-10's views written from its
routed, extracted database before the ECO rounds (the ECO changes neither
the chain's pins nor its abstract), while the chain finished its ECO; the
top's layout then took the final chain's GDS, and its sign-off the final
views. ``make signoff`` now runs in this order.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - chain-9 / top-12
     - chain-10 / top-13
   * - chain sign-off
     - OPEN, 26 passed
     - OPEN, 26 passed
   * - chain setup at SS
     - -21.0 ps, 127 endpoints (bank registers)
     - -20.0 ps, 7 endpoints (status readback)
   * - chain IR drop
     - 0.31%
     - 0.26%
   * - top sign-off
     - OPEN, 22 passed
     - FAIL as run (five pending rows to remove), 21 passed
   * - top setup at SS
     - -88.2 ps, 2 endpoints
     - -9.9 ps, 2 endpoints
   * - top hold
     - -0.9 ps at FF (functional)
     - functional met; shift -51.1 ps at SS, 3 endpoints
   * - top IR drop (with the chains' power)
     - 15.5% VDD, 4.61% VSS
     - 1.20% VDD, 1.98% VSS
   * - top clock pin slew at TT
     - 213.0 ps
     - 44.7 ps
   * - top pin slew at SS
     - 30 pins, up to 333.4 ps
     - none over the limit
   * - top ``rtl``, ``constrained``
     - fail, fail
     - pass, pass
   * - top routing markers
     - 0
     - 1 (M3 spacing next to chain 1)
   * - flat skew, top / across
     - 123.4 / 180.8 ps (SS)
     - 92.6 / 92.6 ps (SS)
   * - flat clock-pair rows negative
     - 4 of 20
     - 5 of 20, worst -51.0 ps (shift hold)

The top's full sign-off run (``build/signoff/rcal_top``) started while the
chain's own run was still going, so it found no chain power: its power and
IR figures (64.4 mW, 1.94% on VSS) leave the chains out, and its ``levels``
item found no run of the chain. A second run of ``power``, ``ir`` and
``levels`` alone after the chain's run gave 175.8 mW, 1.20% on VDD and
1.98% on VSS (``u_fitter.u_sram1`` in the south-east corner), and the
chain's run OPEN.

Outline and utilization
-----------------------

Cause: the chain was 172 rows high, which made the stack of four chains
and three channels taller (207.36 um) than the column needed (205.43 um),
so the 3:2 outline followed the stack and the column started at 49.0%
against 52%.

Fix: the chain has 169 rows (220.806 x 46.710 um at 60%), and the top's
height is the one at which the column reaches 52%, to the nearest row. The
derivation is in the specification's outline table.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12 (chain-9)
     - top-13 (chain-10)
   * - chain outline
     - 222.048 x 47.520 um (10,551.7 um2)
     - 220.806 x 46.710 um (10,313.9 um2)
   * - top outline
     - 311.850 x 207.900 um (64,833.6 um2)
     - 306.990 x 204.660 um (62,828.6 um2)
   * - channels
     - 4.43, 6.59, 4.43 um
     - 4.43, 6.59, 4.43 um
   * - column utilization at the start
     - 49.0%
     - 52.0%

Floorplan log of top-13::

    Outline 306.990 x 204.660 um, column 77.33 um wide from x = 229.66 (at least 59.28)
    Channels 4.43 outer, 6.59 middle; stack needs 200.88 um, area needs 204.63 um
    Column utilization 52.0% (8015 um2 of cells and SRAMs in 15426 um2)

Chain setup
-----------

Cause: the knot table's ``active_bank`` selected the bank of every knot
register bit through the write select, a fan-out of 24 x 36 bits from one
register; the three post-route repairs of chain-9 left -21.0 ps on 127 of
those endpoints.

Fix (RTL, with the sign-off report as its reason): the write is
registered, one enable per knot and bank and the load word's data, so the
bank select drives 24 flip-flops. Assertions check that no registered
write reaches the active bank and that at most one knot is written a
cycle. The new bench run ``swap_traffic`` swaps the banks of every chain
under TX traffic 16 times each, with loads that meet a strobe in every
cycle from 3 before to 4 after; it passes, and it fails on two mutants of
the enables. The whole bench passes (9 runs).

The ECO estimate was also correlated with the extraction (see `chain stage
timing correlation <chain_correlation.rst>`_): the ECO sessions now time
the nets that they change at twice the platform's wire resistance, and the
top's global route counts cuts at twice theirs. The chain's global route
keeps the platform's values in chain-10, whose global route had run before
the correlation was done.

Clock trees
-----------

Causes, from the clock paths of the first top-13 placement (a development
run, estimate after the tree):

* The west strip was open to global placement, and the placer put whole
  counters of the packet handler there (``u_packet.cycle_count``,
  ``refit_cycles``, ``hdr_*``), 225 um from the rest of the ``clk_qtr``
  tree. The tree reached them through two wire buffers and a leaf
  (``clkbuf_4_12_0`` to ``clkbuf_leaf_4``, 162 ps), and they arrived 150 ps
  after their tree's mean::

      3655.4 ^ clkbuf_4_12_0_clk_qtr_tap_y/Y (BUFx12_ASAP7_75t_SL)
      3683.0 ^ wire2641/Y (BUFx16f_ASAP7_75t_SL)
      3744.9 ^ wire2640/Y (BUFx12f_ASAP7_75t_SL)
      3817.2 ^ clkbuf_leaf_4_clk_qtr_tap_y/Y (BUFx8_ASAP7_75t_SL)
      3818.3 ^ u_packet.word_address[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

* The chains were aimed 40 ps early for TX out, against the skew limit
  across the hierarchy.

Fixes: the TX-in buffers are fixed beside their pins and the west strip is
closed to global placement, like the channels; the chains are balanced to
the top's own target.

.. list-table::
   :header-rows: 1

   * - Flat figure (SS)
     - chain-9 / top-12
     - chain-10 / top-13
   * - skew within the top
     - 123.4 ps
     - 92.6 ps (78.4 at FF), limit 80
   * - skew across the hierarchy
     - 180.8 ps
     - 92.6 ps, limit 100
   * - ``clk_dp`` insertion
     - 576.6 ps
     - 495.0 ps, limit 595
   * - top clock pin slew at TT
     - 213.0 ps
     - 44.7 ps, limit 60

The top's skew stays over 80 ps at SS: its ``clk_qtr`` sinks start at
408.8 ps and its ``clk_half`` sinks end at 501.3 ps. The branches are
balanced by their mean arrival; the spread inside the column trees is
left.

Port and interface paths
------------------------

* ``slot_strobe``: the shift mode's constraints timed every functional
  input with a minimum delay of 0, so the shift mode's hold repair put
  buffers into functional paths. The shift mode now takes the tester's
  times, which the specification states (Test): every input changes 4 to
  6 ns after a ``scan_clk`` edge and every output is strobed 2 ns before
  the next. A chain's functional inputs are driven in the shift mode by the
  top's scan flip-flops, not by the tester, so the chain keeps budgets of 0
  to 3 ns there.
* ``sts_rdata``: 75 of the chain's 162 registered outputs lay 20 to 115 um
  from their pins in chain-9. The chain now fixes each register that drives
  an output port at the east edge beside its pin before global placement
  (184 in chain-10).
* ``half_phase``: the phase registers were already fixed beside their pins
  (top-12). The flat miss came from the chains aimed early, which pulled
  the flat mean of the ``clk_dp`` registers down.

Top-13 meets setup on ``slot_strobe`` and ``half_phase``. Two paths from
a chain's ``sts_rdata`` into ``u_packet`` miss by 9.9 ps at SS on the final
chain views (the top's flow was timed on the views before the chain's
ECO). In the chain, the ``sts_rdata`` registers fixed beside their pins
moved the chain's own miss onto their input: -20.0 ps from
``active_bank`` through the status readback select.

The shift mode's hold misses by 51.1 ps at SS on one scan input,
``u_packet.stats_valid[1]`` QN into ``u_strobe_pipe.swap_count[1][3]`` SI.
The shift-mode hold session saw it met while the flip-flop's functional
fan-out was slow (129 ps to QN); the later functional sessions buffered
that fan-out (65 ps), and nothing checked the shift mode after them. The
fix is a delay at the SI pin, which leaves the functional path alone, in a
last scripted shift-mode hold session.

Chain scan outputs
------------------

Cause: scan chains 0 and 1 of each chain ended on ``clk_half`` flip-flops
(``u_stat.u_record.observed_q[6]``, ``corr_re[6]``), which the chain's
views cannot relate to a pin.

Fix: the scan stitching moves the nearest ``clk_dp`` flip-flop to each end
of every scan chain and stops if it cannot. Chain-10's scan chains::

    chain 0 length 918 first u_tx.sample_pipe\[347\]$_DFF_P_ last u_stat.observed\[2\]$_DFF_P_ (both clk_dp)
    chain 1 length 919 first u_stat.observed\[18\]$_DFF_P_ last u_stat.stat_corr_re\[2\]$_DFFE_PP_ (both clk_dp)
    chain 2 length 919 first u_stat.stat_corr_re\[28\]$_DFFE_PP_ last u_stat.stat_corr_re\[13\]$_DFFE_PP_ (both clk_dp)
    chain 3 length 919 first u_stat.stat_corr_re\[23\]$_DFFE_PP_ last u_stat.reference_line\[580\]$_DFF_P_ (both clk_dp)

The tops ``constrained`` check passes in top-13 with no exception added.

Power grid
----------

Cause: the peak of top-12 (15.5%) lay on one rail, the last row of the
middle channel, 0.58 um below chain 1. The core's M5 straps stopped at the
chain's 0.54 um halo, so the via stacks of that rail were dropped and it
was fed only along 223 um of M1 and M2: its drop rose linearly from both
ends to 15.5% in the middle. The rest of the grid had M8 and M9 straps of
1.6 um every 21.6 um (5.4 ohm a square a rail), which left a quarter of the
VDD nodes over 2% and the south-east corner, away from the bumps, at 5.0%
on VDD and 4.6% on VSS.

Fixes, derived in the specification (Power and IR drop): the chains' grid
halo is 0.27 um north and south, M8 and M9 carry straps of 1.9 um every
7.2 um (1.5 ohm a square a rail), and the bumps stand in columns 21.6 um
apart from a VDD column at the east edge. A scratch estimate on the placed
top-13 development run, with the top's 65 mW spread by cell area, read
0.70% on VDD and 1.46% on VSS, the VSS peak at the fitter's SRAMs in the
south-east corner.

Top-13's sign-off (power and IR run after the chain's run): 1.20% on VDD
and 1.98% on VSS against 2%, both at ``u_fitter.u_sram1`` in the
south-east corner; the chain's own drop is 0.26% against 1%. The VSS
margin is thin: the nearest VSS bumps are about 34 um from that SRAM,
because each rail's rows stand half a pitch apart.

Electrical
----------

Cause: the ECO's setup and hold sessions time the nets that they change
without wires, and nothing repaired slew and load after they were routed.

Fix: a scripted stage after the ECO (``eco_electrical.tcl``) extracts the
routed ECO, repairs slew and load on those wires and routes its changes.

The stage changed 6 cells in top-13, and the sign-off finds no slew,
capacitance or fanout violation. Its routing left one M3 spacing marker
between net ``_34208_`` and chain 1's obstruction at (177.63, 105.59) um,
which the router reported and the stage did not stop on::

    violation type: Metal Spacing
        srcs: net:_34208_ inst:u_chain1
        bbox = (177.6240, 105.5840) - (177.6420, 105.6000) on Layer M3

Logic equivalence of the fitter
-------------------------------

Cause: synthesis inferred the unpacked array ``back`` of the fitter's
datapath as a memory and renamed its bits. Fix (RTL, with the sign-off
report as its reason): the row arrays are packed.

The ``rtl`` check of top-13 passes (the registers of ``back`` now pair with their RTL names).

Hold buffers
------------

Hold buffers inserted by each session, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Session
     - top-12
     - top-13
   * - after the tree, functional (FF)
     - 535
     - 181
   * - after the tree, shift
     - 71
     - 96
   * - ECO, shift (FF, then SS)
     - 1,264 and 4
     - 356 and 0
   * - ECO, functional (FF)
     - 1,419
     - 327

Run times
---------

Stage times of this session, 4 threads a stage, with chain-10's ECO and
top-13's flow running side by side (and, for part of the time, a
development run of the top):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - chain synthesis to detailed routing (5_2)
     - about 1.3 h (routing 54 min)
   * - chain ECO rounds 5_3 to 5_6
     - 3.2 h (5_3 54 min, 5_4 31 min, 5_5 28 min, 5_6 85 min on three
       routing attempts, then 82 min again after the fix below)
   * - chain final, GDS, views (3 corners side by side), picture
     - 2 min
   * - top, on the routed chain's views: synthesis to ECO and final
     - 2.8 h (routing 42 min, functional hold ECO and routing 60 min on
       three attempts)
   * - sign-off runs, chain and top side by side
     - chain 11 min, top 19 min side by side (``drc`` ran 18 min of it)

Chain-10's last ECO round stopped on its third DRT-1231 (a pin without an
access point) at a pin that the second attempt had already named, because
each attempt cleared only the first pin of its error list. The fix (every
named pin each attempt, up to five attempts) was committed, and that
session alone was run again by hand on the same input; chain-10's final,
GDS, views and picture were then run by hand with the commands that make
uses, since make would have rebuilt the chain's ECO rounds from 5_4 on the
changed script. For the same reason the top's GDS was streamed by hand:
the simulation-only change to the knot table's assertions (commit
``b415f05``) made the top's synthesis stale by content, and a make of the
top's GDS restarted the top from synthesis. It was stopped at its clock
tree; it had replaced the top-13 synthesis, floorplan, grid, scan and
placement databases in the build folder, but not the final one, which the
sign-off reads. ``make signoff`` from a clean checkout has not been run on
this revision; from the stage times above, with the chain's ECO beside the
top's flow, it takes about 5.5 hours.


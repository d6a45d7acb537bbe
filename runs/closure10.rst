Closure, tenth round: the restart-edge gate, the window bound, the shift budgets and the hand-off views
=====================================================================================================

Release 1.0 had four faults: a stream word transferred at the restart
edge after ``rst_dp_n`` while the ``clk_qtr`` domain was in reset, a
``STAT_SHIFT`` lowered inside a window that let the correlation sums wrap,
a shift-mode output budget of 2 ns where the tester's timing needs 3 ns,
and hand-off views and SDCs that did not stand alone. This round repairs
all four, closes the strips beside the chain stack to the lower layers
(the cause of top-20's stop), and lays out and signs off both levels
again (chain-19 and top-21).

The machine of this round runs the flow about 2.3 times faster than the
last one, at the same thread counts: the chain's detailed placement took
136 s against 338 s, its global route 143 s against 342 s and its
detailed route 1,123 s on 14 threads against 2,644 s.

The stream gate at the restart edge
-----------------------------------

While ``rst_dp_n`` holds the dividers there is no quarter edge, so the
``clk_qtr`` gate ``stream_enable`` kept its value from before the reset
and showed it again at the restart edge, where ``qtr_rst_n`` is low. The
first repair added a ``clk_dp`` register, ``stream_open``, that falls at
E3 of the assertion and rose at the second edge after the restart. A
pulse of the minimum length can hold the dividers at one edge only, so
its paths to ``cfg_ready`` and ``rpt_valid`` had two ``clk_dp`` periods.
The top's first clock tree on that RTL (top-21b, stopped there) missed
them by 225 ps at SS::

    Startpoint: u_clock_reset.stream_open$_DFF_P_ (clocked by clk_dp)
    Endpoint: rpt_valid (output port clocked by clk_qtr)
     2441.4   clock clk_dp (rise edge)
     2952.2   u_clock_reset.stream_open$_DFF_P_/CLK (SDFHx1)
     3275.4   rpt_valid (out)
     4069.0   clock clk_qtr (rise edge)
     3050.4   data required time (1,460 ps output budget)
     -225.0   slack (VIOLATED)

Two periods less the 1,460 ps budget, the uncertainty and the 55 ps by
which the column's ``clk_dp`` branch arrives after the mean ``clk_qtr``
arrival leave about 100 ps for the flop, its gates and the port buffer,
which no placement meets. The second repair holds the dividers at two
edges at least: the hold request is the synchronizer output and its copy
one edge later, which delays the whole ``rst_dp_n`` release by one edge
(restart at E5, ``clk_qtr`` running from E13). ``stream_open`` now rises
only at the edge after a quarter edge, so every change of it falls three
``clk_dp`` edges before the next quarter edge, and the functional
constraints time its paths over three periods, with an assertion of those
edges in ``rcal_clock_reset``. After the top's clock tree on this RTL the
``clk_qtr`` group had +11.5 ps of setup (4_2 stage, SS), and the paths met
in every later stage. ``cfg_ready`` now rises at E10 of the release, three
edges before the first quarter edge at which it can take a word, which the
interface states as the second exception to changes at quarter edges.

The bench checks both ports at every quarter edge at which the ``clk_qtr``
domain is in reset, marked or not, and its reset model follows the new
release. The fault report's input (a 24-word ``WRITE`` and a ``READ``
report with ``rst_dp_n`` low for two cycles after a quarter edge) runs in
``reset_edge``. On the RTL before the repairs (``a73b4b1``) every run
fails, ``reset_edge`` on its own check ("configuration word taken while
the clk_qtr domain is in reset"); a mutant without the hold request and
one with ``stream_open`` set at every edge each fail every run.

The window bound
----------------

A chain's ``STAT_SHIFT`` below the shift that a window took when it
opened now ends the window. The interface first stated, from reading the
RTL, that the last counted record is that of the ORX sample launched on
half edge Q - 4; the bench's window-shift trials measured Q - 2, the last
sample at the old shift, and the interface was corrected. The fault
report's input (W = 400, full-scale records into bin 31 of chain 0,
``STAT_SHIFT`` = 1 written inside the window) now reads 8 records of
16,383 each (``0x0001FFF8``) where the RTL before the repair read
``0xFF3DFFF8`` with 400 records. A fourth trial raises every chain's shift
to 20 and lowers one to 18, which keeps the window open to its full
length; it kills the sign-off mutant 17 (the window's ``shift_taken``
loaded at every half edge but a start), so that mutant's formal check was
removed. A window that counts one half edge late fails the trials.

The bench had 14 runs, and the sign-off design check allows 12 (``make
ci`` on ``07d1265``: "fail bench/runs: 14 runs (at most 12)"). The restart
and window-shift trials run inside ``reset_edge`` and ``accumulators``
instead, and ``make ci`` passed on ``72e4182``.

Shift-mode budgets
------------------

The top's shift constraints and sign-off configuration give the outputs
3,000 ps again (valid 3 ns before the edge), and the chain's shift windows
follow from the top's with up to 1 ns of the top's route: inputs 0 to
7,000 ps, outputs 4,000 ps. The chain's layout did not change with them
(chain-19 is chain-18's layout, below).

Edges at the ports for the interface
------------------------------------

The interface's new statements of edges were measured at the ports on
``d3c0de1`` with a probe bench that is not kept in the repository. Three
given statements did not hold and were written as measured:

.. list-table::
   :header-rows: 1

   * - Statement
     - Measured
   * - a chain write's strobe boundary at Q + 4 / Q + 5
     - Q / Q + 1: a commit's data word at Q is seen by a strobe presented in the cycle after Q + 1, not after Q
   * - ``cfg_ready`` 1 at every other running quarter edge
     - 0 at the quarter edge after a ``WRITE`` header, where the header is checked
   * - W = 0 leaves no window open
     - a ``REFIT`` or bin ``READ`` at H + 12 is answered with BUSY, one at H + 16 with OK, as a window whose last sample was launched on H + 2
   * - ``STATUS.window_open`` 0 from n + N
     - N = 16 (n on a quarter edge: 12 reads 1, 16 reads 0; n between: 14 reads 1, 18 reads 0)
   * - flags cleared by ``rst_half_n``
     - a ``STATUS`` word launched on E1 + 9 shows the clear, one on E1 + 8 does not

The other statements (the swap at L - 15, a ``READ`` against a strobe at
L - 7, ``POWER_SCALE``, ``LOOP_DELAY`` and ``STAT_SHIFT`` edges, the
``COMMIT`` read, BAD_ADDRESS in a window) held as given.

Hand-off views and SDCs
-----------------------

``write_timing_model`` makes arcs only against a clock that enters at a
pin, so the top's functional views had none on the 200 ORX and stream
pins. The views are now written from ``constraints/rcal_top.views.sdc``,
which holds the dividers' bypass muxes on ``clk_dp`` and gives each mux
the divider's delay from an SDF written in the same session, so that the
divided registers keep their clock arrival; the integration notes give
the multicycle relations to time the arcs with. The hand-off SDCs are
written for each mode and corner with every budget a number.
``flow/handoff/check_arcs.py`` fails on a port without its arcs (198 of
467 on the old views of the synthesized top) and
``flow/handoff/check_sdc.py`` on an SDC that sources a file (each of the
four constraint files). The views are nominal: the session drops the
derates, which ``write_timing_model`` leaves out in any case.

The strips beside the chain stack
---------------------------------

Top-20's first ECO route stopped on an M5 spacing marker between a via
stack in the 1.1 um strip under ``u_chain3`` and the chain's blockage.
The floorplan now closes M2 to M5 in the strips south and north of the
stack. Top-21's first ECO route (``5_4_eco``) ended in its first run with
no violation.

Runs of this round
------------------

The run began with the chain alone (``make chain-synth chain-report`` and
its detailed route) at ``a73b4b1``, since the chain's inputs were final,
and ``make signoff`` then ran in a clone of main in the same build folder.
It was stopped twice and started again after RTL changes of the top:
top-21a reached placement before a comment in ``rcal_window`` changed, and
top-21b its clock tree before the stream gate's three-period repair
(above). Every stage that a later invocation kept has the same committed
inputs as the last commit of the run, ``a8bfee2``, except one date: the
chain's last ECO session changed no cell and copied its input database,
which keeps the input's date, so each later ``make`` saw
``5_6_eco.odb`` older than ``5_6_eco_func.odb`` and would have run the
session, the chain's final stage, its views and the top's last sessions
again. Its date was set by hand to one second after ``5_6_eco_func.odb``;
the flow's copy is not fixed yet (below).

Chain-19 is chain-18's layout: every stage from synthesis to the final
views gave the same figures, and ``signoff run`` gave SIGNOFF PASS, 28
passed, with setup +2.1 ps at SS, hold +10.0 ps at FF, clock pin slew
29.9 ps, IR drop 0.34%, 28.4 mW and 52,632 cells, once beside the top's
flow and once in ``make signoff``. Its four ECO rounds each routed in the
first run.

Top-21's first sign-off, in ``make signoff``, failed on two checks::

    FAIL  electrical   slew/func/SS: 3 pins over; worst _44096_/Y 0.3243 ns (at most 0.32)
    FAIL  routing      rules/Min_Area/M1: 1 ... _42223_ at 201.789 102.375 um

The three pins are inverters that drive ``ld_data`` to the four chains.
``repair_design`` in the last electrical session judged them by its own
wire estimate and left them, and the final ECO stage's first version saw
them on its extraction at the same 324.3 ps and changed nothing. The
marker was the wire of net ``_42223_`` to the input of ``wire1305``, a
wire buffer that drove nothing and that the final stage removed after the
route. The scripted final ECO stage (``flow/rcal_top/eco_final.tcl``)
now removes such cells, drops the wires of the nets they leave, upsizes
the driver of every pin that its extraction shows over a limit (the three
inverters became INVx4 in one round) and routes the seven changed nets;
its route ended with no violation in its first run.

The second sign-off of top-21 passed every check but ``record``, whose
figures had moved with the new exceptions (14 against 12 recorded, 112
excepted endpoints against 108, and the new figure ``multicycles``).
The project's flat tables then stopped on a net without parasitics::

    flat_timing: no parasitics on the net of clkbuf_1_0_0_clk_dp_port_y/Y
    flat_timing: 1 drivers on nets have no or partial parasitics (limit 0)

A leaf buffer of the clock tree to the port registers had lost its loads
in the ECO sessions and kept a net with no load and no wire. The final
stage now detaches such standard-cell outputs (only this one), as the tree
builder's dummy loads are, and the final database, GDS and sign-off were
made again. A run with ``--record`` then wrote the new figures to
``runs/signoff.csv`` and gave SIGNOFF PASS (29 passed, ``record`` not
applicable in a recording run), and the sign-off of ``make signoff`` on
the same layout, reading the new record, gave SIGNOFF PASS with 30
passed. ``signoff run --release`` passed at both levels on these layouts
(chain-19: 28 passed; top-21: 30 passed). In the same own-checks run the divider
netlist simulation failed all 48 seeds: its testbench still expected the
dividers to restart at the fourth edge after ``rst_dp_n`` rises
("clk_half does not toggle" at the fourth edge, "clk_half rises unmarked,
and not at the restart" at the fifth), and now expects the fifth.

.. list-table::
   :header-rows: 1

   * - Figure (top-21, sign-off)
     - Value
   * - setup at SS
     - +16.3 ps, ``u_clock_reset.half_rst_n`` to ``u_chain0/rst_half_n``
   * - hold, both modes, at FF
     - +14.6 ps
   * - ``stream_open`` to ``cfg_ready``, output hold
     - +160.9 ps (SS), +79.1 ps (FF)
   * - shift-mode setup at SS (outputs at 3,000 ps)
     - +561.4 ps
   * - clock pin slew at TT
     - 44.5 ps, 0 of 5,462 pins over
   * - worst pin slew at SS
     - 317.9 ps (``_44089_/Y``, limit 320)
   * - static IR drop
     - 1.26% VDD, 1.55% VSS
   * - power in the workload
     - 178.5 mW
   * - mutants caught
     - 28 of 30, 18 of 20 in control
   * - coverage, lines and branches
     - 99.5% and 98.2%
   * - synthesized cells, placed cells
     - 46,199 and 55,715

The project's own checks on the final top-21
---------------------------------------------

With the divider testbench's restart edge corrected, the divider netlist
simulation passed all 48 seeds, and the scan shift simulation passed at
both levels. The flat clock-pair table fails one of its 20 rows::

    flat_timing: func  SS clk_dp   -> clk_dp   setup -4.7 hold 28.0
      u_clock_reset.half_rst_n$_SDFFE_PN0P_/QN -> u_chain0/u_stat.stat_valid$_SDFFE_PN0P_/D
    flat_timing: 1 clock pairs have negative slack

The path is the top's ``half_rst_n`` into chain 0's ``rst_half_n`` port
and on to the register that re-samples the record valid bit. Each level
meets its own share: the top's sign-off times the port at +16.3 ps
against the chain's view, and the chain's at +2.1 ps with its 300 ps
input budget. In the flat timing the two shares do not add up, by 4.7 ps
at SS. The other 19 rows are positive; the least hold is +6.4 ps (FF,
``clk_dp`` to ``clk_half``). The flat insertion and skew script passed:
insertion up to 479.7 ps at SS, skew 63.0 ps in the top (FF), 51.3 ps in
a chain (SS) and 75.1 ps across the hierarchy (SS). ``make handoff`` had
not finished when this record was written, so the hand-off views of part
4 have been written only from the synthesized top and the routed chain,
not from top-21.

Continuous integration
----------------------

``make ci`` on clean clones with an empty home folder, beside the run:
``07d1265``, 10 passed and 1 failed (the bench's 14 runs, above), 628 s;
``72e4182``, ``ci: 11 passed, 0 failed``, 616 s.

What was not run or not met
---------------------------

* The flat clock-pair table fails one row (-4.7 ps, above); top-21 is
  signed off by ``signoff run`` but not closed by the project's own
  checks, and the hand-off views of top-21 were not finished at this
  record.
* No single ``make signoff`` ran from a clean checkout: the layouts come
  from several invocations in one build folder (above), with one file date
  set by hand. The copy in ``flow/rcal_chain/eco_shift.tcl`` that keeps
  its input's date is not fixed.
* By the stage times of this build, one run would take about 3 h 20 min
  on this machine: the chain to its detailed route in about 30 min, the
  top from its floorplan to the electrical session on the routed chain's
  views in about 1 h 30 min, the last sessions, the final ECO stage and
  the layout in about 55 min, and the sign-off, own checks and hand-off
  in about 20 min beside each other. This is an estimate, not a timed run.
* The first ``make ci`` of the round failed (14 bench runs against the
  design check's 12); the bench was changed and ``make ci`` passed after.
* The weaknesses that the bench's authors reported stay open: the
  register model applies ``LOOP_DELAY`` and ``POWER_SCALE`` writes at the
  last data word of a command, and no run changes them while records or
  samples are checked; the reset model accepts every event one edge late,
  so a whole release one edge late would pass it; mutant 17 is caught by
  one trial only; the four-state reset check passes while the chain status
  block's assertions print 856 errors on unknown values.
* The hand-off SDCs time ports from the mean clock arrival; on the routed
  chain their port slacks differed from sign-off by up to 21 ps either
  way. The hand-off views are nominal.
* The integration notes' clock figures and feed points are those of
  release 1.0's layouts, not read again from top-21.

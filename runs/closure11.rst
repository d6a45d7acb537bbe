Closure, eleventh round: derated check arcs in the chain views, and one timed run
=================================================================================

Chain-19 with top-21 left one row of the flat clock-pair table negative:
functional setup at SS from ``clk_dp`` to ``clk_dp``, -4.7 ps, from the
top's ``half_rst_n`` through chain 0's ``rst_half_n`` port to the register
that re-samples the record valid bit. The top alone met the same path by
+16.3 ps. This round finds the cause in the chain's timing views, repairs
it in the flow, and runs ``make signoff`` once from a clean checkout.

The chain views' check arcs
---------------------------

Flat, the path gives the chain 257.3 ps from the port to the register's
D pin, against 279.1 ps of clock from the chain's ``clk_dp`` pin to the
register, with the late derate on the data and the early derate on the
clock::

    924.6   v u_chain0/input94/A (at the port)
   1181.9   v u_chain0/u_stat.stat_valid$_SDFFE_PN0P_/D
   1210.6   ^ u_chain0/u_stat.stat_valid$_SDFFE_PN0P_/CLK
    -18.3   library setup time
     -4.7   slack (VIOLATED)

The chain's slow view gives the port a setup arc of -34.69 ps (rising)
and -31.68 ps (falling): the same paths without the derates.
``write_timing_model`` leaves the SDC's derates out, and the top's own
``set_timing_derate`` reaches only a view's delay arcs (clock to output),
not its setup and hold arcs, so the top timed every path into a chain
against nominal chain delays. Timed from the port at the clock edge in
the chain's own session, the worst slacks with and without the derates
differ by up to 26.5 ps of setup (``rst_half_n``) and 24.8 ps of hold
(``ld_data[8]``) at SS, and by 16.9 and 16.8 ps at FF. Paths out of a
chain are timed through the views' clock-to-output arcs, which the top's
derates reach, and their flat rows were positive.

``flow/common/view_derates.tcl`` now adds that difference to each input's
setup and hold arc, for each transition, in every chain view that the
top's flow and sign-off read (``flow/rcal_chain/views.tcl`` and
``flow/rcal_top/chain_views.tcl``). It first checks that the nominal
slacks give the view's arcs: every setup arc plus its nominal slack must
be one value for all 252 arcs (788.8 ps, the period less the setup
uncertainty), and likewise for hold (-8.0 ps). On chain-19's final layout
all 504 arcs matched at SS, TT and FF. A scratch session of the same
steps, with one arc of the written view changed by 1 ps, stopped::

    view_derates: setup_rising arcs and nominal slacks disagree by 1.000 ps (788.800 to 789.800)

The hand-off views of the chain stay nominal. The top's functional
hand-off views read the chain views above, so their arcs into a chain
hold the chain's derates (the integration notes say so).

The top's flow on the derated views
-----------------------------------

The ``rst_half_n`` path stayed the top's worst path through placement and
the tree, and the repairs then cleared it:

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - top-21, nominal views
     - top-22, derated views
   * - clock tree setup repair, end
     - -7.4 ps (``u_chain0/rst_half_n``)
     - -34.3 ps (``u_chain0/rst_half_n``)
   * - global route repair, end
     - -5.7 ps (``u_chain0/rst_half_n``)
     - +11.4 ps (``u_packet.rpt_data[14]``)
   * - first routed setup session, end
     - +6.5 ps
     - +10.2 ps
   * - last setup session, ``clk_dp`` setup
     - +17.7 ps
     - +51.1 ps

The worst setup path of top-22 at sign-off is a chain's status word into
the packet handler (``u_chain2/sts_rdata[2]`` to ``u_packet.rpt_data[2]``,
+10.0 ps), a chain-to-top path whose flat slack is +17.9 ps.

Other changes of the round
--------------------------

* The four-state reset check passed on its closing line while the chain
  status block's assertions printed 856 errors. It now fails on any
  simulation line but the testbench's own, on an unknown compiler note and
  on a ``vvp`` exit status other than 0; on the RTL before the change it
  failed with the 856 errors. They were four-state pessimism: the read
  address that the status block decodes comes from ``word_address`` and
  ``read_addr`` in the packet handler, which have no reset and stay
  unknown until the first command, also with every data input at 0. The
  bank and select assertions now run only when the decoded address is
  known; in the four-state run, which takes no command, they check
  nothing. Synthesis defines ``SYNTHESIS``, so the netlists do not change.
* The bench's reset model kept a second copy of its state one edge late
  and failed only when neither copy matched the ports, so a whole release
  one edge late passed all 12 runs. It now checks every event at its edge;
  on a copy of the RTL with the ``rst_dp_n`` release one edge late, all 12
  runs fail. The register model applies ``LOOP_DELAY`` and
  ``POWER_SCALE`` at the interface's edges, and ``loop_delay`` changes
  both while a window counts; copies of the RTL with either one edge late
  fail that run.
* The chain's ECO round that changes no cell copies the round before
  with the current date, so that ``make`` does not run it again. In this
  run ``5_6_eco.odb`` was written at 23:33:24, after ``5_6_eco_func.odb``
  (23:32:11), and no date was set by hand.

The timed run
-------------

``make signoff`` ran once on a clean clone of ``789541a`` into an empty
build folder, on this machine, with the thread counts of the Makefile::

    make signoff took 15512.55 s
    rc=0

That is 4 h 19 min, within the aim of about five hours; the stage times
are in `stage_times_round11.rst <stage_times_round11.rst>`_. Every ECO
route ended in its first run at both levels. The chain's final DEF and
netlist are chain-19's byte for byte (chain-20 is chain-19's layout); the
top is a new layout, top-22. Its 55,740 placed cells are the final DEF's
components other than fillers and taps.

.. list-table::
   :header-rows: 1

   * - Check (``make signoff`` of ``789541a``)
     - Result
   * - chain sign-off
     - SIGNOFF PASS, 28 passed (chain-20)
   * - top sign-off
     - SIGNOFF PASS, 30 passed (top-22, ``levels`` on chain-20's report)
   * - divider netlist simulation
     - PASS, 48 seeds, 9 started with the dividers out of phase
   * - scan shift simulation
     - PASS at the chain and through the top
   * - flat clock-pair table
     - PASS, 20 of 20 rows; least setup +2.1 ps (func SS, ``clk_dp``, inside chain 1), least hold +7.2 ps (func FF, ``clk_half``, ``orx1_data[3]``)
   * - flat insertion and skew
     - PASS; SS insertion up to 475.0, 477.4 and 472.7 ps, skew 53.5 ps in the top, 51.3 ps in a chain, 72.7 ps across
   * - ``make handoff``
     - every view and SDC written; ``check_arcs.py`` and ``check_sdc.py`` passed on each

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-21
     - top-22
   * - setup at SS
     - +16.3 ps (view without derates)
     - +10.0 ps (``u_chain2/sts_rdata[2]`` to ``u_packet.rpt_data[2]``)
   * - hold, both modes, at FF
     - +14.6 ps
     - +15.6 ps
   * - shift-mode setup at SS
     - +561.4 ps
     - +566.5 ps
   * - worst pin slew at SS
     - 317.9 ps
     - 319.6 ps (``_44093_/Y``, limit 320)
   * - clock pin slew at TT
     - 44.5 ps
     - 47.7 ps, 0 of 5,462 pins over
   * - static IR drop
     - 1.26% VDD, 1.55% VSS
     - 1.26% VDD, 1.55% VSS
   * - power in the workload
     - 178.5 mW
     - 178.5 mW
   * - flat clock-pair table, func SS ``clk_dp``
     - -4.7 ps
     - +2.1 ps

Sign-off at the head of the round
---------------------------------

The four-state check, the assertion guard and the bench changes came
after ``789541a``. ``signoff run`` on the same layouts at ``b007d1c``
gave SIGNOFF PASS at both levels (chain: 28 passed; top: 30 passed), with
the same timing, power and mutant figures (chain 30 of 30, 18 of 20 in
control; top 28 of 30, 18 of 20 in control) and branch coverage of 98.0%
(chain, 99 of 101) and 98.2% (top, 673 of 685). ``signoff run --release``
at ``b007d1c`` on the same layouts passed at both levels (chain: 28
passed; top: 30 passed).
``make ci`` on a clean clone of ``b007d1c`` with an empty home folder:
``ci: 11 passed, 0 failed``, 977 s.

What was not run or not met
---------------------------

* ``runs/signoff.csv`` still holds the figures of chain-17 and top-21;
  no recording run was made this round, and the ``record`` check passed
  against it at both levels.
* The chain's hand-off views stay nominal; only the views that the top's
  flow and sign-off read carry the derated check arcs.
* The margins stay thin: the worst pin slew is 319.6 ps against 320, the
  chain's setup +2.1 ps, and the flat table's least hold +7.2 ps.
* The new pin guard of the bench and its two "written again before the
  last write took effect" checks were seen to fail only for the pin
  guard; no run writes a setting twice so fast. The one-edge reset
  pulses of ``reset_edge`` were not shown failing on their own, since the
  late-release copies already fail at the power-up reset.
* The interface measurements of the tenth round used a probe bench that
  is not kept.

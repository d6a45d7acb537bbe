Top on the routed chain views (top-7 to top-9)
==============================================

These runs take the top RTL of ``6def47f`` in build folder ``rcal_top``
against the views of the routed chain. Floorplan, grid, scan and placement
(top-7) were made with the views of the chain's routed database before its
ECO; the clock tree and everything after use the hand-off views of the
chain's final block. The abstracts of the two are the same file apart from
their header, and the chain's clock insertion differs by 0.7 ps (299.4
against 298.6 ps at SS). Stages ran with 6 threads, detailed routing with 7.

top-7: placement, and a clock tree stopped at repair
----------------------------------------------------

Placement, with the scan enable and test mode now freed for
``repair_design`` (895 buffers in 326 nets, the scan enable tree among
them)::

    Placed cells 48433, SLVT 18.1%
    launch    capture      wns_ps     tns_ps  worst path
    clk_dp    clk_dp         32.1        0.0  u_chain2/tx_out_data[21] -> tx_out2_data[21]
    clk_dp    clk_half       35.1        0.0  u_window.stat_shift[6]$_DFFE_PP_/QN -> u_window.shift_taken[0]$_DFFE_PP_/D
    clk_dp    clk_qtr        23.0        0.0  u_chain2/sts_rdata[33] -> u_packet.rpt_data[15]$_SDFFCE_PN0P_/D

Every pair was positive. After the clock tree and setup repair at SS the
worst path was -124.1 ps into both dividers' next state, from
``divider_rst_n``: the tree had delayed that register with the other west
registers to 545 ps, while the dividers it releases are clocked at the root
(58 ps), and its path runs to the column's logic and back (about 400 ps)::

      544.7 ^ u_clock_reset.divider_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      953.8 ^ u_clock_reset.u_qtr_divider.qtr_state$_SDFFE_PN0N_/D (DFFHQNx2_ASAP7_75t_R)
      829.6   data required time
     -124.1   slack (VIOLATED)

The register now stays on the root with the dividers.

top-8: clock tree with the release register on the root
-------------------------------------------------------

The divider paths were met; TX out then missed by 36.9 ps at SS after
setup repair (56 endpoints, all ``tx_out*``). The chains' registers were
clocked 104 ps after the register that the port budgets count from
(``half_phase``, at 530 ps): the tree had balanced the chains on the mean
of their view's shortest and longest clock paths, and the shortest is the
chain's divider flip-flop at its pin (0.05 ps), so the estimate put the
chains' registers 150 ps earlier than they are. The chains are now
balanced on the longest path (299.4 ps); the chain's sign-off run gives its
mean register arrival as 294 ps at SS.

top-9: clock tree, hold in both modes, global route
---------------------------------------------------

After balancing (SS, placement parasitics, ps)::

    After balancing clk_dp      567.6
    After balancing clk_half    538.9
    After balancing clk_qtr     537.1
    After balancing chains      487.4
    After balancing root        555.3
    After balancing port        528.9

Setup at SS after repair, hold at FF after the functional hold stage and
after the shift-mode hold stage (new; 248 hold buffers in top-7's trial of
it)::

    Stage 4_2_setup, corners slow     clk_dp +24.6, clk_half +15.4, clk_qtr +24.1
    Stage 4_3_hold, corners fast      clk_dp +3.7, clk_half +0.6, clk_qtr +1.0
    Stage 4_4_hold_shift, corners fast  scan_clk +2.0

Global route: overflow 0 on every layer (M2 46.0% used, M3 41.3%),
578,135 um of wire, 53,191 nets; setup at SS on the routed estimate
+6.4 ps (``clk_dp``), +5.6 ps (``clk_half``), +34.5 ps (``clk_qtr``).

Detailed routing: 0 violations (1,517 s with 7 threads), extraction 25 s.
At SS with the extracted wires, before any ECO: setup -4.4 ps on
``clk_dp`` (one endpoint), +5.6 ps ``clk_half``, +62.2 ps ``clk_qtr``.

The first ECO, in a slow setup session and a fast hold session, brought
setup at SS to +8.8 ps (88 buffers in 69 nets for slew, 106 changed
cells) and then found 568 hold endpoints at FF (worst -132.8 ps on
``clk_dp``, 492 endpoints on ``clk_half``), mended by 1,087 hold buffers.
Routing the changes ended with 0 violations and 0 antenna violations. The
final figures then showed -387.7 ps of setup at SS: the fast-corner
session had put 25 hold buffers on the half divider's state net, which
feeds both the column's registers (which wanted the hold) and, through the
column, the quarter divider's next state::

      65.7 ^ u_clock_reset.u_half_divider.half_state$_SDFF_PN0_/CLK
     207.3 v u_clock_reset.u_half_divider_state_buffer/Y
     235.4 v hold4818/Y (BUFx2_ASAP7_75t_R)
           ... 23 more hold buffers ...
    1225.2 ^ u_clock_reset.u_qtr_divider.qtr_state$_SDFFE_PN0N_/D
    -387.7   slack (VIOLATED)

A full sign-off run of that layout (build folder ``signoff-top9-eco1``)
also showed: two drivers on each of the top's own scan outputs, left by
the scan stage; twelve unlisted crossings from ``scan_in`` into the chains;
clock pin slew up to 139 ps at TT (162 of 5,457 pins, limit 60); eight
scan outputs without an output delay; IR drop 4.93% on VDD at
``u_fitter.u_sram1`` (limit 2%); 64 fitter registers whose next state the
``rtl`` check found different from the RTL; and hold misses in the shift
mode at input ``slot_strobe``. DRC, LVS (metal traced to pins), gatesim
(16 of 16), power (173.7 mW), routing and macros passed.

A second try of the hold session with both corners loaded found 1,171
endpoints (the divided clocks' latencies mix the corners) and stopped at
-120.7 ps; it was stopped before routing.

top-10: hold with the setup-critical nets kept out
--------------------------------------------------

A session between the two lists the nets on every path with under 150 ps
of setup slack at SS and on every path into the root-clocked registers
(890 nets), and the fast-corner hold session leaves them untouched. It
inserted 1,466 hold buffers and stopped at -53.4 ps on ``qtr_phase``,
whose path is on the list; routing 883 nets again ended with 0 violations
and 0 antenna violations (981 s). The final stage then removed 32 cells
that drove nothing: the tie and buffer on each of the top's eight own scan
outputs, and also the clock tree builder's dummy load cells
(``clkload*``), which it was not meant to touch; their clock wires stay as
stubs. Figures of the final database, one corner a session::

    Stage 6_final_slow   clk_dp setup -51.2 (5), hold -29.1 (1); clk_half setup +3.7, hold -14.7 (1); clk_qtr +53.4, +12.1
    Stage 6_final_fast   clk_dp hold -52.2 (1); clk_half hold -17.2 (10); clk_qtr hold -7.9 (1)

The picture is ``rcal_top_routed.png``.

The final stage was then run again, keeping the clock tree's dummy loads:
the first sign-off run of top-10 had found 16 M1 minimum-area violations
on the clock wires left where they had stood. Removing only the scan
outputs' tie and buffer (16 cells), the figures are::

    Stage 6_final_slow   clk_dp setup -50.8 (5), hold -29.1 (1); clk_half setup +3.3, hold -14.7 (1); clk_qtr +54.5, +12.1

``signoff run signoff/rcal_top.toml --record`` on that layout (build
folder ``signoff-top-full``, chain views of chain-9) passed 22 checks, DRC
(the kit's deck, 1,191 s), LVS (metal traced to pins), routing,
structure, crossings, equivalence, gatesim (16 of 16), power (173.8 mW,
each chain counted at its own 27.2 mW), macros, grid, sdc, exceptions,
coverage and mutants among them, and failed:

* slack: setup -50.8 ps at SS (``u_clock_reset.u_half_divider.half_state``
  to ``u_loader.ld_valid[2]``, 5 of 12,317 endpoints); hold -29.1, -43.1
  and -52.2 ps at SS, TT and FF in the functional mode (``qtr_state`` to
  ``qtr_phase``, the path kept from the hold repair); hold -50.1 ps at SS
  in the shift mode at input ``slot_strobe`` (24 endpoints) and up to 101
  endpoints at FF in that mode. The ECO repairs hold in the functional
  mode only.
* electrical: 7 pins at up to 325.9 ps against 320 at SS.
* clocks: clock pin slew 139.4 ps at TT against 60 (162 of 5,457 pins).
* constrained: the chains' scan outputs that pass through the top, eight
  without an output delay in the functional mode and unclocked in the
  shift mode (the chain's views are written from its functional mode).
* ir: 4.93% on VDD and 4.58% on VSS at ``u_fitter.u_sram1`` against 2%.
* rtl: 64 fitter registers (``u_fitter.u_datapath.back[1][*]``) whose next
  states differ from the RTL, and 32 without a partner; the final netlist
  is proved equal to the synthesized one.
* levels: the chain's own run is OPEN, not PASS.

The project's own checks on the final netlists of both levels: the
divider netlist simulation passed (48 seeds, 17 starting with the
dividers out of phase); the chain's scan shift simulation passed; the
top's stopped at its netlist trace; the flat timing and clock scripts
stopped, as they must, on 1,152 top drivers without parasitics in the top's
final SPEF. The causes of the last three were not found in this session.

Run again without ``--record`` once the pending rows were written (they had
been added while the first run was going, after its slack and other checks
had already been judged), the same layout gave SIGNOFF OPEN: 23 checks
passed (``record`` among them, within 2% of ``runs/signoff.csv``) and
rtl, ir, slack, clocks, electrical, constrained and levels open, with the
same figures.

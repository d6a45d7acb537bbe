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

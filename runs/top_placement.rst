Top placement at 813.8 ps
=========================

top-1
-----

The top was synthesized with the four chains as hardened blocks (an
abstract and a slow-corner timing model written from chain-3's placed
database), floor-planned with the chains stacked north to south, the
eight accumulator SRAMs beside their chains and the fitter's two at the
south end, and placed with its own eight scan chains. The slack by clock
pair::

    launch    capture      wns_ps     tns_ps  worst path
    clk_dp    clk_dp       -101.3     -535.2  u_chain0/scan_out[2] -> scan_out[2]
    clk_dp    clk_half      -90.2     -341.6  u_chain3/sts_shift[1] -> u_window.shift_taken[2]
    clk_dp    clk_qtr        19.5        0.0  u_chain0/sts_rdata[20] -> u_packet.rpt_data[2]
    clk_half  clk_half       18.4        0.0  u_accumulator1.update_bin[2] -> SRAM wdata_in[63]
    clk_qtr   clk_dp         -7.1      -12.7  u_packet.refit_mode -> u_chain0/ld_raddr[4]

The two worst pairs have plain causes:

* ``scan_out`` of a chain reaches the top's south pins across the whole
  die within the functional output budget of 410 ps. In ``func`` the scan
  outputs carry no data, so their budget belongs to ``shift`` alone.
* ``sts_shift`` leaves a chain from its settings register and feeds the
  window bound in the ``clk_half`` domain of the column directly. It needs
  a phase-qualified ``clk_dp`` register at the top before the window logic.

Both are left for the next change, so the top is not yet within 41 ps.

top-2
-----

The same scripts, with the clock root (root mux, dividers and the
``clk_dp`` reset synchronizer) held beside the ``clk_dp`` pin during
global placement, on the RTL that serves shadow-table reads. The outline is
409.86 by 273.24 um (3:2), set by the placed chain of 341.2 by 34.02 um.
The column is 59.78 um wide at 49.7% (7,921 um2 of cells and SRAMs), the
channels 9.84 um and 12.0 um::

    launch    capture      wns_ps     tns_ps  worst path
    clk_dp    clk_dp       -101.0     -514.4  u_chain0/scan_out[2] -> scan_out[2]
    clk_dp    clk_half     -149.6     -581.0  u_chain3/sts_shift[1] -> u_window.shift_taken[1]
    clk_dp    clk_qtr         9.5        0.0  u_chain0/sts_rdata[35] -> u_packet.rpt_data[30]
    clk_qtr   clk_dp        -13.8      -15.1  u_clock_reset.u_qtr_sync.rst_out_n -> u_chain2/ld_valid

Holding the clock root beside its pin removed the failures on the chains'
``rst_dp_n`` (-68 ps before). The remaining groups are the two above and
the reset gating of ``ld_valid``, which is combinational after a
synchronizer in the column, far from the chains. All three are RTL or
constraint changes, not placement settings.

.. list-table::
   :header-rows: 1

   * - Pair
     - top-1 (ps)
     - top-2 (ps)
   * - ``clk_dp`` to ``clk_dp``
     - -101.3
     - -101.0
   * - ``clk_dp`` to ``clk_half``
     - -90.2
     - -149.6
   * - ``clk_qtr`` to ``clk_dp``
     - -7.1
     - -13.8

top-3
-----

An earlier floorplan trial with a soft blockage over the channels between
the chains stopped in global placement::

    Error: place.tcl, 66 GPL-0305

The placer diverged, so the channels are left open and some of the top's
logic lies in them (visible in the picture). Hold, the clock tree and the
IR drop were not run in any top run.

top-4
-----

The top RTL of commit ``99eccad`` (reset pins on plain ``clk_dp``
synchronizers, the statistics valid flags, ``sts_shift`` registered before
the window bound, ``ld_valid`` without a gate) was placed against the
resized chain (222.05 by 47.52 um, views written from its placed database)
in build folder ``top-final``::

    Outline 311.850 x 207.900 um, column 80.84 um wide from x = 231.01 (at least 59.28)
    Channels 4.43 outer, 6.59 middle; stack needs 207.36 um, area needs 205.53 um
    Column utilization 49.1% (8051 um2 of cells and SRAMs in 16406 um2)

    launch    capture      wns_ps     tns_ps  worst path
    clk_dp    clk_dp       -173.7     -749.4  u_clock_reset.divider_rst_n$_DFF_P_/QN -> u_chain3/rst_dp_n
    clk_dp    clk_half       23.3        0.0  u_window.stat_shift[6]$_DFFE_PP_/QN -> u_window.shift_taken[3]$_DFFE_PP_/D
    clk_dp    clk_qtr        19.6        0.0  u_chain0/sts_rdata[13] -> u_packet.rpt_data[13]$_SDFFCE_PN0P_/D
    clk_qtr   clk_dp        194.7        0.0  u_packet.refit_mode$_SDFFE_PN0P_/QN -> u_chain3/ld_raddr[1]

The three causes of top-2 are gone: ``clk_dp`` to ``clk_half`` went from
-149.6 to +23.3 ps, ``clk_qtr`` to ``clk_dp`` from -13.8 to +194.7 ps, and
the scan outputs are no longer budgeted in the functional mode. A new one
took their place. The chain's timing view gives its ``rst_dp_n`` port 407 ps
of setup, because that reset reached every register of the chain through
its buffer tree, and the top's ``divider_rst_n`` drove all four chains from
the column::

      509.0 v rebuffer1542/Y (BUFx24_ASAP7_75t_SL)
      555.3 v u_chain3/rst_dp_n (rcal_chain)
     -407.2  381.6   library setup time
     -173.7   slack (VIOLATED)

Commit ``6def47f`` registers the reset once at each chain's port and
drives the ports from the synchronizer one edge earlier, so every divider
still leaves reset on the same edge and the long wire to each chain gets a
whole cycle.

top-5
-----

The top RTL of ``6def47f``, against the chain of chain-5, stopped in the
scan stage's rough placement, which only spreads the cells so that the scan
chains can be stitched by location::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The overflow fell to 0.56 near iteration 300, the wirelength then jumped
forty times near iteration 600, and the overflow climbed back to 0.99 while
the density penalty grew without bound. A second try in the same session,
with the channels open or with the placement stage's settings, diverged at
once, which is expected when the first try leaves positions that are not
numbers. The same netlist against the older chain views (top-test) diverged
the same way, so the cause lies in the new netlist, whose only change is
the reset net to the chains. That net now joins the synchronizer to the four
chains' ``rst_dp_n`` pins at their west ends and to ``divider_rst_n``. It is
not yet known why this stops the placer; the cause must be found before the
top can be placed on the final RTL. The placed figures of the top therefore
stay those of top-4.

top-6
-----

The scan stage's rough placement of top-5 was run again on the same
netlist and floorplan (build folder ``top-final``, chain views from the
placed chain) in three ways, each stopped or finished by its own outcome:

* channels blocked, stopped at an overflow of 0.30: converged, every cell
  in the column or the channels' mouths;
* channels open, to the stock overflow of 0.10: converged, 18 of 47,010
  cells in the channels and none in the west strip;
* channels blocked, to 0.10 (the committed stage): diverged (GPL-0305) at
  an overflow of 0.22, as in top-5.

So the divergence comes from the hard channel blockages in the last part of
the spreading, not from the reset net. The scan stage only needs positions
to stitch the chains by, so it now places with the channels open. The
placement stage keeps its blockages (it pads the cells and is routability
driven) and converged with them. A variant of the placement stage with the
channels open also converged; it was not taken further.

The scan stage then stitched 5,449 flip-flops into eight chains of 681 or
682. The placement stage gave, at the slow corner before the clock tree::

    Placed cells 48358, SLVT 18.1%

    launch    capture      wns_ps     tns_ps  worst path
    clk_dp    clk_dp         20.3        0.0  u_chain0/tx_out_data[8] -> tx_out0_data[8]
    clk_dp    clk_half       35.1        0.0  u_window.stat_shift[6]$_DFFE_PP_/QN -> u_window.shift_taken[0]$_DFFE_PP_/D
    clk_dp    clk_qtr        21.1        0.0  u_chain0/sts_rdata[30] -> u_packet.rpt_data[30]$_DFFE_PP_/D
    clk_half  clk_dp        477.0        0.0  u_orx_capture0.orx_data[8]$_DFF_P_/QN -> u_chain0/orx_data[8]
    clk_half  clk_half      227.6        0.0  u_accumulator3.u_corr_sram.u_macro/rdata_out[32] -> u_accumulator3.u_corr_sram.u_macro/wdata_in[63]
    clk_half  clk_qtr       356.2        0.0  u_accumulator2.read_written$_SDFFE_PN0P_/QN -> u_fitter.u_inputs.sum[23]$_DFFE_PP_/D
    clk_qtr   clk_dp        240.7        0.0  u_packet.refit_mode$_SDFFE_PN0P_/QN -> u_chain3/ld_raddr[4]
    clk_qtr   clk_half     1051.6        0.0  u_packet.window_start$_SDFF_PP0_/QN -> u_window.records_left[12]$_SDFFE_PN0P_/D
    clk_qtr   clk_qtr       180.6        0.0  u_fitter.u_datapath.operand_b0[10]$_SDFF_PP0_/QN -> u_fitter.u_datapath.u_lane0.product_1[46]$_DFF_P_/D

Every clock pair has positive slack, the worst +20.3 ps on ``clk_dp``. The
reset into the chains' ``rst_dp_n`` ports, -173.7 ps in top-4, is no longer
among the worst paths. The floorplan is that of top-4: outline 311.850 x
207.900 um, column 80.95 um wide, column utilization 49.0% at the start.
The picture is ``rcal_top_placed.png``.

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

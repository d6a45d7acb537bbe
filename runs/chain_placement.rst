Chain placement at 813.8 ps
===========================

The chain partition was taken from synthesis to detailed placement three
times while its RTL was completed. All runs use the committed floorplan
(60% starting utilization), the power grid on M1 to M5, scan replacement
and stitching into four chains, and repair at the slow corner.

chain-1
-------

The first complete RTL, synthesized with the platform's ABC script, placed
with a worst slack of -412 ps on ``clk_dp``. Every failing endpoint lay
in a multiplier stage::

    u_tx.u_multiply.low_q_gain_i[25]$_DFF_P_/D  760.86 1172.85 -411.99 (VIOLATED)
    u_tx.u_interp.low_q[26]$_DFF_P_/D           760.67 1172.38 -411.71 (VIOLATED)
    u_tx.u_index.product_high[38]$_DFF_P_/D     760.78 1171.02 -410.24 (VIOLATED)

The 8 by 18 partial products took 1,170 ps against 760 ps available. The
mapping, not the RTL's stage split, was the cause: without ABC the adder
trees of the products are mapped as written.

chain-2 and chain-3
-------------------

Synthesis changed to ``ABC_AREA = 1``, whose script maps for delay
against the clock period, with an empty adder map. The statistics
reference was also moved to the uncorrected input sample, which removed a
32 by 16 multiplier. Placement density went from 0.68 to 0.78, a second
setup repair follows legalization, and SLVT cells with over 200 ps of
slack go back to LVT. chain-3 placed with::

    Cells 53698, area 6570.4 um2, utilization 61.9%, SLVT 17.3%
    clock        worst_ps     wns_ps       tns_ps    failing
    clk_dp           -3.6       -3.6         -7.1          2
    clk_half        170.6        0.0          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - chain-1
     - chain-3
   * - synthesized cells
     - 46,086
     - 52,368
   * - WNS on ``clk_dp`` (ps)
     - -412.0
     - -3.6
   * - SLVT share after placement
     - 26.4%
     - 17.3%

The remaining two endpoints are in the interpolation multiply (fraction
times step in one stage). Identical settings gave from +7 to -3.6 ps
depending on the starting placement, so the stage needs splitting in the
RTL to leave margin for the clock tree. Timing-driven global placement
was not used because it stops inside the timer on this build. Hold was not
checked, since no clock tree is built yet.

The chain holds 52,368 cells at 16 knots, twice the estimate of 26,000.
The block's outline therefore follows the placed chain (323.4 by 34.0 um
at 60%) rather than the first size of 160 by 34 um.

chain-4
-------

With ``NUM_KNOTS`` at 12, records gated on a valid reference and the
interpolation rewritten, the chain was placed again (build folder
``chain-dev``). The first interpolate cycle now compresses the fraction's
partial products and the base into carry-save rows without a carry
propagation, and the second adds them with a parallel-prefix adder::

    Cells 51422, area 6266.0 um2, utilization 61.0%, SLVT 10.9%
    clock        worst_ps     wns_ps       tns_ps    failing
    clk_dp           20.2        0.0          0.0          0
    clk_half        319.6        0.0          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - chain-3
     - chain-4
   * - synthesized cells
     - 52,368 (K = 16)
     - 50,710 (K = 12)
   * - interpolate cycle 1, slack (ps)
     - -3.6
     - +84.3
   * - interpolate cycle 2, slack (ps)
     - not split
     - +55.6
   * - WNS on ``clk_dp`` (ps)
     - -3.6
     - +20.2, the repair margin

The worst endpoints now sit at the 20 ps margin that repair aims for, spread
over the output port, the table stage and the multiply. Setting
``NUM_KNOTS`` from 16 to 12 removed only about 1,000 cells, because the
knot table is a small part of the chain: the TX and statistics multipliers,
mapped for delay at 1228.8 MHz, are most of it. The chain therefore stays
about twice its estimate at every allowed K.

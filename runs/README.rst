Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 25 ps setup uncertainty,
scan flops in and placement parasitics, before the clock tree. Hold,
overflow and DRC count come only after the clock tree and routing, so they
are not yet measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - chain-1
     - ``rcal_chain``
     - detailed placement
     - -412.0
     - -344,892
     - not run
     - not run
     - not run
     - 46,939
     - 5,983
   * - chain-2
     - ``rcal_chain``
     - detailed placement
     - -57.5
     - -40,294
     - not run
     - not run
     - not run
     - 53,497
     - 6,541
   * - chain-3
     - ``rcal_chain``
     - detailed placement
     - -3.6
     - -7.1
     - not run
     - not run
     - not run
     - 53,698
     - 6,570
   * - top-1
     - ``rcal_top``
     - detailed placement
     - -101.3
     - -889.5
     - not run
     - not run
     - not run
     - see top-1
     - see top-1
   * - top-2
     - ``rcal_top``
     - detailed placement
     - -149.6
     - -1,110.5
     - not run
     - not run
     - not run
     - 45,254
     - 7,921 with SRAMs
   * - top-3
     - ``rcal_top``
     - global placement (stopped)
     -
     -
     - not run
     - not run
     - not run
     -
     -

The records:

* `chain placement <chain_placement.rst>`_ (chain-1 to chain-3)
* `top placement <top_placement.rst>`_ (top-1 to top-3)

Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 25 ps setup uncertainty
and scan flops in. Up to placement it uses placement parasitics before the
clock tree; for a routed run it uses the extracted wires with the clock tree
propagated. Hold is at the fast corner and only measured once a clock tree
is built; overflow and DRC count only once routed.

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
   * - chain-4
     - ``rcal_chain``
     - detailed placement
     - +20.2
     - 0
     - not run
     - not run
     - not run
     - 51,422
     - 6,266
   * - chain-5
     - ``rcal_chain``
     - detailed routing (ECO stopped)
     - -36.4
     - not read
     - -0.1
     - 0
     - 0
     - 53,585 (before fill)
     - not read
   * - top-4
     - ``rcal_top``
     - detailed placement
     - -173.7
     - -749.4
     - not run
     - not run
     - not run
     - 46,491 (synthesis, own cells)
     - 8,051 with SRAMs
   * - top-5
     - ``rcal_top``
     - scan stage (stopped)
     -
     -
     - not run
     - not run
     - not run
     - 46,505 (synthesis)
     -
   * - top-6
     - ``rcal_top``
     - detailed placement
     - +20.3
     - 0
     - not run
     - not run
     - not run
     - 48,358 (placed, own cells)
     - 51,048 with chains and SRAMs

The records:

* `chain placement <chain_placement.rst>`_ (chain-1 to chain-4)
* `chain routing on the final RTL <chain_final.rst>`_ (chain-5)
* `top placement <top_placement.rst>`_ (top-1 to top-6)

Hand-off views
--------------

You receive the block as two folders of views, ``rcal_top`` for the block and ``rcal_chain`` for its partition, which ``make handoff`` writes from the final layouts of one revision. Each folder holds the layout, an abstract, the netlist, the parasitics, the SDC of each mode and a timing view of each mode at the SS, TT and FF corners. Beside the two folders lie the flat clock-pair table and the flat clock figures of the same layouts, which time the chains' registers together with the top's. You place only ``rcal_top``. The chain's folder is there for a flat analysis of your own and for checks inside the block. A ``work`` folder beside them holds the sessions' logs and the SDCs without port drivers, and is no part of the hand-off.

Every timing view is written by OpenROAD's ``write_timing_model`` in a session of its own, with one corner and one mode loaded. A session with several corners would give every view the slow corner's clock to output, which hides hold at your level. The views are written from the mode's SDC without its ``set_driving_cell`` line, because the model would otherwise count that driver into every arc, the clock's too. In your timing, your own cells drive the block's pins. The top's functional views time each chain through the chain's final functional view of the same corner, and its shift views through the chain's shift view of the same corner.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Corner and mode
     - Notes
   * - ``rcal_chain/rcal_chain.gds``
     - the chain's GDS step (``make chain-final``), copied
     - all
     -
   * - ``rcal_chain/rcal_chain.lef``
     - ``flow/handoff/abstract.tcl``, ``write_abstract_lef`` on the final database
     - all
     - M1 to M5 obstructed whole, as in the abstract that the top was built with
   * - ``rcal_chain/rcal_chain.v``
     - the chain's final stage, ``flow/rcal_chain/final.tcl``, copied
     - all
     -
   * - ``rcal_chain/rcal_chain.spef``
     - ``flow/handoff/chain_parasitics.tcl``
     - SS, TT and FF
     - one extraction for all three corners
   * - ``rcal_chain/rcal_chain.func.sdc``
     - the chain's functional constraints, copied
     - func
     - with the port drivers
   * - ``rcal_chain/rcal_chain.shift.sdc``
     - the chain's shift constraints, copied
     - shift
     - with the port drivers
   * - ``rcal_chain/rcal_chain_func_ss.lib``, ``rcal_chain_func_tt.lib``, ``rcal_chain_func_ff.lib``
     - ``flow/handoff/chain_timing.tcl``
     - func at SS, TT and FF
     -
   * - ``rcal_chain/rcal_chain_shift_ss.lib``, ``rcal_chain_shift_tt.lib``, ``rcal_chain_shift_ff.lib``
     - ``flow/handoff/chain_timing.tcl``
     - shift at SS, TT and FF
     - ``scan_clk`` enters at the ``clk_dp`` pin
   * - ``rcal_top/rcal_top.gds``
     - the top's stream step (``make top-gds``), copied
     - all
     - the chain's layout in each of the four instances, and an empty cell for each register file, which has no layout in the kit
   * - ``rcal_top/rcal_top.lef``
     - ``flow/handoff/abstract.tcl``, ``write_abstract_lef`` on the final database
     - all
     - M1 to M9 obstructed whole, with the VDD and VSS pins on the M9 straps
   * - ``rcal_top/rcal_top.v``
     - the top's final stage, ``flow/rcal_top/final.tcl``, copied
     - all
     - no fill, decap or tap cells
   * - ``rcal_top/rcal_top.spef``
     - ``flow/handoff/top_parasitics.tcl``
     - SS, TT and FF
     - one extraction for all three corners
   * - ``rcal_top/rcal_top.func.sdc``
     - the top's functional constraints, copied
     - func
     - with the port drivers
   * - ``rcal_top/rcal_top.shift.sdc``
     - the top's shift constraints, copied
     - shift
     - with the port drivers
   * - ``rcal_top/rcal_top_func_ss.lib``, ``rcal_top_func_tt.lib``, ``rcal_top_func_ff.lib``
     - ``flow/handoff/top_timing.tcl``
     - func at SS, TT and FF
     - register files from their typical view, and no arcs on the ports of the divided clocks
   * - ``rcal_top/rcal_top_shift_ss.lib``, ``rcal_top_shift_tt.lib``, ``rcal_top_shift_ff.lib``
     - ``flow/handoff/top_timing.tcl``
     - shift at SS, TT and FF
     - register files from their typical view
   * - ``flat_timing.rst``, ``flat_timing.csv``
     - ``scripts/flat_timing.tcl`` (``make flat-timing``), copied
     - func and shift at SS and FF
     - both levels' final netlists and SPEF, timed flat
   * - ``flat_clock.rst``, ``flat_clock.csv``
     - ``scripts/flat_clock.tcl`` (``make flat-clock``), copied
     - SS and FF
     - both levels' final netlists and SPEF, without derates

The ten ``fakeregfile_64x64`` register files have only a typical Liberty view. The top's views time them by that view at every corner, with their delays derated by 10% in each direction as the top's SDC does, and with their setup and hold checks 10% larger. Paths that start or end at a register file are therefore estimates at SS and FF, not corner figures.

``write_timing_model`` makes arcs only against clocks that enter at a pin. In the functional mode the top times the ORX inputs on ``clk_half`` and the configuration and report streams on ``clk_qtr``, both divided inside the block, so the functional views have no arcs on ``orx*``, ``cfg_*`` and ``rpt_*``. The scan ports of the top's own eight chains, ``scan_in[23:16]`` and ``scan_out[23:16]``, have none in that mode either, since they carry no data there. Time those functional ports against the budgets of ``rcal_top.func.sdc``. The shift views have arcs on every port but ``clk_dp``, ``scan_en`` and ``test_mode``.

The kit has one set of extraction rules, so one SPEF of each level stands for all three corners, and the corners differ only in the cells' Liberty. The chain's SPEF gives the vias the platform's cut resistances, as the chain's own flow does. The top's SPEF leaves them at the technology LEF's zero, as the top's flow and the flat tables do.

The SDCs source the sign-off tool's ``sdc.tcl``, which measures each port budget from the mean clock arrival at the block's registers. Read them in a session that has that file, after the parasitics.

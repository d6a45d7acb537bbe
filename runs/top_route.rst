Top clock tree and routing at 813.8 ps
======================================

The top is taken from its placed database to GDS by ``make top-final``,
followed by ``make top-report`` for the figures at each corner and ``make
top-signoff``. The stages after placement are the clock tree
(``clock_tree.tcl``), setup repair at the slow corner (``cts_repair.tcl``),
hold repair at the fast corner (``cts_hold.tcl``), global route with setup
repair (``global_route.tcl``), detailed route with the row fill
(``detail_route.tcl``), the ECO on the routed database (``eco.tcl``) and the
final database and stream (``final.tcl``). Each stage is one OpenROAD
session with 4 threads.

Clock tree
----------

The root mux sits at the west edge beside ``clk_dp``, with the two divider
toggles clocked straight from its output. Three trunks of SLVT ``BUFx12``
run east through the middle channel, one row each and a buffer every
105 um, to taps at the column entry. The tree builder then builds the
column's trees below those taps only. A spine buffer beside the root drives
one buffer beside each chain's ``clk_dp`` pin. The SRAM clock pins are taken
off the divided nets before the tree is built and joined to the nearest leaf
of their clock's register tree after it.

The branches are then balanced at the slow corner by delay buffers at their
heads: each branch's mean arrival is brought to that of the latest branch,
which is a divided tree. The chains count with their view's insertion delay
(the mean of the ``clk_dp`` pin's min and max clock tree paths), and are aimed
40 ps early. The three top ``clk_dp`` registers on port paths (``half_phase``,
``qtr_phase`` and the slot strobe's input register) get a tap of their own,
aimed 5 ps above the mean of all the top's ``clk_dp`` registers, because
sign-off holds them to that mean and the mean counts the two divider toggles.

route-1
-------

A development run on the same netlist and chain views, which was stopped in
detailed route. It showed five faults that route-2 no longer has:

* Timing repair buffered the divider state net, which is also the divided
  clocks' source path, and ``clk_qtr`` became 100 ps later than ``clk_half``.
  Each toggle now drives only a clock inverter to its bypass mux and a buffer
  to the logic, and the clock side is marked do-not-touch.
* One spine buffer for the four chains gave their ``clk_dp`` pins 90 ps of
  slew at the fast corner.
* Hold repaired in one session with both corners passed the TX inputs, which
  failed by 27 ps in a fast-corner session of their own::

      -27.3 tx_in0_data[5] -> u_chain0/tx_in_data[5]   (128 endpoints)

  Setup is now repaired in a slow-corner session and hold in a fast-corner
  session, as sign-off times them.
* ``half_phase`` was placed in the middle channel, 120 um from its pin, and
  missed its 410 ps output budget by 50.9 ps. The two phase registers are now
  held beside their pins during global placement.
* Detailed routing needs fillers of all three Vt flavours (``DPL-0050``
  otherwise) and takes ``set_routing_layers`` for its layer range.

route-2
-------

The deciding run, on the top netlist synthesized before the reset and
statistics changes and on a stand-in chain of 221.94 by 47.52 um (the placed
chain with a scratch clock tree, so that its views carry a real insertion
delay of 140 to 153 ps at SS). The outline is 311.85 by 207.90 um with
channels of 4.43 and 6.59 um. The column is 81.05 um wide at 48.6% before
repair and 53.4% after routing (8,777 um2 of cells and SRAMs, 2,154 hold
buffers). Global route left no overflow (19.5% of the M2 to M7 resources
used), detailed route and the ECO's route ended with no violation, and
``check_antennas`` found nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (SS, estimated)
     - Final (extracted)
   * - ``clk_dp`` setup WNS / TNS at SS
     - 8.5 / 0 ps
     - -52.7 / -1,126.7 ps (40 endpoints, TX out)
   * - ``clk_half`` setup WNS / TNS at SS
     - -17.2 / -48.9 ps
     - -59.9 / -211.1 ps (4, ``sts_shift``)
   * - ``clk_qtr`` setup WNS / TNS at SS
     - 12.0 / 0 ps
     - -20.5 / -20.5 ps (1)
   * - hold WNS at FF, by clock
     - not judged
     - -0.1, -14.0 (97 endpoints), -3.4 ps
   * - insertion at SS, by clock
     - 
     - 489.8, 468.7, 495.2 ps
   * - skew across the hierarchy at SS / FF
     - 
     - 217.0 / 143.7 ps (late max less early min, with OCV)

The ``clk_dp`` misses are all TX out. The port budgets count from the mean
arrival of the top's ``clk_dp`` registers, which the two divider toggles at
the root (49 ps) pull about 60 ps below the branches, so the chains'
registers launch TX out about 100 ps after the reference register. The
``clk_half`` misses at FF are recovery checks of the divided reset
synchronizers, which the ECO's reroute of 4,844 nets made worse than before
it (-5.3 ps, 33 endpoints). Run times (4 threads, on a machine shared with
the chain flow):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - scan (rough placement reached its 5,000 iterations)
     - 531
   * - placement
     - 74
   * - clock tree
     - 291
   * - setup repair / hold repair
     - 204 / 207
   * - global route
     - 628
   * - detailed route
     - 2,828
   * - extraction / ECO
     - 21 / 2,349
   * - final database / GDS
     - 12 / 12

Not checked or open: the full sign-off run (``build/signoff-top-full``) was
still in its layout decks when this record was written; its timing group
fails on the figures above, on clock slew at the typical corner and on 52
nets without parasitics, and lvs fails on n-wells in the unfilled stand-in
chain. The flow has not been run on the new RTL or on the chain's hand-off
views.

Chain routing on the final RTL
==============================

chain-5 took the chain RTL of commit ``6def47f`` (the port register on
``rst_dp_n``) through the committed flow to detailed routing, with 6
threads, in build folder ``chain-final``. The floorplan is the resized one:
174 rows, 222.05 by 47.52 um, 60% at the start.

Clock tree
----------

The divider's toggle is clocked 14.9 ps after the ``clk_dp`` pin, three delay
buffers ahead of the ``clk_dp`` tree, so the divided sinks land beside the
``clk_dp`` sinks::

    Clock arrivals at SS from the clk_dp pin, placement parasitics
    clock        sinks    min_ps    max_ps   mean_ps
    clk_dp        3329     292.2     324.5     305.9
    clk_half       286     307.6     317.3     312.7
    skew 32.4 ps

Both are well inside the 595 ps and 714 ps insertion limits and the 80 ps
skew limit within a partition. These figures are from placement
parasitics, before routing.

Routing
-------

Global routing took 231 s and detailed routing 2,345 s. Detailed routing
ended with no violation, and the antenna check found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With the extracted wires at SS and FF, the routed block had::

    Extracted: setup -36.4 ps, hold -0.1 ps, 95 slew or capacitance violations

The worst setup endpoints are the shadow knot registers, loaded from the
load data pins (``u_table.bank1[2][16]``, -36.4 ps), which is within the
bound of -41 ps but not met.

ECO
---

The scripted ECO on the routed database repaired 307 setup endpoints and 29
hold endpoints, and reached::

    Extracted: setup 5.1 ps, hold 10.1 ps, 51 slew or capacitance violations

Its detailed routing then stopped in the second optimization iteration with
146 violations left::

    [ERROR DRT-1231] Pin u_tx.u_multiply.high_q_gain_q\[1\]$_DFF_P_/SE does not have access point

The pin belongs to a net that the ECO did not touch. The known answer is to
destroy the wires of such nets as well and route again; the ECO stage does
not do that yet. So no final database, GDS or views were made from this
run, and no full sign-off run of the chain was made. The remaining 51 slew
or capacitance violations were not examined.

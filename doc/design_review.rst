Design review
=============

The plan was reviewed against the requirements before design work began. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults that could be shown with a failing case were kept. The plan was then fixed, and the table below keeps the result. Any later change to the architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - An ORX source that launches one ``clk_dp`` edge late gives data valid at 813.8 + 815 = 1628.8 ps, after the ``clk_half`` capture edge at 1627.6 ps. A host three edges late on the configuration stream misses by about 650 ps. Neither partner could know which ``clk_dp`` edge starts a divided clock.
     - high
     - ``half_phase`` (east) and ``qtr_phase`` (south) are ``clk_dp`` register outputs that mark the cycle before each divided rising edge and are low while the dividers are held, with the TX out budget of 410 ps.
     - every bench run, through a partner model that launches ORX words and packets only from the phase outputs
   * - R2
     - The loader had written knots 0 to 7 of chain 2 when ``rst_dp_n`` pulsed alone. The banks went to unity, the loader stopped with its clock and finished knots 8 to 15 after the release, and the next strobe put a half-new table into use. With ``rst_qtr_n`` asserted too, ``cfg_ready`` could keep its old value through the reset.
     - high
     - ``rst_dp_n`` resets every domain. The synchronizers assert at once and release on their own clock, and the divided domains leave reset on their third edge after the dividers restart. ``cfg_ready`` and ``rpt_valid`` are closed at every quarter edge at which the ``clk_qtr`` domain is in reset by two gates: ``stream_enable`` (``clk_qtr``) and ``stream_open`` (``clk_dp``, from the ``rst_dp_n`` synchronizer output, ``divider_rst_n`` and ``restart_n``), which also covers the restart edge (R17). The record registers are reset at every half edge at which the ``clk_half`` domain is in reset, and a load pulse is never cut.
     - bench runs ``resets``, ``reset_sweep`` and ``restart_transfer``: each reset alone in mid-load, mid-packet and mid-window at its minimum length, together, and an access in the first cycle after each ends; every run checks both stream ports at every quarter edge, marked or not
   * - R3
     - With a read at n + 1, a sum register at n + 2 and a write at n + 3, records to bins 5, 9, 5 on consecutive ``clk_half`` cycles read bin 5 at the edge of its write, while the bypass compared only against bin 9, so a record was lost. A record read before a window start also wrote an old sum back as valid.
     - high
     - The write-back and the sum register load on the same edge, and only the record one cycle behind is bypassed. Records read before a window start are dropped.
     - bench run ``accumulators``: bins A,A,A, A,B,A and A,B,B,A, and a window start in each cycle around a record, checked bin by bin against the model
   * - R4
     - At full scale one correlation product is 2^31, beyond a signed 32-bit sum. At -3 dBFS a sum saturated on the fifth record, so h came out far too small and G / h saturated the table.
     - high
     - Both products are shifted right by ``STAT_SHIFT`` in the chain, and a window counter ends the window at 2^s - 1 records, which the specification derives.
     - bench run ``accumulators``: the longest window at full scale with every record in one bin, against the model
   * - R5
     - With all records in one bin, A is singular apart from rounding, and the FP32 solution gave knots 9 to 15 of the wrong sign. An empty window or absent ORX gave zero or NaN in h, and sums of up to 2^40 swallowed lambda. Each table was still marked complete and swapped in.
     - high
     - The sums are scaled by one common power of two, mu is added to the diagonal and mu times G to r, and the pivot, \|h\|^2 and finiteness checks stop the hand-over with a status code.
     - bench run ``fitter``: an empty window, one bin, no ORX and full-scale sums, against the model
   * - R6
     - The reference was the TX input delayed by 0 to 16 samples, but the ORX echo returns after the TX latency, the outside loop L and the capture stages, so only L of 0 to 2 could be aligned. At L = 8 the correlation fell by about 35%, differently in each chain.
     - high
     - The reference is taken from the sample that the multiply stage carries, delayed by the fixed capture delay of 4 ``clk_dp`` edges and then by L of 0 to 16, the delay from the ``tx_out`` pins to the ``orx`` pins.
     - bench run ``loop_delay``: an outside loop of 0, 1, 15 and 16 samples, with the measured gain checked against the modelled loop
   * - R7
     - A load word launched on ``clk_qtr`` was captured four times by a chain's ``clk_dp`` register. A strobe between the first and a later capture let the last word rewrite the old bank and mark it complete, and the next strobe put the old table back.
     - medium to high
     - Events into a chain from a divided domain are single ``clk_dp`` cycle pulses from top ``clk_dp`` registers, and the data stays on its own domain's registers, timed over one ``clk_dp`` period.
     - bench run ``strobe``: the slot strobe in each ``clk_dp`` cycle around the last load word
   * - R8
     - Trees built to 595 ps for ``clk_dp`` and 714 ps for the divided clocks land 119 ps apart, beyond the 100 ps skew across the hierarchy. A divider clocked from a leaf put the divided sinks 180 to 220 ps after the ``clk_dp`` sinks of a chain, against 80 ps.
     - medium
     - The insertion figures are maxima. Each divider is a plain flip-flop clocked from the root of its level's tree, and the divided sinks are balanced to within the skew limits of the ``clk_dp`` sinks.
     - flat clock script (not yet written): insertion and skew by clock and by clock pair at both corners
   * - R9
     - A 45 um column gave 5,900 um2 less the keep-out for 2,341 um2 of SRAMs and about 1,824 um2 of cells, a 71% start against 52%, before the SRAMs' hold buffers. A chain of 155 x 30 um at 60% could not hold its 3,200 scan flip-flops and its logic.
     - high
     - The first sizes are 160 x 34 um chains, a 60 um column and an outline of about 234 x 156 um. The top's utilization is measured over the column less the keep-out, the hold buffers are in the area budget, and the sizes are derived again from the first synthesis.
     - CI floorplan check: each level's utilization, channels, keep-out, pin sides and macro orientation from the placed design
   * - R10
     - The TX stage table summed to 12 cycles against a stated 13, and one chain's system was given as 78 words against 45 + 32 = 77.
     - low
     - The specification states 12 cycles and 77 words.
     - bench run ``workload`` (``bench_tx_latency_cycles``), and the working-set map of the specification once its addresses are filled in from the RTL

Every bench run named here exists and passes on the RTL (``signoff run --only lock,design,bench``). The flat clock script is not written yet, so R8 has no cover. The CI floorplan check runs on the chain only. The top's outline was derived again from the placed chain (409.86 by 273.24 um), but no check holds the top to it yet (R9). The working-set map in the specification still lacks its addresses (R10).

Second review
-------------

The plan was reviewed a second time in the same way, for the changes to the statistics records, the fitter and the resets. Each case below is covered by a directed test in an existing bench run, checked against the reference model or against an exact rule of the interface specification. The outcome gives the result of that test on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Outcome
   * - R11
     - A window is measured while chain 1 uses table A, and a refit hands over table B. The strobe puts B in use, and a second refit of the same window computes B G / h with an h that was measured through A, so the loop's error is corrected twice. A swap shortly before a window starts has the same effect, because samples corrected with the old table are still in the loop.
     - high
     - Each chain has a statistics valid flag in ``STATUS`` bits 7:4. A window sets it unless the chain swapped in the 32 ``clk_dp`` cycles before the header, and a later swap or any reset clears it. A chain whose flag is clear when its fit ends gets code 5 in place of any other code and keeps both tables. A refit repeated without a swap is valid.
     - bench run ``fitter``: a refit repeated without a strobe, then three chains swapped and a third refit. Bench run ``strobe``: a swap from 48 cycles before the ``WINDOW`` header to 8 after it, one inside a window and one after it.
     - passes
   * - R12
     - ``WINDOW`` restarts an open window while every ``clk_half`` cycle brings a record to the same bin. The record read before the restart is still in the add stage and hands its sum to the next record through the bypass, so the new window's first sum holds records of the old one.
     - high
     - Records are not counted from the transfer of the header until the bins are cleared, and a record takes the previous record's sum only when both were counted in the same window.
     - bench run ``accumulators``: six restarts from 0 to 170 cycles after the first window's report, back-to-back records to one bin on three chains and sparse ones on the fourth, every bin against the model
     - passes
   * - R13
     - With lambda = 1, mu = 0.01 and G = 1, and data only in the bins of knots 0 to 4, the second-difference term carries h of about 0.8 into knots 5 to 11, which have no data, and G / h moves them by up to 18% of unity in the model. Nothing was measured there, so these knots must not move.
     - high
     - A knot that no bin with a non-zero power sum weights keeps its active value exactly and skips its checks.
     - bench run ``fitter``: data in the lower, middle or lowest bins of each chain, knots without data compared exactly, the others within 4 LSB. Every other refit of the bench compares its knots without data exactly too.
     - passes
   * - R14
     - ``rst_qtr_n`` falls 300 ps after an edge while a commit is in flight. With a clear that acts at once, ``cfg_ready`` and ``rpt_valid`` change in mid-cycle, when no partner's timing covers them, and the loader and the chain can see the reset on different edges, so a table could be marked complete with a knot unwritten.
     - high
     - Each pin is sampled by a two-stage synchronizer on ``clk_dp``, so both assertion and release reach the logic and the port gates on ``clk_dp`` edges, and every output changes only just after a rising edge of ``clk_dp``.
     - bench run ``reset_sweep``: each reset 300 or 650 ps after an edge at its minimum length, during knot words, the commit and a report, the table then either whole and complete or not complete. Every run checks that each output changes only within the bench's output-delay window after an edge.
     - passes
   * - R15
     - ``rst_half_n`` pulses while the fitter reads the bins. The bins read after the reset are zero, so the fit sees part of the window, passes, and hands over a table that no window measured.
     - high
     - Every reset clears the statistics valid flags, and the flag is checked when a chain's fit ends, so such a chain gets code 5 and keeps both tables. The refit still ends and reports.
     - bench run ``resets``: ``rst_half_n`` at its minimum length 8 ``clk_qtr`` cycles after the ``REFIT`` header, when no chain can have read all its bins, and 1,100 to 2,420 cycles after it, where some chains have begun their hand-over
     - passes
   * - R16
     - ``tx_in`` valid is low for 200 cycles inside a window while ORX stays valid and ``tx_in_data`` holds a full-scale sample. Taken as a reference of zero, each such ORX sample adds an empty record to bin 0, and with a valid bit that is not delayed with x, the held sample adds records to the upper bins.
     - medium
     - A record is made only when the ORX sample and its reference are both valid, and the valid bit of x travels with x through the same delays.
     - bench run ``loop_delay``: 200 invalid cycles in every 256, with a large sample held, every bin against the model
     - passes

Every run follows the reset registers of the block specification (Resets) edge by edge. It accepts each event of the release and assertion tables at its stated edge or one edge later, as the specification allows, and holds the phase outputs, the stream handshakes, the first transfer after each reset and the dropped TX samples to them exactly.

Third review
------------

The repairs of the stream gate and of the window bound, made after release 1.0, are recorded in the same way. Each case is covered by a bench run that fails on the RTL before the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Outcome
   * - R17
     - A ``WRITE`` of 24 knot words to chain 1 is taking data words, and ``rst_dp_n`` falls in the cycle after a quarter edge for its minimum of two cycles. No quarter edge comes while the dividers are held, so the ``clk_qtr`` gate ``stream_enable`` still holds 1 at the restart edge, where the ``clk_qtr`` domain is in reset, and one configuration word is transferred and lost. A report word offered with ``rpt_ready`` at 1 is taken the same way. The gate from the synchronizer outputs of R2 had been replaced by ``stream_enable`` alone, and the bench's check of the gates had been narrowed to the marked quarter edges, which left the restart edge unchecked.
     - high
     - A ``clk_dp`` register, ``stream_open``, also gates both ports. It falls at E3 of the assertion and rises at E10 of the release, so it is 0 at the restart edge and 1 at every quarter edge at which the domain runs. The dividers are held at two edges at least, so that every change of the gate falls three ``clk_dp`` edges before the next quarter edge; its paths to the ports are timed over three periods, with an assertion of those edges. With one held edge the paths had two periods, and the top's first clock tree missed them by 225 ps.
     - bench run ``restart_transfer``: the 24-word ``WRITE`` and the ``READ`` report with ``rst_dp_n`` low for two cycles after a quarter edge, both ports checked from E3 of the assertion through E9 of the release; every run checks both ports at every quarter edge at which the ``clk_qtr`` domain is in reset, marked or not
     - passes; fails on the RTL before the repair
   * - R18
     - After reset every chain's ``STAT_SHIFT`` is 16, and a window of 400 half edges opens with full-scale samples into bin 31 of chain 0. A write of ``STAT_SHIFT`` = 1 to chain 0 inside the window makes records of about 2^29, which the bound taken at the window start no longer covers, and the correlation sum wraps to -12,713,992 while ``STATUS`` shows the statistics valid.
     - high
     - A ``STAT_SHIFT`` below the window's bound in any chain ends the window. Counting stops just before the first record shifted by less reaches the accumulators, so the last record counted is that of the ORX sample launched on half edge Q - 2, the last one shifted by the old value, with Q the quarter edge that transfers the write's data word.
     - bench run ``window_shift``: the case above, a shift written as the middle word of a settings write, and a write that keeps the bound, each against the records up to Q - 2; bench run ``accumulators``: a shift lowered in a chain without records
     - passes; fails on the RTL before the repair

Closure review
--------------

The sign-off runs of chain-9 and top-12 were reviewed class by class in the same way before the closure runs chain-10 and top-13 (C1 to C9), those of chain-10 and top-13 before chain-11, top-14 and top-15 (C10 to C16), the runs of chain-11, chain-12 and top-15 before chain-13 and top-16 (C17 to C19), and the runs of chain-13, chain-14a, chain-14 and the clean run of ``d5f2c2c`` (chain-15, top-17) within the fourth round (C20 to C26), those of the clean run of ``d5f2c2c`` and the stopped clean run of ``da97a91`` within the fifth round (C27 to C35, `runs/closure5.rst`), those of chain-16, top-18 and the clean run of ``cc91e5f`` within the sixth round (C36 to C38, `runs/closure6.rst`), and top-19's first sign-off within the seventh (C39, `runs/closure7.rst`). Each case below was traced to its cause in the reports or the layout. The outcome gives the result of the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 27 20 21

   * - Id
     - Case
     - Fix
     - Cover
     - Outcome
   * - C1
     - The chain of 172 rows made the stack of four chains taller than the column needed, so the 3:2 outline left the column at 49.0% against 52%.
     - The chain has 169 rows, and the top's height is the one at which the column reaches 52%, to the nearest row (specification, RTL freeze and outline).
     - floorplan log of top-13 and the sign-off goal ``die_area_um2``
     - holds: 52.0%, 62,829 um2 against 64,250, chain 10,314 um2 against 10,600
   * - C2
     - The knot table's ``active_bank`` drove the write select of every bank bit; chain-9 missed setup by 21.0 ps at SS on 127 endpoints after three post-route repairs, whose estimates read 40 to 50 ps high.
     - Registered per-knot write enables (RTL), assertions that no write reaches the active bank; ECO sessions estimate changed nets at twice the platform's wire resistance.
     - bench run ``swap_traffic`` (fails on two mutants of the enables), the chain stage timing correlation, chain-10's sign-off
     - holds in part: chain-9's 127 misses into the bank registers are gone; chain-10 misses by 20.0 ps on 7 endpoints from ``active_bank`` through the status readback into the output registers now fixed beside their pins (open)
   * - C3
     - The top's sinks spread over 123 ps (SS) and across the hierarchy over 181 ps; a development placement of top-13 put packet counters in the west strip, 150 ps after their tree's mean, and the chains were aimed 40 ps early.
     - TX-in buffers fixed beside their pins and the west strip closed to global placement; chains balanced to the top's target.
     - flat clock script at SS and FF, sign-off clock checks
     - holds: across the hierarchy 92.6 ps (met), clock pin slew 44.7 ps (met); within the top 92.6 ps at SS (open against 80)
   * - C4
     - The shift mode timed functional inputs with a minimum delay of 0, so its hold repair put buffers into functional paths (``slot_strobe``, -88.2 ps); 75 of the chain's registered outputs lay far from their pins.
     - Shift-mode budgets from the tester's times (specification, Test); chain output registers fixed beside their pins.
     - top-13's sign-off, flat clock-pair table
     - holds: ``slot_strobe`` and ``half_phase`` met; two chain status outputs into ``u_packet`` miss by 9.9 ps at SS, and one scan input misses shift hold by 51.1 ps after later functional sessions (open)
   * - C5
     - Two scan chains of each chain ended on ``clk_half`` flip-flops, which the chain's views cannot relate to a pin, so eight top scan outputs had no arc.
     - Every chain scan chain starts and ends on a ``clk_dp`` flip-flop; the stitching stops otherwise.
     - sign-off check ``constrained`` at the top
     - holds: ``constrained`` passes with no exception added
   * - C6
     - One channel rail next to chain 1 had no via stacks (the core's M5 straps stopped at the chain's 0.54 um halo) and dropped 15.5%; the M8 and M9 mesh had 5.4 ohm a square.
     - Chain grid halo of 0.27 um north and south, M8 and M9 at 1.9 um every 7.2 um, bumps from the east edge (specification, Power and IR drop).
     - sign-off check ``ir`` at both levels
     - holds: 1.20% VDD, 1.98% VSS at the top (power and IR run with the chains' power), 0.26% in the chain
   * - C7
     - The ECO's sessions timed the nets that they changed without wires, and left 30 pins over the slew limit.
     - A scripted stage after the ECO repairs slew and load on the extracted routed wires and routes its changes.
     - sign-off check ``electrical``
     - holds: no electrical violation; its routing left one M3 spacing marker next to chain 1 (open)
   * - C8
     - Synthesis inferred the fitter's unpacked ``back`` as a memory, so the ``rtl`` check paired the wrong registers.
     - Packed row arrays (RTL).
     - sign-off check ``rtl``
     - holds: ``rtl`` passes
   * - C9
     - The chain's run was OPEN, and judged stale after a top-only RTL change.
     - Chain rebuilt (chain-10) and signed off before the top's run, with its run where the levels check finds it.
     - sign-off check ``levels``
     - holds in part: the chain's run (chain-10) is where ``levels`` finds it, but OPEN on setup, so ``levels`` stays open
   * - C10
     - With the chain's output registers fixed beside their pins (C4), the status readback crossed the chain in one cycle from ``active_bank`` through the exclusive OR with the shadow flag and the 288-bit readback select (chain-10: -20.0 ps at SS, 7 endpoints).
     - The status block registers the readback's bank select from ``next_active`` and the shadow decode (RTL), with an assertion that it equals ``active_bank ^ readback_shadow``.
     - bench, mutants and coverage at both levels; chain-11's routed timing and sign-off
     - holds in part: the routed chain-11 missed by 39.1 ps on the path, now from the knot decode; after its first ECO round the path met (+3.3 ps by the flow's extraction). Not signed off; a registered one-hot knot select followed in ``fe47f61``, not yet built
   * - C11
     - The top's flow repairs on the routed chain's views while the chain's ECO runs, and each later session can undo an earlier one's work in another mode (top-13: shift hold -51.1 ps at SS on a scan input whose flop's fan-out a later functional session had sped up; -9.9 ps from a chain status output on the final views).
     - Last ECO sessions on the final chain views, one corner and mode a session, with delay at failing scan input pins, and one route of all their changes.
     - top-14 (development) and top-15's sign-off
     - holds in the development run top-14: setup +5.3 ps at SS (from -9.9), hold +10.0 ps at FF, shift hold +5.2 ps at FF (from -19.4) and +15.8 ps at SS (top-13: -51.1 signed off), each by its session's own timing; not signed off, since top-14's route did not end clean and top-15 did not reach these sessions
   * - C12
     - The ECO routes did not stop on violations that the router left (top-13: 684 after the ECO route, one M3 spacing marker after the electrical route, which sign-off found).
     - Every ECO route routes again without the wires around the markers and stops the stage after five routes; the last top route keeps M3 0.1 um off the chains' edges.
     - sign-off checks ``routing`` and ``drc``
     - open: in top-14 the marker beside chain 1 came back in three routes; a DRT-1231 stop followed by a second route in one session stalled (top-15, chain-11), so from ``dee7c15`` such a stop ends the stage and make runs it again with the blocked cells' wires dropped first
   * - C13
     - One fitter flop hung on an inner net of the ``clk_qtr`` tree, 22.8 ps ahead of every other top sink, which set the flat skew within the top at 92.6 ps against 80.
     - The last setup session gives each flop on an inner clock net a leaf buffer of its siblings' kind.
     - flat clock script
     - holds in top-14's own figures (earliest ``clk_qtr`` arrival at SS 400.5 to 415.2 ps); not measured flat
   * - C14
     - The flat table counts the port budgets from the mean clock arrival of both levels' registers, which read the ORX inputs' hold at FF 8.5 ps worse than the top alone (-6.0 against +2.5 ps).
     - The last functional hold session holds 10 ps at FF.
     - flat clock-pair table
     - not measured: top-15 did not reach the session
   * - C15
     - The floorplan check failed on placed and final databases: fill counted as logic, the top's 16 scan chains through the chains were traced as broken, and scan_en and the scan path were followed only through unbuffered nets.
     - Physical-only cells left out, the top measured over its column, pass-through chains traced port to pin to port, traces through buffers and inverters.
     - the check on chain-10's and top-13's databases, each changed item seen to fail on a broken database
     - holds: passes on chain-10 placed and final and on top-13 final; the bare floorplan still fails
   * - C16
     - The chain's tree stage stopped the first clean ``make signoff`` (DPL-0033): repair sized up the fixed ``toggle_next_gate`` in place, over the divider's bypass mux.
     - The stage's last legalization lets the divider cells move and fixes them again after.
     - chain-11's tree stage
     - holds: the stage passed in chain-11 (skew 26.3 ps at SS)
   * - C17
     - ECO stages routed again in the same session after a DRT-1231 stop or a route with violations. top-15's five routes in one session left byte for byte the same 358 markers, and chain-11's second route after a stop stalled at 3,666; top-13's 684 leftover markers were cleared by the next stage's route in a new session.
     - A session routes once; a stage that leaves violations is routed again by its make rule in new sessions (``flow/common/reroute.tcl``), up to three times, and fails if any remain.
     - test-reroute (top-15's stage 5_4 on its own inputs); the reroute session on chain-10's 5_5 database with a made-up marker; top-16's and chain-13's ECO stages
     - holds so far: test-reroute routed to no violation after the stage's DRT-1231 rerun, the reroute session cleared the made-up marker and wrote its SPEF, and top-16's two ECO routes (5_4, 5_5) left no violation on their first route
   * - C18
     - The top's extractions gave the cuts no resistance, while the sign-off extraction gives V1 to V9 the platform's figures, so the top's ECO sessions timed via stacks faster than sign-off.
     - ``flow/rcal_top/cut_resistance.tcl`` gives the cuts sign-off's figures before the top's extract, report and hand-off parasitics.
     - top-16's ECO sessions
     - in top-16 from its first ECO session on; its sign-off comparison is in `runs/closure3.rst`
   * - C19
     - Chain-12's routed TX multiplier missed by 98.1 ps at SS: the multiplier's sample tap sat at the east edge beside the rest of the delay line, 150 um from the multiplier, and a partial product register 145 um from its logic. A register costs the wirelength placer nothing anywhere inside its nets' boxes, and the scan chains, stitched from a placement without pins, pulled such registers across.
     - After global placement each TX register moves to the median of its D driver and its output loads, scan inputs left out (``flow/rcal_chain/global_place.tcl``).
     - chain-13 against chain-12, from the same scan database
     - holds: placed worst setup -24.6 to +15.3 ps, global route -92.4 to -29.8 ps, and no TX multiplier path among the misses of chain-13's sign-off (SIGNOFF OPEN, -32.7 ps, all from ``active_bank`` to ``u_table.step_q`` and ``step_i``, for which the knot table's TX read was changed in ``5da79f3``, not yet built)
   * - C20
     - Chain-13 missed by 32.7 ps on ``active_bank`` into ``u_table.step_q``: the bank was chosen ahead of the knot select, so ``active_bank`` drove each of the 432 bank bits through ten buffers (180 ps).
     - The TX read selects the knot pair of each bank first and then chooses the bank, 72 bits (``5da79f3``).
     - chain-15, the clean run of ``d5f2c2c``
     - holds for that path: no ``active_bank`` path among chain-15's misses. The stage itself still misses (C21)
   * - C21
     - The knot table's stage (boundary compare, knot select over 12 knots, mux, bank choice and the 19-bit step subtract) fills the 813.8 ps period: +31.0 ps at placement with ideal clocks, -19.1 ps after global routing and -17.8 ps at sign-off in chain-15, 12 endpoints.
     - Split the stage into a knot pair register and the step register, TX latency 13 (branch ``tx-read-stage``, ``a4e1678``); benches, coverage and mutants pass on it.
     - chain-14a and chain-14
     - open: the table stages placed with +20.9 ps, but global routing overflowed at the east edge in both runs (1,070 and 1,095), so the split has no routed figure and is not on main
   * - C22
     - Chain-15's routed -47.5 ps on ``u_status.sts_rdata``: the functional hold session, timed on placement parasitics, put seven hold buffers (200 ps) for the divided domain's captures on the trunk of ``u_divider.half_state``, which enables every readback register.
     - Hold repair keeping 40 ps of setup.
     - chain-14a
     - wrong as a fix: the hold buffers went onto each load and the east edge overflowed global routing; taken back. The cause holds, and chain-15's ECO rounds repaired the path
   * - C23
     - Chain-15's fourth ECO round stopped three times with RSZ-0074 while rebuffering net ``_31322_``, whose global route from its detailed wires reached one of its two loads; routes brought up to date after the slew repair did not change it.
     - The last round repairs setup without rebuffering (``88626a5``).
     - chain-15's fourth round
     - holds: the round ran in 165 s and changed 197 cells; its own estimate of +7.9 ps was 26 ps above sign-off's -17.8 ps
   * - C24
     - The top's electrical session ran three times in the clean run of ``d5f2c2c``: with no cell to change it copied ``eco.odb``, and the copy kept that file's date, older than ``eco.spef``.
     - The copy is dated when it is made (``fbff53f``).
     - top-17, the restarted clean run
     - holds: in the restarted run the session ran once
   * - C25
     - A ``rst_dp_n`` that the synchronizer sees low at one edge only, which a legal two-cycle pulse can give, left ``half_phase`` and ``qtr_phase`` marking the first divided edge after the restart, against the interface specification (Clocks and phase outputs). Found by the new bench run ``reset_edge``.
     - The phase outputs are also held low while ``divider_rst_n`` is low (``e173daf``), and ``reset_edge`` joins the bench list.
     - ``reset_edge`` on the RTL, and the bench, coverage and mutants of both levels
     - holds on the RTL: ``reset_edge`` passes, and it catches mutant 104. Not in a layout yet: top-17 was built before it
   * - C26
     - Eleven mutants survived at the two levels (chain 93, 98, 101; top 4, 13, 17, 90, 99, 104, 107, 110).
     - New checks: the fitter run refits a knot without data below ``H_FLOOR``, the strobe run sweeps a strobe over ``CHAIN_STATUS`` reads, the resets run swaps every chain before ``rst_dp_n``, and the run ``reset_edge`` (C25).
     - the sign-off mutants check of both levels
     - holds: 98, 104, 107 and 110 are caught. Seven are argued equivalent at the ports in `runs/closure4.rst`, not proved
   * - C27
     - The knot table's stage still missed by 17.8 ps at SS after two attempts (C20, C21); its 19-bit step subtract T[k+1] - T[k] ends it.
     - Third attempt (``ef17877``): the table registers both knots, and each row of the interpolation selects a knot by its fraction bit, since f * T[k+1] + (2^16 - f) * T[k] is the same sum; no new stage, TX latency 12.
     - chain unit bench (Verilator and Icarus), every top bench run, a scratch check of the row sum on 200,004 inputs, mutants in CI, the clean run of ``0b3fc85`` (chain-16)
     - holds: chain-16 meets setup at SS by +3.4 ps after four ECO rounds, the worst path still this stage (``u_table.base_i[15]``); benches and mutants pass (chain 30 of 30 and 18 of 20, same survivors)
   * - C28
     - The outline goals missed (chain 10,649, top 65,171 um2): the chain's width followed its synthesized area, and the top's 3:2 outline followed the chain.
     - Fixed outlines derived in the specification (``96e5fc3``): chain 222.426 x 46.710 um, top 308.205 x 205.470 um; the top's floorplan stops when its column leaves 52% by more than a point; the first SRAM's halo no longer leaves a strapless gap (PDN-0179).
     - a scratch floorplan and grid of the new outline, the development top run of ``0b3fc85`` to global route, the clean run of ``0b3fc85``
     - holds: chain-16 signed off at 10,389.5 um2 (goal met); top-18 at 63,327.4 um2 in its development sign-off, column at 52.4% (its synthesis has 8,071 um2 of cells and SRAMs against 8,015); top-18 is not signed off
   * - C29
     - Top VSS drop 2.135% at the south-east fitter SRAM: the feed points were those of the older outline, and the SRAMs drew VSS from bumps over 30 um away.
     - East bump column on both rails, placed so every bump covers two straps; feed points of the fixed outline in the configuration, checked against the grid by ``scripts/check_bumps.py`` before the top's sign-off (``f6970d1``).
     - scratch runs of the sign-off's IR script on top-17's layout (1.90% with its own feed points, 1.38% and 1.47% with the two new arrangements), ``check_bumps.py`` on two bad inputs and on the development run's grid
     - holds before the top's last sessions: top-18's development sign-off reads 1.20% on VDD and 1.40% on VSS, both at accumulator SRAMs, the south-east corner no longer the worst; not signed off
   * - C30
     - Top clock pin slew 90.7 ps at TT on ``u_loader.ld_valid[0]``, 97 um from its leaf buffer.
     - After balancing, pins over 70 um from their leaf get a twin of the leaf beside them (``9422f18``).
     - scratch run of the tree stage on top-17's placement; the development top run of ``0b3fc85``
     - holds before the top's last sessions: 41.1 ps at TT in top-18's development sign-off, no pin over 60 ps; not signed off. Chain-16 shows the same pattern at the chain level (70.1 ps, one pin, open)
   * - C31
     - Flat hold rows -3.7 ps (clk_half, FF) and -4.9 ps (shift, FF) where each level alone was met by 5 to 10 ps.
     - The top's last hold sessions repair to 20 ps in both modes (``f6970d1``).
     - flat clock-pair table of chain-16 with top-18
     - not yet covered: top-18 has not reached its last sessions, and the flat table of chain-16 with top-18 is not made
   * - C32
     - The first placement of ``ef17877`` missed by 36.9 ps at the level stage: ``u_settings.power_scale``, placed by the loader, reached the multiplier through seven buffers.
     - The power scale registers are pulled to their logic after global placement (``da97a91``).
     - development placements of the chain
     - holds: +18.8 ps placed, no power scale path among the worst
   * - C33
     - The clean run of ``da97a91`` stopped in the chain's global route stage: the functional hold session gave up at -45.6 ps (RSZ-0064), the global route stage's repair put the rest of the hold buffers into the routed east edge, and its incremental route ran 44 minutes.
     - The hold session calls the repair again when the first call stops short (``0b3fc85``).
     - development run from the tree to global route
     - holds: +10.0 ps after two calls; but with the scan chains as they were, global routing then overflowed (487, C34)
   * - C34
     - The scan chains, stitched by position, crossed between ``clk_dp`` and ``clk_half`` at every turn; 1,074 of the 2,725 cells in the chain's east edge band were hold buffers, and global routing overflowed there.
     - Each scan chain takes its ``clk_dp`` flops, then its ``clk_half`` flops, then its last ``clk_dp`` flop (``0b3fc85``).
     - development run from the scan stage to global route; the clean run of ``0b3fc85``
     - holds: at global route hold endpoints 843 to 505 (functional) and 273 to 143 (shift), overflow 0, 304 mm of wire; chain-16 routed with no overflow and signed off with hold +9.9 ps
   * - C35
     - Chain-16's first ECO round stopped with DPL-0033: the repair resized ``toggle_next_gate``, FIRM beside the divider's bypass mux, and the legalizer left the overlap.
     - The ECO legalization frees a FIRM cell whose footprint changed and makes it FIRM again after (``56fce71``), as the clock tree stage does for the divider.
     - chain-16's restarted branch
     - holds: the four ECO rounds legalized without a placement error
   * - C36
     - Chain-16's clock pin slew 70.1 ps at TT on ``u_table.bank0[0][98]``: the register never moved after placement, and the tree builder's clustering hung it on a leaf buffer 83.6 um east, among the output and status registers at the east edge.
     - The chain's tree stage moves every register clock pin over 70 um from its leaf buffer to a twin of that buffer beside it, as the top's tree stage does (C30; ``7f8efb1``).
     - scratch run of the tree stage on chain-16's placement; the clean run of ``cc91e5f`` (chain-17)
     - holds: chain-17's sign-off reads 30.785 ps at TT, 0 of 3,729 pins over, SIGNOFF PASS (`runs/closure7.rst`)
   * - C37
     - An ECO stage's detailed route stops with DRT-1231 on a scan flip-flop pin that the ECO did not touch, one pin per run; top-18's last ECO stage stopped in two of its three allowed runs.
     - An ECO stage runs up to six times (``cc91e5f``); each run drops the wires around the pins listed so far. This bounds the cost; the stops are not removed.
     - the clean run of ``cc91e5f`` (chain-17, top-19)
     - holds in part: chain-17's second ECO round's shift session routed in its fourth run after three stops (79 minutes), its third round's in its first run; the stops are not removed. All three stopped SI pins cross a line of the global route grid by 2 to 14 nm, as do 593 other scan flip-flop pins that did not stop (``runs/closure6.rst``)
   * - C38
     - Chain-17's last ECO round's functional session stopped at its incremental global route with GRT-0116, after its 60 ps setup margin repair resized 1,664 instances, cloned 31 and swapped pins on 321; chain-16's same session routed.
     - The session's input already met setup (+1.83 ps; its development sign-off +1.835 ps, hold +9.9 ps, no electrical violation): the last round now keeps a database that meets setup, hold, slew and load on its own extraction (``fc18a9e``), less its fillers (``e56d115``). Where the overflow of the stopped repair lay was not read.
     - runs of the new session on chain-17's ``5_5_eco`` (kept) and ``5_3_eco`` (-12.55 ps, repaired); chain-17's last round again
     - holds: chain-17's last round kept ``5_5_eco`` in its functional session; its shift session, with the kept database saved without fillers (``e56d115``), legalized its one hold buffer and routed with no violation in its first run, and chain-17 was signed off PASS on it (`runs/closure7.rst`)
   * - C39
     - Top-19's first sign-off failed ``electrical`` at SS: 10 pins up to 340.8 ps against 320, all on the net of ``u_accumulator2.record_bin[1]`` (an ``SDFHx1`` ``QN``), whose loads include a delay buffer that the last hold session put at the next scan input. The top's electrical session ran before the last sessions, which time the nets that they change without wires.
     - A last electrical session after the last route repairs slew and load on that route's own extraction and routes its changes (``29602c2``).
     - top-19's last electrical session and its sign-off
     - holds: the session inserted one buffer and routed with no violation in its first run, and top-19's sign-off on it passed ``electrical`` (13 of 13) and gave SIGNOFF PASS, also with ``--release`` (`runs/closure7.rst`)

fellbach-rcal interface
=======================

fellbach-rcal corrects four transmit chains. Each chain multiplies every TX sample by a complex gain that is looked up from the sample's own drive level. In guard periods the block pairs each chain's observation receiver (ORX) samples with the transmitted reference, accumulates them in 64 bins of drive level, and fits new gain tables on request. This document gives everything that you can see at the block's ports and registers. Sizes and clocking are derived in the block specification.

Clocks and phase outputs
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by the ports
   * - ``clk_dp``
     - 1228.8 MHz
     - port ``clk_dp``
     - TX in and out, slot strobe, ``half_phase``, ``qtr_phase``
   * - ``clk_half``
     - 614.4 MHz
     - divide-by-2 of ``clk_dp``
     - ORX in
   * - ``clk_qtr``
     - 307.2 MHz
     - divide-by-4 of ``clk_dp``
     - configuration and report streams
   * - ``scan_clk``
     - 100 MHz
     - port ``scan_clk``
     - scan shift only

Every rising edge of ``clk_half`` and ``clk_qtr`` is a rising edge of ``clk_dp``. The divided clocks are internal, so their partners see them only through two phase outputs, both driven by ``clk_dp`` registers:

* ``half_phase`` is high in the ``clk_dp`` cycle before each rising edge of ``clk_half``.
* ``qtr_phase`` is high in the ``clk_dp`` cycle before each rising edge of ``clk_qtr``.

Both are low while the dividers are held in reset, and the first divided edge after a reset is not marked. An ORX source launches a new ORX word on the ``clk_dp`` edge that ends a cycle in which ``half_phase`` is high, and holds it for two ``clk_dp`` cycles. A host launches configuration words, and samples report words, on the ``clk_dp`` edge that ends a cycle in which ``qtr_phase`` is high. In this document, a "half edge" is a rising edge of ``clk_half`` and a "quarter edge" a rising edge of ``clk_qtr``.

Ports
-----

Chain k runs from 0 (north) to 3 (south).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_dp``
     - in
     - 1
     -
     - sample clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, passed onto the ``clk_dp`` network when ``test_mode`` is 1
   * - ``rst_dp_n``
     - in
     - 1
     - asynchronous
     - resets every domain
   * - ``rst_half_n``
     - in
     - 1
     - asynchronous
     - resets the ``clk_half`` domain
   * - ``rst_qtr_n``
     - in
     - 1
     - asynchronous
     - resets the ``clk_qtr`` domain
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - ``scan_clk``
     - bits 4k to 4k+3 serve chain k, bits 16 to 23 the top
   * - ``tx_in<k>_data``
     - in
     - 32
     - ``clk_dp``
     - TX sample, I in bits 31:16 and Q in bits 15:0, two's complement
   * - ``tx_in<k>_valid``
     - in
     - 1
     - ``clk_dp``
     - sample valid
   * - ``tx_out<k>_data``
     - out
     - 32
     - ``clk_dp``
     - corrected sample, same format
   * - ``tx_out<k>_valid``
     - out
     - 1
     - ``clk_dp``
     - corrected sample valid
   * - ``orx<k>_data``
     - in
     - 32
     - ``clk_half``
     - ORX sample, same format
   * - ``orx<k>_valid``
     - in
     - 1
     - ``clk_half``
     - ORX sample valid
   * - ``slot_strobe``
     - in
     - 1
     - ``clk_dp``
     - swaps complete shadow tables into use
   * - ``cfg_data``, ``cfg_valid``, ``cfg_ready``
     - in, in, out
     - 32, 1, 1
     - ``clk_qtr``
     - configuration stream
   * - ``rpt_data``, ``rpt_valid``, ``rpt_ready``
     - out, out, in
     - 32, 1, 1
     - ``clk_qtr``
     - report stream
   * - ``half_phase``
     - out
     - 1
     - ``clk_dp``
     - marks the cycle before each half edge
   * - ``qtr_phase``
     - out
     - 1
     - ``clk_dp``
     - marks the cycle before each quarter edge

Every input is sampled on the rising edge of its clock, and every output changes only after a rising edge of its clock. A transfer on the configuration or report stream takes place at a quarter edge at which both valid and ready are 1.

TX path
-------

Each chain corrects one sample every ``clk_dp`` cycle. A sample that is presented on ``tx_in<k>_data`` in the cycle after edge e leaves on ``tx_out<k>_data`` in the cycle after edge e + 12, so the TX latency is 12 cycles in every chain. ``tx_out<k>_valid`` is ``tx_in<k>_valid`` delayed by the same 12 cycles. An invalid input sample is taken as zero, so its output is zero. Samples presented while the chain's ``clk_dp`` logic is in reset are dropped, and their outputs are invalid and zero.

The correction of one sample x = I + jQ is exact integer arithmetic:

#. Power: p = I*I + Q*Q (unsigned, at most 2^31).
#. Drive level: v = min(floor(p * S / 2^30), 65535), where S is the chain's ``POWER_SCALE`` setting (16 bits, unsigned).
#. Knot position: u = v * (K - 1), with K = ``NUM_KNOTS`` (12). The knot index is k = floor(u / 2^16) and the fraction f = u mod 2^16. Because v < 2^16, k never exceeds K - 2.
#. Gain, for the I and Q parts alike: g = T[k] + floor(f * (T[k+1] - T[k]) / 2^16), with T the active table.
#. Product: yI = I*gI - Q*gQ and yQ = I*gQ + Q*gI, each rounded as floor((y + 2^15) / 2^16) and saturated to the range -32768 to 32767.

The output sample is yI in bits 31:16 and yQ in bits 15:0.

Knot tables
-----------

Each chain holds K knots, each a complex gain of an 18-bit signed I and an 18-bit signed Q in Q2.16 format, so 65536 is a gain of 1.0. A chain has an active table, which the TX path reads, and a shadow table, which loads write. After ``rst_dp_n`` both tables hold unity gain (I = 65536, Q = 0) and the shadow table is not complete.

The shadow table becomes complete when a commit arrives after every one of its K knots has been written since the last swap. Any knot write after a commit makes it incomplete again. A commit that arrives before all K knots were written is ignored.

The slot strobe swaps the tables of every chain whose shadow table is complete, and has no effect on the other chains. After a swap the shadow table is the old active table and is not complete, so a full new table must be written before the next swap. A strobe that is presented on ``slot_strobe`` in the cycle after edge e makes the new table take effect from the sample presented on ``tx_in<k>_data`` in that same cycle. Earlier samples use the old table.

Where a strobe and a load meet, the outcome is as follows:

* A strobe decides to swap from the shadow state that the chain has before the load words of that same cycle take effect. A commit in the same cycle as the strobe therefore takes effect for the next strobe.
* A knot write in the same cycle as a swap goes to the table that is the shadow table after the swap, so a write never reaches the table in use.

Statistics records
------------------

While ORX samples arrive, each chain pairs every ORX sample y with the reference sample x that it was caused by, and sends one record every ``clk_half`` cycle to its accumulator. The reference is the uncorrected input sample, taken at the time its corrected sample leaves the block, so the fitted gain h covers the active table and the outside loop together. For an ORX sample that the source launches on half edge n, find the ``tx_out<k>_data`` sample launched L edges of ``clk_dp`` earlier, where L is the chain's ``LOOP_DELAY`` setting (0 to 16). The reference x is the ``tx_in<k>_data`` sample from which that output sample was made, 12 cycles before it. L is therefore the delay of the outside loop from the ``tx_out`` pins to the ``orx`` pins, in samples.

A record is made for an ORX sample only when its ``orx<k>_valid`` is 1 and its reference x came from a valid TX sample, that is, ``tx_in<k>_valid`` was 1 in the cycle in which x was presented. The valid bit of x travels with x through the same delays. A half edge that has either sample invalid gives no record, so invalid TX samples never reach the bins. With s the chain's ``STAT_SHIFT`` setting (0 to 31), it holds:

* the bin: bits 15:10 of the drive level v of x, which is the level that selected the knots for that sample;
* the correlation y * conj(x): real part floor((yI*xI + yQ*xQ) / 2^s), imaginary part floor((yQ*xI - yI*xQ) / 2^s);
* the power floor((xI*xI + xQ*xQ) / 2^s).

Accumulators and windows
------------------------

Each chain has an accumulator of 64 bins. A bin holds the sum of the real and of the imaginary correlation parts (32 bits signed each), the power sum (40 bits unsigned) and the record count (24 bits). Each accumulator takes one record in every ``clk_half`` cycle, including back-to-back records to one bin.

The ``WINDOW`` command clears every bin of every accumulator and opens a window. The first ORX sample counted is the one launched on the second half edge after the quarter edge that transfers the command's header word. The window then counts the records of W consecutive half edges of ORX launches, with

W = min(``WINDOW_LENGTH``, 2^s_min - 1, 2^24 - 1)

where s_min is the smallest ``STAT_SHIFT`` of the four chains when the window opens. With W = 0 a ``WINDOW`` clears the bins and sets the flags like any other and counts no record. Its window closes as one whose last counted ORX sample was launched on half edge H + 2 would, with H the quarter edge that transfers the header. The bound makes overflow impossible: a correlation record is at most 2^(31-s) in size, so 2^s - 1 records sum to less than 2^31, and the power and count sums stay within their widths too. Each record is shifted by its chain's ``STAT_SHIFT`` as it stands for the record's ORX sample (Registers). A write that sets any chain's ``STAT_SHIFT`` below s_min while the window is open, with its data word transferred at quarter edge Q, ends the window early: the last record counted is that of the ORX sample launched on half edge Q - 2, the last one shifted by the old value, so every counted record keeps the bound. ``STATUS.window_open`` is 1 from the transfer of the header until the last counted record has been added. With n the half edge on which the last counted ORX sample is launched, a ``REFIT`` or bin ``READ`` whose header is transferred at n + 12 or later finds the window closed, and one transferred earlier is answered with BUSY. A ``STATUS`` data word launched at n + 16 or later reads ``window_open`` as 0. A window that ``rst_half_n`` or ``rst_dp_n`` interrupts is closed, and its bins read as zero.

A window restart never carries a sum from the old window into the new one. Records are not counted from the transfer of the header until the bins are cleared, so no record reads a bin before the clear and writes it after, and a record takes the previous record's sum in place of the SRAM word only when that record was counted in the same window.

Statistics validity
-------------------

The statistics of a chain describe the table that was in use while they were measured, and a refit is correct only while that table is still the active one. Each chain therefore has a statistics valid flag, shown in ``STATUS`` bits 7:4 (bit 4 + k for chain k).

* When a ``WINDOW`` command opens a window, every chain's flag is set, except that of a chain whose tables were swapped by a slot strobe presented in the 32 ``clk_dp`` cycles before the quarter edge that transfers the header. Samples corrected with the old table are still in flight then, so those records would mix two tables. Every ``STATUS`` data word of a later command shows the flags that the window start set. With H the quarter edge that transfers the ``WINDOW`` header, the first such word is launched on H + 32 at the earliest.
* A swap of a chain's tables at any later time clears that chain's flag, during the window and after it. A ``STATUS`` data word that is launched on quarter edge L shows the clear for a swap presented in the cycle after edge L - 15 or earlier, and not for a later one.
* Every reset (``rst_dp_n``, ``rst_half_n`` or ``rst_qtr_n``) clears every flag, and so does a window that a reset interrupts. With E1 the edge that takes the pin's fall (block specification, Resets), a ``STATUS`` data word launched on quarter edge E1 + 9 or later shows the clear by ``rst_half_n``, and one launched earlier does not. A ``WINDOW`` whose header is transferred on E1 or later and is answered with OK sets the flags again. ``rst_qtr_n`` and ``rst_dp_n`` also reset the streams: a word launched on E1 + 2 or earlier (``rst_qtr_n``) or on E1 - 2 or earlier (``rst_dp_n``) is still transferred and shows the flags as they were, later words of the command are lost, and the first ``STATUS`` word read after the reset shows the clear. ``rst_dp_n`` also clears the record of earlier swaps, because it returns both tables to unity and drops every sample in flight, so a ``WINDOW`` soon after it sets every flag.

A refit checks the flag of each chain in its mask when that chain's fit ends, which is where its hand-over would begin or where a check of the fit has failed. If the flag is clear, the chain's code is 5 in place of any other, and it hands nothing over, while the other chains go on. A refit can be repeated on the same window as long as no swap came in between, because the active table is then still the one that the statistics describe.

Fitter
------

The ``REFIT`` command fits new tables for the chains in its mask. It uses IEEE 754 single precision with round to nearest even. Subnormal values are flushed to zero, and the reciprocal is accurate to 1 ulp. For each chain, with P_b, C_b the power and correlation sums of bin b, it computes the following.

#. Scaling: e is the index of the most significant 1 of the largest P_b. Every P_b, and the real and imaginary parts of every C_b, is converted to single precision and multiplied by 2^-e. If every P_b is 0 the fit fails with code 1.
#. Weights: the centre of bin b lies at knot position u = (2b + 1)(K - 1) / 128, so it weights knot k_b = floor(u) by w0 = 1 - f_b and knot k_b + 1 by w1 = f_b, with f_b = u - k_b.
#. Normal equations: A = sum of p_b a_b a_b^T + lambda D^T D + mu I and r = sum of a_b c_b + mu G, with D the second difference of the K knots and G the target gain ``GAIN``. A is symmetric and pentadiagonal.
#. Solution: A = L D L^T is factored without pivoting, and h is found by forward substitution, a division by the pivots and back substitution. A pivot that is not finite fails the fit with code 4, and one below ``PIVOT_FLOOR`` with code 2.
#. New knots: T_new = T_old * G / h, from the active table at the time of the refit. If \|h\|^2 at a knot is not finite, the fit fails with code 4, and if it is below ``H_FLOOR``, with code 3. A new knot that is not finite fails it with code 4. A knot that no bin with a non-zero power sum weights has no data, and it keeps its value from the active table exactly, without a check of its h. Each other knot is rounded to the nearest 18-bit value, ties to even, and saturated.

The exact order of operations is given in the block specification. Where every knot of a fit moves by less than 1 LSB when any reciprocal in it changes by 1 ulp, the fitter's tables are within 4 LSB of the reference model in each 18-bit part, and its status codes are equal to the model's wherever no pivot and no \|h\|^2 lies within 1 ulp of its floor. An ill-conditioned fit, such as a negative ``LAMBDA`` with ``MU`` at 0, can fall outside that condition, and a model with another reciprocal of the same accuracy can then differ from the design by more than 4 LSB and in its codes. A failed fit hands nothing over, so that chain's active and shadow tables are unchanged. A fit that passes writes all K knots of the chain's shadow table and commits it, so the next slot strobe puts it in use. A chain whose tables are swapped between the window and the refit fails with code 5 (see Statistics validity).

The refit takes at most 4,000 ``clk_qtr`` cycles for four chains at K = 16, counted from the transfer of the header word to the last table write. ``REFIT_CYCLES`` gives the count of the last refit.

A ``REFIT`` whose chain mask is empty (bits 3:0 all zero) fits no chain. Like any other ``REFIT`` it is answered with BUSY while a window is open. Otherwise it is answered with OK, ``FIT_STATUS`` then reads 0xFFFF (no chain fitted) and ``REFIT_CYCLES`` reads 3. No table, shadow table or statistics valid flag changes. Bits 15:4 of the address field of a ``REFIT`` are ignored.

Parameter range
~~~~~~~~~~~~~~~

The five FP32 registers ``LAMBDA``, ``MU``, ``GAIN``, ``PIVOT_FLOOR`` and ``H_FLOOR`` take any 32-bit value and read back exactly as written. Their range is every finite value. The fitter uses a subnormal value as a zero of the same sign, and it uses a negative ``LAMBDA`` or ``MU`` as it is, which can leave a pivot below its floor (code 2).

A NaN or an infinity lies outside the range. The refit then still runs to its end in the usual time and hands nothing over for a chain whose fit fails. The chain codes are the following, where the first failing check in the order of operations wins as always:

.. list-table::
   :header-rows: 1

   * - Register
     - NaN
     - +Inf
     - -Inf
   * - ``LAMBDA``, ``MU``
     - 4, at the first pivot
     - 4, at the first pivot
     - 4, at the first pivot
   * - ``GAIN``
     - 4, at the first knot with data
     - 4, at the first knot with data
     - 4, at the first knot with data
   * - ``PIVOT_FLOOR``
     - no pivot is below it
     - 2, at the first finite pivot
     - no pivot is below it
   * - ``H_FLOOR``
     - no \|h\|^2 is below it
     - 3, at the first knot with data
     - no \|h\|^2 is below it

A chain with an empty window still gives code 1, and a chain whose statistics are not valid gives code 5, whatever the parameters. A NaN floor therefore works like -Inf and turns its check off, and only the checks for values that are not finite remain. Without the ``H_FLOOR`` check, a knot whose \|h\|^2 is close to zero is given a large gain, saturated to the 18-bit range.

Configuration and report streams
--------------------------------

The host sends commands as 32-bit words on the configuration stream. The block answers each command with exactly one report header, followed by data words for a read, on the report stream. Commands are taken one at a time in order: ``cfg_ready`` stays low from the last word of a command until its report header has been sent, and through a refit.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 1 = ``WRITE``, 2 = ``READ``, 3 = ``WINDOW``, 4 = ``REFIT``
   * - 27:24
     - reserved
     - sent as 0, echoed
   * - 23:16
     - count
     - data words of ``WRITE`` and ``READ`` (1 to 255), 0 otherwise
   * - 15:0
     - address
     - first register of ``WRITE`` and ``READ``; for ``REFIT`` the chain mask in bits 3:0

A ``WRITE`` header is followed by its count of data words, which go to consecutive addresses. A ``READ`` reads consecutive addresses.

Report header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - echoed
   * - 27:24
     - reserved
     - echoed
   * - 23:16
     - count
     - data words that follow: the read count for a ``READ`` that succeeds, else 0
   * - 15:8
     - status
     - 0 = OK, 1 = BUSY, 2 = BAD_ADDRESS, 3 = BAD_OPCODE
   * - 7:0
     - address
     - bits 7:0 of the command's address

Every data word of a ``WRITE`` is taken, even when the command fails, so the stream stays framed. A write to a read-only register is ignored and answered with OK. The count field of ``WINDOW`` and ``REFIT`` is ignored, and no data words are taken for them. ``cfg_ready`` stays low until the last data word of a ``READ`` report has been sent, and it is 0 at the quarter edge after a ``WRITE`` header, where the header is checked. At every other quarter edge at which the ``clk_qtr`` domain runs, ``cfg_ready`` is 1. Once ``rpt_valid`` is 1, it stays 1 with ``rpt_data`` unchanged until the word is taken, unless a reset reaches the ``clk_qtr`` domain. A command with an unknown opcode, or a ``WRITE`` or ``READ`` with count 0, is answered with BAD_OPCODE, and no data words are taken for it. A ``WRITE`` or ``READ`` whose addresses are not all valid is answered with BAD_ADDRESS and changes nothing. The ``WRITE`` report is sent after its last data word.

Where two requests meet on one resource, the outcome is as follows:

* The address check comes first. A ``READ`` whose addresses are not all valid is answered with BAD_ADDRESS, even while a window is open.
* ``REFIT`` while a window is open is answered with BUSY and does nothing.
* ``WINDOW`` while a window is open restarts the window.
* ``READ`` of accumulator bins while a window is open is answered with BUSY.
* ``WINDOW`` or ``READ`` of accumulator bins is answered with BUSY when the ``clk_half`` domain is held in reset at its check edge, and with OK otherwise. The check edge is the first quarter edge after the one that transfers the header word (Q0), and the check sees the reset as it stands after ``clk_dp`` edge Q0 + 3. A change of ``rst_half_n`` is seen there when its E3 (block specification, Resets) is Q0 + 3 or earlier, and not seen when it is later.
* A configuration write cannot meet a refit, because the stream is held through it. The fitter uses the parameters that it read when the refit began.
* A table write of the host and a table write of the fitter cannot meet, for the same reason.
* A ``READ`` samples each word on its own. A knot, shadow knot or ``CHAIN_STATUS`` data word that is launched on quarter edge L shows a strobe presented in the cycle after edge L - 7 or earlier, and not a later one.

Registers
---------

Addresses are 16 bits. Bits 15:12 select the region: 0 for the global registers, 1 to 4 for chains 0 to 3. Reserved bits read as 0. Registers marked FP32 hold IEEE single-precision values.

Global registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52430100
     - block identifier
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - bit 0 window_open, bit 1 refit_busy, bit 2 phase_error (sticky until ``rst_dp_n``), bits 7:4 statistics valid of chains 0 to 3
   * - 0x0002
     - ``WINDOW_LENGTH``
     - RW
     - 0x000400
     - bits 23:0, window length in ``clk_half`` cycles
   * - 0x0003
     - ``LAMBDA``
     - RW
     - 0x3D800000
     - FP32 regularization weight
   * - 0x0004
     - ``MU``
     - RW
     - 0x3A800000
     - FP32 diagonal loading
   * - 0x0005
     - ``GAIN``
     - RW
     - 0x3F800000
     - FP32 target gain G
   * - 0x0006
     - ``PIVOT_FLOOR``
     - RW
     - 0x35800000
     - FP32 smallest pivot
   * - 0x0007
     - ``H_FLOOR``
     - RW
     - 0x3B800000
     - FP32 smallest \|h\|^2
   * - 0x0008
     - ``REFIT_CYCLES``
     - RO
     - 0
     - bits 15:0, ``clk_qtr`` cycles of the last refit
   * - 0x0009
     - ``FIT_STATUS``
     - RO
     - 0xFFFF
     - code of chain k in bits 4k+3:4k (0 passed, 1 empty window, 2 pivot, 3 \|h\|^2, 4 not finite, 5 statistics not valid, 15 not fitted)

``phase_error`` is set when a chain's divider is not in phase with the top's. ``refit_busy`` reads as 0, because the stream is held through a refit. ``FIT_STATUS`` is copied from the fitter when a refit ends, and a ``REFIT`` answered with BUSY leaves it unchanged. ``REFIT_CYCLES`` counts to the last table write that the refit makes, or to its end if it writes none, and wraps at 16 bits.

Chain registers, at 0x1000 + 0x1000 * k:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 + 2j
     - ``KNOT_I[j]``
     - RW
     - 65536
     - bits 17:0, sign-extended on read
   * - 0x001 + 2j
     - ``KNOT_Q[j]``
     - RW
     - 0
     - bits 17:0, sign-extended on read
   * - 0x040
     - ``COMMIT``
     - WO
     -
     - any value commits the shadow table; a ``READ`` returns 0
   * - 0x041
     - ``LOOP_DELAY``
     - RW
     - 0
     - bits 4:0, 0 to 16; larger values are stored as 16
   * - 0x042
     - ``STAT_SHIFT``
     - RW
     - 16
     - bits 4:0
   * - 0x043
     - ``POWER_SCALE``
     - RW
     - 0x8000
     - bits 15:0
   * - 0x044
     - ``CHAIN_STATUS``
     - RO
     - 0
     - bit 0 active table, bit 1 shadow complete
   * - 0x080 + 2j
     - ``SHADOW_I[j]``
     - RO
     - 65536
     - bits 17:0 of the shadow knot, sign-extended
   * - 0x081 + 2j
     - ``SHADOW_Q[j]``
     - RO
     - 0
     - bits 17:0 of the shadow knot, sign-extended
   * - 0x100 + 4b
     - ``BIN_CORR_RE[b]``
     - RO
     - 0
     - correlation sum, real part
   * - 0x101 + 4b
     - ``BIN_CORR_IM[b]``
     - RO
     - 0
     - correlation sum, imaginary part
   * - 0x102 + 4b
     - ``BIN_POWER[b]``
     - RO
     - 0
     - power sum, bits 31:0
   * - 0x103 + 4b
     - ``BIN_COUNT[b]``
     - RO
     - 0
     - power sum bits 39:32 in bits 31:24, record count in bits 23:0

j runs from 0 to K - 1 and b from 0 to 63. A write of ``KNOT_I[j]`` is held in one register shared by every knot and chain, and the next write of any ``KNOT_Q[j]`` writes the held I and its own Q into knot j of the shadow table. The held value is 65536 after ``rst_qtr_n``. A refit's hand-over neither uses nor changes the held value. A read of a knot returns the active table, and a read of a shadow knot returns the shadow table, so that you can check a load before the strobe. With Q the quarter edge that transfers a chain write's data word, a knot or commit write has the ``clk_dp`` cycle after edge Q as its cycle in the rules of Knot tables. A strobe presented in the cycle after edge Q or earlier therefore does not see it, and one presented in the cycle after edge Q + 1 or later does. ``POWER_SCALE`` applies from the TX sample presented in the cycle after edge Q + 2, ``LOOP_DELAY`` from the ORX sample launched on half edge Q + 4, and ``STAT_SHIFT`` from the ORX sample launched on half edge Q.

Resets
------

All three resets are active low at the pins and may change at any time. Each pin is sampled by a two-stage synchronizer on ``clk_dp``, which runs in every mode, so both its assertion and its release take effect on ``clk_dp`` edges, a few edges after the pin changes. The block specification (Resets) gives the exact edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Minimum length
   * - ``rst_dp_n``
     - everything: the dividers, which stop ``clk_half`` and ``clk_qtr``, and through them the ``clk_half`` and ``clk_qtr`` domains
     - 2 ``clk_dp`` cycles
   * - ``rst_half_n``
     - the ``clk_half`` domain: ORX capture, the chains' statistics front ends, the accumulators, any open window and the statistics valid flags
     - 2 ``clk_half`` cycles
   * - ``rst_qtr_n``
     - the ``clk_qtr`` domain: the packet handler, the global and fitter registers, the fitter, the table loader and the statistics valid flags
     - 2 ``clk_qtr`` cycles

A low pulse of the minimum length is always taken. A reset of the ``clk_dp`` domain resets the TX paths, the knot tables to unity and the chain settings. It holds the dividers from the fourth ``clk_dp`` edge after the pin falls, and the ``clk_half`` and ``clk_qtr`` domains leave reset two of their own edges after the dividers restart.

While a domain is in reset, its ports transfer nothing. TX samples are dropped while the ``clk_dp`` domain is in reset, and records and ORX samples are ignored while the ``clk_half`` domain is in reset. ``cfg_ready`` and ``rpt_valid`` are 0 at every quarter edge at which the ``clk_qtr`` domain is in reset, marked or not, the first quarter edge after the dividers restart included. They change only at quarter edges, with two exceptions after ``rst_dp_n``: both fall to 0 at the third ``clk_dp`` edge after the pin falls (E3 of the block specification, Resets), the last edge before the dividers stop, and ``cfg_ready`` rises at E10 of the release, three edges before the first quarter edge at which the ``clk_qtr`` domain runs. While ``rst_dp_n`` holds the dividers there is no quarter edge, so neither stream transfers a word.

A table load, window, refit or packet in flight when its domain is reset is abandoned, never resumed. A chain whose shadow table was half written by an abandoned load keeps it incomplete, so it is never swapped in. The first access after a reset is served normally.

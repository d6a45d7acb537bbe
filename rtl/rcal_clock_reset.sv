// Clocks, resets and phase outputs

module rcal_clock_reset (
  input  logic       clk_dp,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_dp_n,
  input  logic       rst_half_n,
  input  logic       rst_qtr_n,
  input  logic [3:0] chain_half_phase,

  output logic       clk_root,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       half_state,
  output logic       qtr_state,
  output logic       divider_rst_n,
  output logic       chain_rst_dp_n,
  output logic       half_rst_n,
  output logic       qtr_rst_n,
  output logic       stream_enable,
  output logic       stream_open,
  output logic       half_phase,
  output logic       qtr_phase,
  output logic       phase_error
);

  logic dp_sync_n;
  logic dp_sync_last;
  logic dp_hold_n;
  logic half_sync_n;
  logic qtr_sync_n;
  logic restart_n;
  logic qtr_request_n;
  logic half_toggle;
  logic qtr_toggle;

  // root clock
  rcal_clock_mux u_root_mux (
    .clk0    (clk_dp),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  // synchronize the reset pins on the root clock, which always runs
  rcal_reset_sync u_dp_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_dp_n),
    .rst_out_n (dp_sync_n)
  );

  rcal_reset_sync u_half_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_half_n),
    .rst_out_n (half_sync_n)
  );

  rcal_reset_sync u_qtr_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_qtr_n),
    .rst_out_n (qtr_sync_n)
  );

  // hold the dividers at two edges at least
  // A rst_dp_n pulse of the minimum length can leave the synchronizer output
  // low at one edge only. The hold request stays low one edge longer, so
  // that the dividers are held at two edges at least, and the stream gate
  // below, which falls at the edge before the hold, has three clk_dp
  // periods before the restart edge.
  always_ff @(posedge clk_root) begin
    dp_sync_last <= dp_sync_n;
  end

  assign dp_hold_n = dp_sync_n & dp_sync_last;

  // One register resets the top's dividers and clk_dp logic. The chains take
  // the hold request and register it once at their ports, so every divider
  // of the block still leaves reset on the same clk_dp edge, and the long
  // wire to each chain has a whole cycle.
  always_ff @(posedge clk_root) begin
    divider_rst_n <= dp_hold_n;
  end

  assign chain_rst_dp_n = dp_hold_n;

  // dividers
  rcal_clock_div2 u_half_divider (
    .clk_dp     (clk_root),
    .rst_dp_n   (divider_rst_n),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .half_state (half_toggle)
  );

  rcal_clock_div4 u_qtr_divider (
    .clk_dp     (clk_root),
    .rst_dp_n   (divider_rst_n),
    .test_mode  (test_mode),
    .half_state (half_toggle),
    .clk_qtr    (clk_qtr),
    .qtr_state  (qtr_toggle)
  );

  // copies of the divider states for the logic
  // The dividers' toggles are clocked at the root of the clock tree, about
  // 500 ps ahead of the registers that read the states. Paths from the
  // toggles into those registers needed that much hold delay, which then
  // broke setup at the slow corner (top sign-off, -50.8 ps setup at SS and
  // -52.2 ps hold at FF, top-10). These copies have the toggles' next-state
  // functions and reset, so they hold the same values on every edge, and
  // they are clocked with the registers that read them. Only the reset
  // crosses from the root.
  always_ff @(posedge clk_root) begin
    if (!divider_rst_n) begin
      half_state <= 1'b0;
      qtr_state <= 1'b0;
    end else begin
      half_state <= ~half_state;
      if (!half_state) begin
        qtr_state <= ~qtr_state;
      end
    end
  end

  // derive the divided-domain resets
  // These registers are read by clk_half and clk_qtr registers, so they load
  // only at edges that are not half edges. Their clear acts only while the
  // dividers are held, when there is no half edge either. restart_n keeps
  // both domains in reset through the first two edges of their own clock
  // after the dividers restart.
  always_ff @(posedge clk_root) begin
    if (!divider_rst_n) begin
      restart_n <= 1'b0;
      half_rst_n <= 1'b0;
      qtr_request_n <= 1'b0;
    end else if (half_state) begin
      restart_n <= 1'b1;
      half_rst_n <= half_sync_n & restart_n;
      qtr_request_n <= qtr_sync_n & restart_n;
    end
  end

  // gate the streams one quarter edge ahead of the clk_qtr reset
  // The gate is a clk_qtr register because cfg_ready and rpt_valid are timed
  // on clk_qtr. qtr_rst_n copies it at the edge after each quarter edge, so
  // both show the same value at every quarter edge, and no stream transfer
  // completes at an edge at which the domain is in reset. Unlike the gate,
  // qtr_rst_n is also cleared while the dividers are held.
  always_ff @(posedge clk_qtr) begin
    stream_enable <= qtr_request_n;
  end

  // close the stream ports from the edge at which the dividers see rst_dp_n
  // No quarter edge comes while the dividers are held, so stream_enable keeps
  // its value from before the reset through the hold and shows it again at
  // the restart edge, at which the clk_qtr domain is in reset. This clk_dp
  // register falls at the edge that loads divider_rst_n low (E3), which at
  // least two held edges follow, and rises only at an edge after a quarter
  // edge once restart_n is set, so it is 0 at the restart edge. It reaches
  // only the stream ports, never a register, so it may change at a half
  // edge. Every change therefore falls at least three clk_dp edges before
  // the next quarter edge. The functional constraints time its paths to the
  // ports over three clk_dp periods on that ground, and an assertion below
  // checks it.
  always_ff @(posedge clk_root) begin
    if (!dp_sync_n || !divider_rst_n) begin
      stream_open <= 1'b0;
    end else if (half_state && qtr_state && restart_n) begin
      stream_open <= 1'b1;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!divider_rst_n) begin
      qtr_rst_n <= 1'b0;
    end else if (half_state && qtr_state) begin
      qtr_rst_n <= qtr_request_n;
    end
  end

  // phase outputs
  // Gating with the synchronizer output keeps the marks low from the edge
  // before the dividers stop, so no edge is marked that does not come.
  // Gating with divider_rst_n as well keeps them low through the hold after
  // a pulse that leaves the synchronizer output low at one edge only, whose
  // output is high again before the state copies are cleared.
  always_ff @(posedge clk_root) begin
    half_phase <= half_state & dp_sync_n & divider_rst_n;
    qtr_phase <= half_state & ~qtr_state & dp_sync_n & divider_rst_n;
  end

  // compare the chains' dividers with the top's
  // The flag is read on clk_qtr, so it only changes at edges that are not
  // half edges. The clear acts while the dividers are held, which also
  // covers the cycles in which half_phase is gated and the chains' copies
  // are not.
  always_ff @(posedge clk_root) begin
    if (!divider_rst_n) begin
      phase_error <= 1'b0;
    end else if (half_state && chain_half_phase != {4{half_phase}}) begin
      phase_error <= 1'b1;
    end
  end

  // stop any simulation at once on a divider out of phase, or on a copy
  // of a divider state that differs from its divider
  // The check starts once divider_rst_n has been low on three edges in a
  // row. Before the first reset every register may start at any value (the
  // netlist simulations start them all at one, or at random). The first low
  // edge can then come from divider_rst_n's own start value while the
  // chains' reset registers start high, and the second from the
  // synchronizer's start value, after which the phase registers still hold
  // values from before that reset. A third comes from the synchronizer
  // after both have been flushed, and from then on every divider has been
  // reset on the same edges. The phase check also skips the edge after one
  // at which divider_rst_n is low, because half_phase is gated there and the
  // chains' copies are not.
`ifndef SYNTHESIS
  bit [1:0] divider_reset_edges = 2'd0;
  bit divider_ran = 1'b0;
  logic [1:0] stream_open_last;

  always_ff @(posedge clk_root) begin
    divider_ran <= divider_rst_n;
    if (!divider_rst_n) begin
      if (divider_reset_edges != 2'd3) begin
        divider_reset_edges <= divider_reset_edges + 2'd1;
      end
    end else if (divider_reset_edges != 2'd3) begin
      divider_reset_edges <= 2'd0;
    end
    if (divider_reset_edges == 2'd3 && divider_rst_n && divider_ran && !test_mode) begin
      assert (chain_half_phase == {4{half_phase}});
    end
    // the copies of the divider states hold the dividers' values
    if (divider_reset_edges == 2'd3 && !test_mode) begin
      assert (half_state == half_toggle && qtr_state == qtr_toggle);
    end
    // the stream gate did not change at the two edges before a quarter
    // edge, which the three-period paths to the stream ports take for granted
    stream_open_last <= {stream_open_last[0], stream_open};
    if (divider_reset_edges == 2'd3 && !test_mode && divider_rst_n && !half_state && !qtr_state) begin
      assert (stream_open == stream_open_last[0] && stream_open == stream_open_last[1]);
    end
  end
`endif

endmodule

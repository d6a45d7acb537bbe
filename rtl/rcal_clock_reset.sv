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
  output logic       rst_half_sync_n,
  output logic       rst_qtr_sync_n,
  output logic       divider_rst_n,
  output logic       chain_rst_half_n,
  output logic       half_phase,
  output logic       qtr_phase,
  output logic       phase_error
);

  logic rst_dp_sync_n;
  logic half_sync_in_n;
  logic qtr_sync_in_n;

  // root clock
  rcal_clock_mux u_root_mux (
    .clk0    (clk_dp),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_root)
  );

  // synchronize rst_dp_n
  rcal_reset_sync u_dp_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_dp_n),
    .rst_out_n (rst_dp_sync_n)
  );

  // One register feeds the chains' rst_dp_n ports and the top's dividers, so
  // every divider of the block leaves reset on the same clk_dp edge.
  always_ff @(posedge clk_root) begin
    divider_rst_n <= rst_dp_sync_n;
  end

  // dividers
  rcal_clock_div2 u_half_divider (
    .clk_dp     (clk_root),
    .rst_dp_n   (divider_rst_n),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .half_state (half_state)
  );

  rcal_clock_div4 u_qtr_divider (
    .clk_dp     (clk_root),
    .rst_dp_n   (divider_rst_n),
    .test_mode  (test_mode),
    .half_state (half_state),
    .clk_qtr    (clk_qtr),
    .qtr_state  (qtr_state)
  );

  // synchronize the divided-domain resets
  // rst_dp_n holds both synchronizers, so their domains leave reset two of
  // their own edges after the dividers restart.
  assign half_sync_in_n = rst_half_n & rst_dp_sync_n;
  assign qtr_sync_in_n = rst_qtr_n & rst_dp_sync_n;

  rcal_reset_sync u_half_sync (
    .clk       (clk_half),
    .rst_in_n  (half_sync_in_n),
    .rst_out_n (rst_half_sync_n)
  );

  rcal_reset_sync u_qtr_sync (
    .clk       (clk_qtr),
    .rst_in_n  (qtr_sync_in_n),
    .rst_out_n (rst_qtr_sync_n)
  );

  // Re-register the clk_half reset for the chains only at edges that are not
  // half edges, because the chains' clk_half registers capture it.
  always_ff @(posedge clk_root) begin
    if (!divider_rst_n) begin
      chain_rst_half_n <= 1'b0;
    end else if (half_state) begin
      chain_rst_half_n <= rst_half_sync_n;
    end
  end

  // phase outputs
  // Gating with the synchronized reset keeps the marks low from the first
  // edge of a reset, before the dividers stop.
  always_ff @(posedge clk_root) begin
    half_phase <= half_state & rst_dp_sync_n;
    qtr_phase <= half_state & ~qtr_state & rst_dp_sync_n;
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

  // stop any simulation at once on a divider out of phase
  always_ff @(posedge clk_root) begin
    if (divider_rst_n && !test_mode) begin
      assert (chain_half_phase == {4{half_phase}});
    end
  end

endmodule

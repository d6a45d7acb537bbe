// Statistics front end

module rcal_stat_front
  import rcal_pkg::*;
(
  input  logic                           clk_dp,
  input  logic                           clk_half,
  input  logic                           rst_dp_n,
  input  logic                           rst_half_n,
  input  logic                           half_state,

  input  logic [2*SAMPLE_BITS-1:0]       reference_data,
  input  logic [BIN_BITS-1:0]            reference_bin,
  input  logic                           reference_valid,
  input  logic [31:0]                    orx_data,
  input  logic                           orx_valid,
  input  logic [4:0]                     loop_delay,
  input  logic [4:0]                     stat_shift,

  output logic                           stat_valid,
  output logic [BIN_BITS-1:0]            stat_bin,
  output logic [CORR_RECORD_BITS-1:0]    stat_corr_re,
  output logic [CORR_RECORD_BITS-1:0]    stat_corr_im,
  output logic [POWER_RECORD_BITS-1:0]   stat_power
);

  localparam int LINE_LENGTH = LOOP_DELAY_MAX + 2;
  localparam int ENTRY_BITS = BIN_BITS + 2 * SAMPLE_BITS;

  logic [LINE_LENGTH-1:0][ENTRY_BITS-1:0]     reference_line;
  logic [LINE_LENGTH-1:0]                     reference_valid_line;
  logic [ENTRY_BITS-1:0]                      reference_pick;
  logic                                       reference_pick_valid;
  logic [31:0]                                observed;
  logic                                       observed_valid;
  logic                                       half_reset_n;
  logic                                       record_valid;
  logic [BIN_BITS-1:0]                        record_bin;
  logic [CORR_RECORD_BITS-1:0]                record_corr_re;
  logic [CORR_RECORD_BITS-1:0]                record_corr_im;
  logic [POWER_RECORD_BITS-1:0]               record_power;

  // capture the ORX word, which only changes at half edges
  always_ff @(posedge clk_dp) begin
    observed <= orx_data;
    observed_valid <= orx_valid;
  end

  // delay the reference, its bin and its valid bit by up to LINE_LENGTH samples
  always_ff @(posedge clk_dp) begin
    reference_line <= {reference_line[LINE_LENGTH-2:0], reference_bin, reference_data};
  end

  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      reference_valid_line <= '0;
    end else begin
      reference_valid_line <= {reference_valid_line[LINE_LENGTH-2:0], reference_valid};
    end
  end

  // The clk_dp registers below feed or follow clk_half registers, so they
  // load only in the cycle that ends at a falling edge of clk_half and never
  // change at a half edge. The ORX word on the port at half edge H pairs with
  // the reference that left beside tx_out 2 + L edges earlier, which stage
  // L + 1 of the line holds in the cycle before edge 2H + 1.
  always_ff @(posedge clk_dp) begin
    if (half_state) begin
      reference_pick <= reference_line[loop_delay + 5'd1];
    end
  end

  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      reference_pick_valid <= 1'b0;
    end else if (half_state) begin
      reference_pick_valid <= reference_valid_line[loop_delay + 5'd1];
    end
  end

  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      half_reset_n <= 1'b0;
    end else if (half_state) begin
      half_reset_n <= rst_half_n;
    end
  end

  rcal_stat_record u_record (
    .clk_half        (clk_half),
    .half_reset_n    (half_reset_n),
    .observed        (observed),
    .observed_valid  (observed_valid),
    .reference       (reference_pick[2*SAMPLE_BITS-1:0]),
    .reference_bin   (reference_pick[ENTRY_BITS-1:2*SAMPLE_BITS]),
    .reference_valid (reference_pick_valid),
    .stat_shift      (stat_shift),
    .record_valid    (record_valid),
    .record_bin      (record_bin),
    .record_corr_re  (record_corr_re),
    .record_corr_im  (record_corr_im),
    .record_power    (record_power)
  );

  // re-sample the record for the port
  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      stat_valid <= 1'b0;
    end else if (half_state) begin
      stat_valid <= record_valid & rst_half_n;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (half_state) begin
      stat_bin <= record_bin;
      stat_corr_re <= record_corr_re;
      stat_corr_im <= record_corr_im;
      stat_power <= record_power;
    end
  end

endmodule

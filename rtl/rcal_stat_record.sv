// Statistics record arithmetic

module rcal_stat_record
  import rcal_pkg::*;
(
  input  logic                                clk_half,
  input  logic                                half_reset_n,

  input  logic [2*SAMPLE_BITS-1:0]            observed,
  input  logic                                observed_valid,
  input  logic [2*SAMPLE_BITS-1:0]            reference,
  input  logic [BIN_BITS-1:0]                 reference_bin,
  input  logic                                reference_valid,
  input  logic [4:0]                          stat_shift,

  output logic                                record_valid,
  output logic [BIN_BITS-1:0]                 record_bin,
  output logic signed [CORR_RECORD_BITS-1:0]  record_corr_re,
  output logic signed [CORR_RECORD_BITS-1:0]  record_corr_im,
  output logic [POWER_RECORD_BITS-1:0]        record_power
);

  logic                                 capture_valid;
  logic signed [SAMPLE_BITS-1:0]        observed_i;
  logic signed [SAMPLE_BITS-1:0]        observed_q;
  logic signed [SAMPLE_BITS-1:0]        reference_i;
  logic signed [SAMPLE_BITS-1:0]        reference_q;
  logic [BIN_BITS-1:0]                  capture_bin;
  logic [4:0]                           shift;
  logic                                 product_valid;
  logic [BIN_BITS-1:0]                  product_bin;
  logic signed [CORR_RECORD_BITS-1:0]   corr_re;
  logic signed [CORR_RECORD_BITS-1:0]   corr_im;
  logic [POWER_RECORD_BITS-1:0]         square_sum;
  logic [POWER_RECORD_BITS-1:0]         power;

  // Capture the pair and the settings before any arithmetic, because the
  // clk_dp registers that feed them leave only one clk_dp period. A pair
  // makes a record only when both of its samples are valid.
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= observed_valid & reference_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    observed_i <= observed[2*SAMPLE_BITS-1:SAMPLE_BITS];
    observed_q <= observed[SAMPLE_BITS-1:0];
    reference_i <= reference[2*SAMPLE_BITS-1:SAMPLE_BITS];
    reference_q <= reference[SAMPLE_BITS-1:0];
    capture_bin <= reference_bin;
    shift <= stat_shift;
  end

  // correlate y with conj(x) and take the power of x
  assign square_sum = reference_i * reference_i + reference_q * reference_q;

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    corr_re <= observed_i * reference_i + observed_q * reference_q;
    corr_im <= observed_q * reference_i - observed_i * reference_q;
    power <= square_sum;
    product_bin <= capture_bin;
  end

  // shift the record down
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    record_bin <= product_bin;
    record_corr_re <= corr_re >>> shift;
    record_corr_im <= corr_im >>> shift;
    record_power <= power >> shift;
  end

endmodule

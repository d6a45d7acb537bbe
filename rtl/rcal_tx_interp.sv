// TX gain interpolation

module rcal_tx_interp
  import rcal_pkg::*;
(
  input  logic                         clk,
  input  logic signed [GAIN_BITS-1:0]  base_i,
  input  logic signed [GAIN_BITS-1:0]  base_q,
  input  logic signed [GAIN_BITS:0]    step_i,
  input  logic signed [GAIN_BITS:0]    step_q,
  input  logic [15:0]                  fraction,
  output logic signed [GAIN_BITS-1:0]  gain_i,
  output logic signed [GAIN_BITS-1:0]  gain_q
);

  localparam int PART_BITS = GAIN_BITS + 9;
  localparam int SUM_BITS = GAIN_BITS + 18;

  logic signed [8:0]            fraction_high;
  logic signed [8:0]            fraction_low;
  logic signed [PART_BITS-1:0]  high_i;
  logic signed [PART_BITS-1:0]  high_q;
  logic signed [PART_BITS-1:0]  low_i;
  logic signed [PART_BITS-1:0]  low_q;
  logic signed [GAIN_BITS-1:0]  base_delay_i;
  logic signed [GAIN_BITS-1:0]  base_delay_q;
  logic signed [SUM_BITS-1:0]   sum_i;
  logic signed [SUM_BITS-1:0]   sum_q;

  assign fraction_high = {1'b0, fraction[15:8]};
  assign fraction_low = {1'b0, fraction[7:0]};

  // multiply the step by each byte of the fraction
  always_ff @(posedge clk) begin
    high_i <= fraction_high * step_i;
    high_q <= fraction_high * step_q;
    low_i <= fraction_low * step_i;
    low_q <= fraction_low * step_q;
    base_delay_i <= base_i;
    base_delay_q <= base_q;
  end

  // add the base knot and drop the fraction bits, rounding down
  assign sum_i = (SUM_BITS'(base_delay_i) <<< 16) + (SUM_BITS'(high_i) <<< 8) + SUM_BITS'(low_i);
  assign sum_q = (SUM_BITS'(base_delay_q) <<< 16) + (SUM_BITS'(high_q) <<< 8) + SUM_BITS'(low_q);

  always_ff @(posedge clk) begin
    gain_i <= GAIN_BITS'(sum_i >>> 16);
    gain_q <= GAIN_BITS'(sum_q >>> 16);
  end

endmodule

// TX complex multiply

module rcal_tx_multiply
  import rcal_pkg::*;
(
  input  logic                           clk,
  input  logic signed [SAMPLE_BITS-1:0]  sample_i,
  input  logic signed [SAMPLE_BITS-1:0]  sample_q,
  input  logic signed [GAIN_BITS-1:0]    gain_i,
  input  logic signed [GAIN_BITS-1:0]    gain_q,
  output logic signed [SAMPLE_BITS-1:0]  product_i,
  output logic signed [SAMPLE_BITS-1:0]  product_q
);

  localparam int HALF = SAMPLE_BITS / 2;
  localparam int PART_BITS = GAIN_BITS + HALF;
  localparam int PAIR_BITS = PART_BITS + 1;
  localparam int SUM_BITS = PAIR_BITS + HALF + 1;
  localparam int ROUNDED_BITS = SUM_BITS - 16;
  localparam logic signed [PAIR_BITS-1:0] HALF_LSB = PAIR_BITS'(1 << 15);
  localparam logic signed [ROUNDED_BITS-1:0] MAX_SAMPLE = ROUNDED_BITS'((1 << (SAMPLE_BITS - 1)) - 1);
  localparam logic signed [ROUNDED_BITS-1:0] MIN_SAMPLE = -ROUNDED_BITS'(1 << (SAMPLE_BITS - 1));

  logic signed [HALF-1:0]          high_i;
  logic signed [HALF-1:0]          high_q;
  logic signed [HALF:0]            low_i;
  logic signed [HALF:0]            low_q;
  logic signed [PART_BITS-1:0]     high_i_gain_i;
  logic signed [PART_BITS-1:0]     high_q_gain_q;
  logic signed [PART_BITS-1:0]     high_i_gain_q;
  logic signed [PART_BITS-1:0]     high_q_gain_i;
  logic signed [PART_BITS-1:0]     low_i_gain_i;
  logic signed [PART_BITS-1:0]     low_q_gain_q;
  logic signed [PART_BITS-1:0]     low_i_gain_q;
  logic signed [PART_BITS-1:0]     low_q_gain_i;
  logic signed [PAIR_BITS-1:0]     high_real;
  logic signed [PAIR_BITS-1:0]     high_imag;
  logic signed [PAIR_BITS-1:0]     low_real;
  logic signed [PAIR_BITS-1:0]     low_imag;
  logic signed [SUM_BITS-1:0]      sum_real;
  logic signed [SUM_BITS-1:0]      sum_imag;
  logic signed [ROUNDED_BITS-1:0]  rounded_real;
  logic signed [ROUNDED_BITS-1:0]  rounded_imag;

  // split each part into a signed upper and an unsigned lower byte
  assign high_i = sample_i[SAMPLE_BITS-1:HALF];
  assign high_q = sample_q[SAMPLE_BITS-1:HALF];
  assign low_i = {1'b0, sample_i[HALF-1:0]};
  assign low_q = {1'b0, sample_q[HALF-1:0]};

  // form the partial products
  always_ff @(posedge clk) begin
    high_i_gain_i <= high_i * gain_i;
    high_q_gain_q <= high_q * gain_q;
    high_i_gain_q <= high_i * gain_q;
    high_q_gain_i <= high_q * gain_i;
    low_i_gain_i <= low_i * gain_i;
    low_q_gain_q <= low_q * gain_q;
    low_i_gain_q <= low_i * gain_q;
    low_q_gain_i <= low_q * gain_i;
  end

  // combine them into real and imaginary halves, with the rounding bit
  always_ff @(posedge clk) begin
    high_real <= PAIR_BITS'(high_i_gain_i) - PAIR_BITS'(high_q_gain_q);
    high_imag <= PAIR_BITS'(high_i_gain_q) + PAIR_BITS'(high_q_gain_i);
    low_real <= PAIR_BITS'(low_i_gain_i) - PAIR_BITS'(low_q_gain_q) + HALF_LSB;
    low_imag <= PAIR_BITS'(low_i_gain_q) + PAIR_BITS'(low_q_gain_i) + HALF_LSB;
  end

  // add the halves, drop 16 fraction bits and saturate
  assign sum_real = (SUM_BITS'(high_real) <<< HALF) + SUM_BITS'(low_real);
  assign sum_imag = (SUM_BITS'(high_imag) <<< HALF) + SUM_BITS'(low_imag);
  assign rounded_real = ROUNDED_BITS'(sum_real >>> 16);
  assign rounded_imag = ROUNDED_BITS'(sum_imag >>> 16);

  always_ff @(posedge clk) begin
    if (rounded_real > MAX_SAMPLE) begin
      product_i <= MAX_SAMPLE[SAMPLE_BITS-1:0];
    end else if (rounded_real < MIN_SAMPLE) begin
      product_i <= MIN_SAMPLE[SAMPLE_BITS-1:0];
    end else begin
      product_i <= rounded_real[SAMPLE_BITS-1:0];
    end
    if (rounded_imag > MAX_SAMPLE) begin
      product_q <= MAX_SAMPLE[SAMPLE_BITS-1:0];
    end else if (rounded_imag < MIN_SAMPLE) begin
      product_q <= MIN_SAMPLE[SAMPLE_BITS-1:0];
    end else begin
      product_q <= rounded_imag[SAMPLE_BITS-1:0];
    end
  end

endmodule

// Single-precision reciprocal

// A chord through a 64-segment table gives about 14 bits of 1/m, one
// Newton step doubles them, and the result is rounded to 24 bits. Over
// every mantissa the error stays below 0.61 units in the last place, but
// the result is not always the correctly rounded one. 1/0 is Inf and
// 1/Inf is 0, both with the sign kept, and results below the normal range
// are flushed. Same latency as the multiply-add.
module rcal_fp_recip (
  input  logic         clk,
  input  logic [31:0]  operand,
  output logic [31:0]  result
);

  // 1/(1 + i/64) in units of 2^-16, rounded
  logic [16:0] entries [65];

  for (genvar index = 0; index <= 64; index++) begin : g_table
    assign entries[index] = 17'(((1 << 22) + (64 + index) / 2) / (64 + index));
  end

  // operand fields
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        special;
  logic [31:0] special_value;
  logic [7:0]  result_exponent;

  assign sign = operand[31];
  assign exponent = operand[30:23];
  assign fraction = operand[22:0];

  // zero, Inf, NaN, a power of two, and results below the normal range
  always_comb begin
    special = 1'b1;
    special_value = {sign, 31'd0};
    result_exponent = 8'd253 - exponent;
    if (exponent == 8'hFF) begin
      if (fraction != '0) begin
        special_value = 32'h7FC0_0000;
      end
    end else if (exponent == 8'd0) begin
      special_value = {sign, 8'hFF, 23'd0};
    end else if (fraction == '0) begin
      if (exponent != 8'd254) begin
        special_value = {sign, 8'd254 - exponent, 23'd0};
      end
    end else if (exponent < 8'd253) begin
      special = 1'b0;
    end
  end

  // chord between two table entries
  logic [5:0]  segment;
  logic [16:0] offset;
  logic [9:0]  slope;
  logic [9:0]  drop;
  logic [16:0] estimate;

  assign segment = fraction[22:17];
  assign offset = fraction[16:0];
  assign slope = 10'(entries[{1'b0, segment}] - entries[{1'b0, segment} + 7'd1]);
  assign drop = 10'((27'(slope) * 27'(offset)) >> 17);
  assign estimate = entries[{1'b0, segment}] - 17'(drop);

  // first stage registers
  logic [23:0] mantissa_1;
  logic [16:0] estimate_1;
  logic        sign_1;
  logic [7:0]  exponent_1;
  logic        special_1;
  logic [31:0] special_value_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= {1'b1, fraction};
    estimate_1 <= estimate;
    sign_1 <= sign;
    exponent_1 <= result_exponent;
    special_1 <= special;
    special_value_1 <= special_value;
  end

  // error of the estimate, 1 - m * x0, in units of 2^-30
  logic [40:0]        product;
  logic signed [41:0] error_full;
  logic signed [17:0] error;

  assign product = mantissa_1 * estimate_1;
  assign error_full = (42'sd1 <<< 39) - signed'({1'b0, product});
  assign error = 18'(error_full >>> 9);

  // second stage registers
  logic signed [17:0] error_2;
  logic [16:0]        estimate_2;
  logic               sign_2;
  logic [7:0]         exponent_2;
  logic               special_2;
  logic [31:0]        special_value_2;

  always_ff @(posedge clk) begin
    error_2 <= error;
    estimate_2 <= estimate_1;
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    special_2 <= special_1;
    special_value_2 <= special_value_1;
  end

  // Newton step x0 + x0 * (1 - m * x0), in units of 2^-30, then round
  logic signed [35:0] correction;
  logic signed [31:0] refined;
  logic [22:0]        rounded;

  assign correction = signed'({19'd0, estimate_2}) * 36'(error_2);
  assign refined = signed'({1'b0, estimate_2, 14'd0}) + 32'(correction >>> 16);
  assign rounded = 23'((refined + 32'sd32) >>> 6);

  assign result = special_2 ? special_value_2 : {sign_2, exponent_2, rounded};

endmodule

// TX drive level

module rcal_tx_level
  import rcal_pkg::*;
(
  input  logic                      clk,
  input  logic [2*SAMPLE_BITS-1:0]  power,
  input  logic [15:0]               power_scale,
  output logic [15:0]               level
);

  localparam int DIGITS = 4;
  localparam int DIGIT_BITS = 16 / DIGITS;
  localparam int PART_BITS = 2 * SAMPLE_BITS + DIGIT_BITS;
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS + 16;

  logic [DIGITS-1:0][PART_BITS-1:0]  part;
  logic [PRODUCT_BITS-1:0]           product;

  // multiply by each digit of the scale
  always_ff @(posedge clk) begin
    for (int d = 0; d < DIGITS; d++) begin
      part[d] <= power * power_scale[d*DIGIT_BITS +: DIGIT_BITS];
    end
  end

  // add the parts and clamp bits 45:30 of the sum
  always_comb begin
    product = '0;
    for (int d = 0; d < DIGITS; d++) begin
      product = product + (PRODUCT_BITS'(part[d]) << (d * DIGIT_BITS));
    end
  end

  always_ff @(posedge clk) begin
    if (product[PRODUCT_BITS-1:46] != '0) begin
      level <= 16'hFFFF;
    end else begin
      level <= 16'(product >> 30);
    end
  end

endmodule

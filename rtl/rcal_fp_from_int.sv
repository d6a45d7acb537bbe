// Integer to single precision

// The result is sign * magnitude / 2^scale, rounded to nearest even. The
// caller keeps it in the normal range.
module rcal_fp_from_int #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0]  magnitude,
  input  logic              sign,
  input  logic [5:0]        scale,
  output logic [31:0]       result
);

  localparam int PADDED = WIDTH + 24;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // find the leading one
  logic [COUNT_BITS-1:0] leading;

  always_comb begin
    leading = COUNT_BITS'(WIDTH);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = COUNT_BITS'(WIDTH - 1 - bit_index);
      end
    end
  end

  // normalize and round
  logic [PADDED-1:0] normalized;
  logic [23:0]       kept;
  logic              guard;
  logic              rest;
  logic [24:0]       rounded;
  logic [7:0]        exponent;

  assign normalized = {magnitude, 24'd0} << leading;
  assign kept = normalized[PADDED-1:PADDED-24];
  assign guard = normalized[PADDED-25];
  assign rest = normalized[PADDED-26:0] != '0;
  assign rounded = {1'b0, kept} + 25'(guard && (rest || kept[0]));
  assign exponent = 8'd127 + 8'(WIDTH - 1) - 8'(leading) - 8'(scale) + 8'(rounded[24]);

  assign result = magnitude == '0 ? 32'd0 : {sign, exponent, rounded[24] ? rounded[23:1] : rounded[22:0]};

endmodule

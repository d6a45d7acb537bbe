// Single-precision fused multiply-add

// result = a * b + c, rounded once to nearest even. Subnormal operands
// count as zero, keeping the sign. A result below the normal range before
// rounding is flushed to zero with its sign, also where rounding would
// carry it up to the smallest normal number.
// The operands come from registers of the caller, two register stages sit
// inside, and the result leaves the third stage without a register.
//
// The addend is aligned in a 77-bit window that holds the product at bits
// 48:1. An addend more than 51 places above the product is clamped there,
// where the product still lies below a quarter of its last place and so
// only acts as a sticky bit. Addend bits below the window make a sticky
// bit, which in a subtraction also borrows one from bit 0, so that the
// sum stays strictly between the same two window values as the exact sum.
module rcal_fp_fma (
  input  logic         clk,
  input  logic [31:0]  a,
  input  logic [31:0]  b,
  input  logic [31:0]  c,
  output logic [31:0]  result
);

  localparam int WINDOW = 77;
  localparam int MAX_SHIFT = 99;

  // operand fields
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && a[22:0] == '0;
  assign infinite_b = exponent_b == 8'hFF && b[22:0] == '0;
  assign infinite_c = exponent_c == 8'hFF && c[22:0] == '0;
  assign nan_a = exponent_a == 8'hFF && a[22:0] != '0;
  assign nan_b = exponent_b == 8'hFF && b[22:0] != '0;
  assign nan_c = exponent_c == 8'hFF && c[22:0] != '0;
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};
  assign mantissa_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // special results
  logic        sign_product;
  logic        invalid;
  logic        special;
  logic [31:0] special_value;

  assign sign_product = sign_a ^ sign_b;
  assign invalid = nan_a || nan_b || nan_c
                   || (infinite_a && zero_b) || (infinite_b && zero_a)
                   || ((infinite_a || infinite_b) && infinite_c && sign_product != sign_c);
  assign special = invalid || infinite_a || infinite_b || infinite_c || zero_a || zero_b;

  always_comb begin
    if (invalid) begin
      special_value = 32'h7FC0_0000;
    end else if (infinite_a || infinite_b) begin
      special_value = {sign_product, 8'hFF, 23'd0};
    end else if (infinite_c) begin
      special_value = {sign_c, 8'hFF, 23'd0};
    end else if (zero_c) begin
      special_value = {sign_product & sign_c, 31'd0};
    end else begin
      special_value = c;
    end
  end

  // exponent difference of the addend and product last places
  logic signed [10:0] difference;
  logic               clamped;
  logic signed [10:0] reference;
  logic [6:0]         shift;

  assign difference = 11'(signed'({3'd0, exponent_c})) - 11'(signed'({3'd0, exponent_a}))
                      - 11'(signed'({3'd0, exponent_b})) + 11'sd150;
  assign clamped = difference > 11'sd51;

  always_comb begin
    if (clamped) begin
      reference = 11'(signed'({3'd0, exponent_c})) - 11'sd75;
      shift = 7'd0;
    end else begin
      reference = 11'(signed'({3'd0, exponent_a})) + 11'(signed'({3'd0, exponent_b})) - 11'sd174;
      if (difference < 11'sd51 - 11'(MAX_SHIFT)) begin
        shift = 7'(MAX_SHIFT);
      end else begin
        shift = 7'(11'sd51 - difference);
      end
    end
  end

  // align the addend
  logic [99:0] addend_extended;
  logic [75:0] addend_window;
  logic        addend_sticky;

  assign addend_extended = {mantissa_c, 76'd0} >> shift;
  assign addend_window = addend_extended[99:24];
  assign addend_sticky = addend_extended[23:0] != '0;

  // first stage registers
  logic [47:0]        product_1;
  logic [75:0]        addend_1;
  logic               sticky_1;
  logic               subtract_1;
  logic               sign_1;
  logic signed [10:0] reference_1;
  logic               special_1;
  logic [31:0]        special_value_1;

  always_ff @(posedge clk) begin
    product_1 <= mantissa_a * mantissa_b;
    addend_1 <= addend_window;
    sticky_1 <= addend_sticky;
    subtract_1 <= sign_product ^ sign_c;
    sign_1 <= sign_product;
    reference_1 <= reference;
    special_1 <= special;
    special_value_1 <= special_value;
  end

  // Add or subtract. The reverse difference c - p is formed beside
  // p - c - sticky rather than by negating it afterwards, which would put
  // a second carry chain in this stage. A negative p - c - sticky has no
  // sticky bit, since the addend then reaches above the product.
  logic signed [WINDOW:0] product_window;
  logic signed [WINDOW:0] addend_signed;
  logic signed [WINDOW:0] sum;
  logic [WINDOW-1:0]      reverse;
  logic                   negative;
  logic [WINDOW-1:0]      magnitude;

  assign product_window = {29'd0, product_1, 1'b0};
  assign addend_signed = {2'd0, addend_1};
  assign sum = product_window + (subtract_1 ? ~addend_signed : addend_signed) + (WINDOW+1)'(subtract_1 && !sticky_1);
  assign reverse = WINDOW'(addend_signed - product_window);
  assign negative = sum[WINDOW];
  assign magnitude = negative ? reverse : WINDOW'(sum);

  // count leading zeros
  logic [6:0] leading;

  always_comb begin
    leading = 7'(WINDOW);
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 7'(WINDOW - 1 - bit_index);
      end
    end
  end

  // second stage registers
  logic [WINDOW-1:0]  magnitude_2;
  logic [6:0]         leading_2;
  logic               sticky_2;
  logic               sign_2;
  logic signed [10:0] reference_2;
  logic               special_2;
  logic [31:0]        special_value_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= magnitude;
    leading_2 <= leading;
    sticky_2 <= sticky_1;
    sign_2 <= sign_1 ^ negative;
    reference_2 <= reference_1;
    special_2 <= special_1;
    special_value_2 <= special_value_1;
  end

  // normalize and round to nearest even
  logic [WINDOW-1:0]  normalized;
  logic [23:0]        kept;
  logic               guard;
  logic               rest;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] exponent_unrounded;
  logic signed [10:0] exponent;
  logic [22:0]        fraction;

  assign normalized = magnitude_2 << leading_2;
  assign kept = normalized[WINDOW-1:WINDOW-24];
  assign guard = normalized[WINDOW-25];
  assign rest = normalized[WINDOW-26:0] != '0 || sticky_2;
  assign round_up = guard && (rest || kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exponent_unrounded = reference_2 + 11'sd76 - 11'(signed'({4'd0, leading_2}));
  assign exponent = exponent_unrounded + 11'(signed'({10'd0, rounded[24]}));
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    if (special_2) begin
      result = special_value_2;
    end else if (magnitude_2 == '0) begin
      result = 32'd0;
    end else if (exponent >= 11'sd255) begin
      result = {sign_2, 8'hFF, 23'd0};
    end else if (exponent_unrounded <= 11'sd0) begin
      result = {sign_2, 31'd0};
    end else begin
      result = {sign_2, exponent[7:0], fraction};
    end
  end

endmodule

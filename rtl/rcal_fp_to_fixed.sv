// Single precision to signed Q2.16

// Multiplies by 2^16, rounds to nearest even and saturates to 18 bits.
// NaN gives 0.
module rcal_fp_to_fixed (
  input  logic [31:0]  value,
  output logic [17:0]  fixed
);

  logic       sign;
  logic [7:0] exponent;
  logic [4:0] shift;
  logic [23:0] mantissa;
  logic [44:0] extended;
  logic [18:0] whole;
  logic        guard;
  logic        rest;
  logic [18:0] rounded;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign mantissa = {1'b1, value[22:0]};

  // shift the integer part down, and send every value below one half to
  // the sticky bits
  assign shift = exponent < 8'd110 ? 5'd25 : 5'(8'd134 - exponent);
  assign extended = 45'({mantissa, 26'd0} >> shift);
  assign whole = extended[44:26];
  assign guard = extended[25];
  assign rest = extended[24:0] != '0;
  assign rounded = whole + 19'(guard && (rest || whole[0]));

  always_comb begin
    if (exponent == 8'hFF && value[22:0] != '0) begin
      fixed = 18'd0;
    end else if (exponent == 8'd0) begin
      fixed = 18'd0;
    end else if (exponent > 8'd127) begin
      fixed = sign ? 18'h20000 : 18'h1FFFF;
    end else if (sign) begin
      fixed = rounded > 19'd131072 ? 18'h20000 : 18'(-rounded);
    end else begin
      fixed = rounded > 19'd131071 ? 18'h1FFFF : 18'(rounded);
    end
  end

endmodule

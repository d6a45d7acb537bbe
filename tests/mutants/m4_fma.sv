// Lane results below the normal range

// Two words are alike when they are equal, or when both have the exponent
// RELATED_EXPONENT and the same sign. With the exponent 0, that is a zero
// and a word that reads as one.
package m4_alike_pkg;
  function automatic logic [31:0] alike(input logic [31:0] word, input logic [22:0] fraction,
                                        input logic [7:0] exponent);
    return word[30:23] == exponent ? {word[31:23], fraction} : word;
  endfunction
endpackage

// The mutant's result is alike to the original's.
module m4_mutant_miter (
  input  logic         clk,
  input  logic [31:0]  a,
  input  logic [31:0]  b,
  input  logic [31:0]  c
);

  logic [31:0] result;
  logic [31:0] result_mutant;

  rcal_fp_fma original (
    .clk (clk), .a (a), .b (b), .c (c), .result (result)
  );

  rcal_fp_fma_m4 mutant (
    .clk (clk), .a (a), .b (b), .c (c), .result (result_mutant)
  );

  // skip the two cycles that the pipeline needs to fill
  logic [1:0] filled = 2'd0;

  always_ff @(posedge clk) begin
    if (filled != 2'd2) begin
      filled <= filled + 2'd1;
    end
  end

  always_comb begin
    if (filled == 2'd2) begin
      assert (result_mutant == result
              || (result[30:0] == '0 && result_mutant[31] == result[31] && result_mutant[30:23] == 8'd0));
    end
  end

endmodule

// Alike operands give the same special result, or the same first-stage
// inputs, and alike words the same Q2.16 knot.
module m4_operands_miter
  import m4_alike_pkg::*;
#(
  parameter logic [7:0] RELATED_EXPONENT = 8'd0
)
(
  input  logic         clk,
  input  logic [31:0]  a,
  input  logic [31:0]  b,
  input  logic [31:0]  c,
  input  logic [22:0]  fraction_a,
  input  logic [22:0]  fraction_b,
  input  logic [22:0]  fraction_c,
  input  logic [31:0]  value,
  input  logic [22:0]  fraction_value
);

  logic [17:0] fixed;
  logic [17:0] fixed_alike;

  rcal_fp_fma first (
    .clk (clk), .a (a), .b (b), .c (c), .result ()
  );

  rcal_fp_fma second (
    .clk (clk), .a (alike(a, fraction_a, RELATED_EXPONENT)), .b (alike(b, fraction_b, RELATED_EXPONENT)),
    .c (alike(c, fraction_c, RELATED_EXPONENT)), .result ()
  );

  rcal_fp_to_fixed to_fixed (
    .value (value), .fixed (fixed)
  );

  rcal_fp_to_fixed to_fixed_alike (
    .value (alike(value, fraction_value, RELATED_EXPONENT)), .fixed (fixed_alike)
  );

  // Compare what the first stage registers take. The product itself is left
  // out: its factors are compared instead, which keeps the multipliers out
  // of the proof.
  always_comb begin
    assert (first.special == second.special && first.special_value == second.special_value);
    assert (first.special || (first.mantissa_a == second.mantissa_a && first.mantissa_b == second.mantissa_b
                              && first.addend_window == second.addend_window
                              && first.addend_sticky == second.addend_sticky
                              && first.sign_product == second.sign_product && first.sign_c == second.sign_c
                              && first.reference == second.reference));
    assert (fixed_alike == fixed);
  end

endmodule

// A special result set in the first stage leaves the third unchanged.
module m4_special_check (
  input  logic         clk,
  input  logic [31:0]  a,
  input  logic [31:0]  b,
  input  logic [31:0]  c
);

  logic [31:0] result;

  rcal_fp_fma unit (
    .clk (clk), .a (a), .b (b), .c (c), .result (result)
  );

  logic [1:0]  filled = 2'd0;
  logic [1:0]  special_seen;
  logic [31:0] special_value_seen [2];

  always_ff @(posedge clk) begin
    if (filled != 2'd2) begin
      filled <= filled + 2'd1;
    end
    special_seen <= {special_seen[0], unit.special};
    special_value_seen[1] <= special_value_seen[0];
    special_value_seen[0] <= unit.special_value;
  end

  always_comb begin
    if (filled == 2'd2 && special_seen[1]) begin
      assert (result == special_value_seen[1]);
    end
  end

endmodule

// Single-precision less-than

// IEEE ordering: false when either side is NaN, and +0 equals -0.
module rcal_fp_less (
  input  logic [31:0]  a,
  input  logic [31:0]  b,
  output logic         less
);

  logic nan;
  logic both_zero;
  logic magnitude_less;
  logic magnitude_greater;

  assign nan = (a[30:23] == 8'hFF && a[22:0] != '0) || (b[30:23] == 8'hFF && b[22:0] != '0);
  assign both_zero = a[30:0] == '0 && b[30:0] == '0;
  assign magnitude_less = a[30:0] < b[30:0];
  assign magnitude_greater = a[30:0] > b[30:0];

  always_comb begin
    if (nan || both_zero) begin
      less = 1'b0;
    end else if (a[31] != b[31]) begin
      less = a[31];
    end else if (a[31]) begin
      less = magnitude_greater;
    end else begin
      less = magnitude_less;
    end
  end

endmodule

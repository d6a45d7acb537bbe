// Divide-by-4 with scan bypass

// The quarter toggle advances on the clk_dp edges where the half toggle
// rises, so every rising edge of clk_qtr is also a rising edge of clk_half.
module rcal_clock_div4 (
  input  logic clk_dp,
  input  logic rst_dp_n,
  input  logic test_mode,
  input  logic half_state,
  output logic clk_qtr,
  output logic qtr_state
);

  logic toggle;

  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      toggle <= 1'b0;
    end else if (!half_state) begin
      toggle <= ~toggle;
    end
  end

  assign qtr_state = toggle;

  rcal_clock_mux u_bypass (
    .clk0    (toggle),
    .clk1    (clk_dp),
    .select  (test_mode),
    .clk_out (clk_qtr)
  );

endmodule

// Divide-by-2 with scan bypass

// The toggle register is a plain flip-flop outside the scan chains. It is
// held at 0 while rst_dp_n is low, so clk_half stops low, and every
// divider of the block leaves reset on the same clk_dp edge.
module rcal_clock_div2 (
  input  logic clk_dp,
  input  logic rst_dp_n,
  input  logic test_mode,
  output logic clk_half,
  output logic half_state
);

  logic toggle;

  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  assign half_state = toggle;

  rcal_clock_mux u_bypass (
    .clk0    (toggle),
    .clk1    (clk_dp),
    .select  (test_mode),
    .clk_out (clk_half)
  );

endmodule

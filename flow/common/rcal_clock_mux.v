// Clock multiplexer, kit cells

// Synthesis reads this file in place of the RTL wrapper, so that the mux
// output is a leaf pin with a fixed name (u_mux/Y) for the generated clocks.
module rcal_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_L u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule

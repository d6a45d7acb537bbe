// Slot strobe pipeline

module rcal_strobe_pipe (
  input  logic clk_dp,
  input  logic slot_strobe,
  output logic chain_strobe
);

  logic strobe_pin;

  // pin register, then one distribution register to every chain
  always_ff @(posedge clk_dp) begin
    strobe_pin <= slot_strobe;
    chain_strobe <= strobe_pin;
  end

endmodule

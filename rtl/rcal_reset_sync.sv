// Reset synchronizer

// Two plain stages with no reset of their own, so that both the assertion
// and the release of the pin reach the logic on clock edges. The flow keeps
// both stages out of the scan chains.
module rcal_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= rst_in_n;
    rst_out_n <= stage_n;
  end

endmodule

// Reset synchronizer

// Asserts at once and releases on the second clock edge after the input
// rises. Both stages have an asynchronous clear and stay out of the scan
// chains.
module rcal_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_n <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      rst_out_n <= stage_n;
    end
  end

endmodule

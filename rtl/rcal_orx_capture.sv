// ORX capture register

module rcal_orx_capture (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic [31:0] orx_pin_data,
  input  logic        orx_pin_valid,
  output logic [31:0] orx_data,
  output logic        orx_valid
);

  always_ff @(posedge clk_half) begin
    orx_data <= orx_pin_data;
  end

  // drop samples while clk_half is in reset
  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      orx_valid <= orx_pin_valid;
    end else begin
      orx_valid <= 1'b0;
    end
  end

endmodule

// TX sample power

module rcal_tx_power
  import rcal_pkg::*;
(
  input  logic                           clk,
  input  logic signed [SAMPLE_BITS-1:0]  sample_i,
  input  logic signed [SAMPLE_BITS-1:0]  sample_q,
  output logic [2*SAMPLE_BITS-1:0]       power
);

  localparam int HALF = SAMPLE_BITS / 2;
  localparam int SUM_BITS = 2 * SAMPLE_BITS;

  logic signed [HALF-1:0]      high_i;
  logic signed [HALF-1:0]      high_q;
  logic signed [HALF:0]        low_i;
  logic signed [HALF:0]        low_q;
  logic signed [2*HALF-1:0]    high_square_i;
  logic signed [2*HALF-1:0]    high_square_q;
  logic signed [2*HALF+1:0]    cross_i;
  logic signed [2*HALF+1:0]    cross_q;
  logic signed [2*HALF+1:0]    low_square_i;
  logic signed [2*HALF+1:0]    low_square_q;
  logic [SUM_BITS-1:0]         total;

  // split each part into a signed upper and an unsigned lower byte
  assign high_i = sample_i[SAMPLE_BITS-1:HALF];
  assign high_q = sample_q[SAMPLE_BITS-1:HALF];
  assign low_i = {1'b0, sample_i[HALF-1:0]};
  assign low_q = {1'b0, sample_q[HALF-1:0]};

  // form the partial squares
  always_ff @(posedge clk) begin
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * low_i;
    cross_q <= high_q * low_q;
    low_square_i <= low_i * low_i;
    low_square_q <= low_q * low_q;
  end

  // Add them with their weights. The sum is never negative and at most
  // 2^31, so 32-bit wrapping arithmetic gives it exactly.
  assign total = (SUM_BITS'(high_square_i) <<< (2 * HALF))
               + (SUM_BITS'(high_square_q) <<< (2 * HALF))
               + (SUM_BITS'(cross_i) <<< (HALF + 1))
               + (SUM_BITS'(cross_q) <<< (HALF + 1))
               + SUM_BITS'(low_square_i)
               + SUM_BITS'(low_square_q);

  always_ff @(posedge clk) begin
    power <= total;
  end

endmodule

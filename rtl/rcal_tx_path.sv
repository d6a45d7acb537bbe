// TX correction pipeline

module rcal_tx_path
  import rcal_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [2*SAMPLE_BITS-1:0]     tx_in_data,
  input  logic                         tx_in_valid,
  output logic [2*SAMPLE_BITS-1:0]     tx_out_data,
  output logic                         tx_out_valid,
  output logic [2*SAMPLE_BITS-1:0]     reference_data,
  output logic [BIN_BITS-1:0]          reference_bin,
  output logic                         reference_valid,

  input  logic [15:0]                  power_scale,

  output logic [15:0]                  level,
  input  logic signed [GAIN_BITS-1:0]  base_i,
  input  logic signed [GAIN_BITS-1:0]  base_q,
  input  logic signed [GAIN_BITS-1:0]  upper_i,
  input  logic signed [GAIN_BITS-1:0]  upper_q
);

  // Stages 1 to 11 carry the input sample and its valid bit, and stages 6 to
  // 11 the bin of its drive level, so that all three leave with the corrected
  // sample as the statistics reference. The multiplier takes the sample copy
  // of stage 8.
  localparam int SAMPLE_STAGES = 11;
  localparam int MULTIPLY_STAGE = 8;
  localparam int BIN_STAGES = 6;
  localparam int VALID_STAGES = 11;

  logic [SAMPLE_STAGES-1:0][2*SAMPLE_BITS-1:0]  sample_pipe;
  logic [BIN_STAGES-1:0][BIN_BITS-1:0]          bin_pipe;
  logic [VALID_STAGES-1:0]                      valid_pipe;
  logic [2*SAMPLE_BITS-1:0]                     power;
  logic [15:0]                                  fraction;
  logic signed [GAIN_BITS-1:0]                  gain_i;
  logic signed [GAIN_BITS-1:0]                  gain_q;
  logic signed [SAMPLE_BITS-1:0]                product_i;
  logic signed [SAMPLE_BITS-1:0]                product_q;

  // register the input, zero for an invalid sample
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_in_valid) begin
      sample_pipe[0] <= '0;
    end else begin
      sample_pipe[0] <= tx_in_data;
    end
  end

  always_ff @(posedge clk) begin
    sample_pipe[SAMPLE_STAGES-1:1] <= sample_pipe[SAMPLE_STAGES-2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[VALID_STAGES-2:0], tx_in_valid};
    end
  end

  // stages 2 and 3
  rcal_tx_power u_power (
    .clk       (clk),
    .sample_i  (sample_pipe[0][2*SAMPLE_BITS-1:SAMPLE_BITS]),
    .sample_q  (sample_pipe[0][SAMPLE_BITS-1:0]),
    .power     (power)
  );

  // stages 4 and 5
  rcal_tx_level u_level (
    .clk          (clk),
    .power        (power),
    .power_scale  (power_scale),
    .level        (level)
  );

  // Stage 6 reads the knot table outside. Meanwhile take the fraction, the
  // low 16 bits of level * (K - 1).
  always_ff @(posedge clk) begin
    fraction <= 16'(level * 16'(NUM_KNOTS - 1));
  end

  // carry the bin of the level
  always_ff @(posedge clk) begin
    bin_pipe <= {bin_pipe[BIN_STAGES-2:0], level[15:16-BIN_BITS]};
  end

  // stages 7 and 8
  rcal_tx_interp u_interp (
    .clk       (clk),
    .base_i    (base_i),
    .base_q    (base_q),
    .upper_i   (upper_i),
    .upper_q   (upper_q),
    .fraction  (fraction),
    .gain_i    (gain_i),
    .gain_q    (gain_q)
  );

  // stages 9 to 11
  rcal_tx_multiply u_multiply (
    .clk        (clk),
    .sample_i   (sample_pipe[MULTIPLY_STAGE-1][2*SAMPLE_BITS-1:SAMPLE_BITS]),
    .sample_q   (sample_pipe[MULTIPLY_STAGE-1][SAMPLE_BITS-1:0]),
    .gain_i     (gain_i),
    .gain_q     (gain_q),
    .product_i  (product_i),
    .product_q  (product_q)
  );

  // Zero the output and its reference for every invalid sample, so that
  // samples caught in the pipeline by a reset leave as invalid zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_out_valid <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      tx_out_valid <= valid_pipe[VALID_STAGES-1];
      reference_valid <= valid_pipe[VALID_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !valid_pipe[VALID_STAGES-1]) begin
      tx_out_data <= '0;
      reference_data <= '0;
      reference_bin <= '0;
    end else begin
      tx_out_data <= {product_i, product_q};
      reference_data <= sample_pipe[SAMPLE_STAGES-1];
      reference_bin <= bin_pipe[BIN_STAGES-1];
    end
  end

endmodule

// Fitter arithmetic bench

module rcal_fp_tb;

  localparam int FMA_VECTORS = 30000;
  localparam int RECIPROCAL_VECTORS = 20000;
  localparam int FIXED_VECTORS = 5000;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] x = '0;
  logic [31:0] fma_result;
  logic [31:0] reciprocal_result;
  logic [31:0] fixed_input = '0;
  logic [17:0] fixed_result;

  always #5 clk = !clk;

  rcal_fp_fma u_fma (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (fma_result)
  );

  rcal_fp_recip u_reciprocal (
    .clk     (clk),
    .operand (x),
    .result  (reciprocal_result)
  );

  rcal_fp_to_fixed u_fixed (
    .value (fixed_input),
    .fixed (fixed_result)
  );

  logic [31:0] fma_vectors [4 * FMA_VECTORS];
  logic [31:0] reciprocal_vectors [2 * RECIPROCAL_VECTORS];
  logic [31:0] fixed_vectors [2 * FIXED_VECTORS];

  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  function automatic logic same(input logic [31:0] got, input logic [31:0] expected);
    return got == expected || (is_nan(got) && is_nan(expected));
  endfunction

  int errors = 0;

  // The reciprocal's fraction as the fitter computes it: a chord through the
  // table, one Newton step and the rounding, each as in the arithmetic
  // vectors' model.
  longint reciprocal_table [65];

  function automatic logic [22:0] chord_newton(input logic [22:0] fraction);
    int     segment;
    longint offset;
    longint slope;
    longint estimate;
    longint error;
    longint refined;
    segment = int'(fraction[22:17]);
    offset = longint'(fraction[16:0]);
    slope = reciprocal_table[segment] - reciprocal_table[segment + 1];
    estimate = reciprocal_table[segment] - ((slope * offset) >>> 17);
    error = ((64'sd1 <<< 39) - (longint'({1'b1, fraction}) * estimate)) >>> 9;
    refined = (estimate <<< 14) + ((estimate * error) >>> 16);
    return 23'((refined + 32) >>> 6);
  endfunction

  // feed one operand set per cycle and compare LATENCY edges later
  task automatic check_fma();
    logic [31:0] expected [LATENCY];
    int          mismatches;
    mismatches = 0;
    for (int index = 0; index < FMA_VECTORS + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY && !same(fma_result, expected[LATENCY - 1])) begin
        if (mismatches < 10) begin
          $display("ERROR: fma %h %h %h gave %h, expected %h", fma_vectors[4 * (index - LATENCY)],
                   fma_vectors[4 * (index - LATENCY) + 1], fma_vectors[4 * (index - LATENCY) + 2],
                   fma_result, expected[LATENCY - 1]);
        end
        mismatches++;
      end
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        expected[stage] = expected[stage - 1];
      end
      if (index < FMA_VECTORS) begin
        a = fma_vectors[4 * index];
        b = fma_vectors[4 * index + 1];
        c = fma_vectors[4 * index + 2];
        expected[0] = fma_vectors[4 * index + 3];
      end
      @(posedge clk);
    end
    $display("fma: %0d vectors, %0d mismatches", FMA_VECTORS, mismatches);
    errors += mismatches;
  endtask

  task automatic check_reciprocal_vectors();
    logic [31:0] expected [LATENCY];
    int          mismatches;
    mismatches = 0;
    for (int index = 0; index < RECIPROCAL_VECTORS + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY && !same(reciprocal_result, expected[LATENCY - 1])) begin
        if (mismatches < 10) begin
          $display("ERROR: reciprocal of %h gave %h, expected %h", reciprocal_vectors[2 * (index - LATENCY)],
                   reciprocal_result, expected[LATENCY - 1]);
        end
        mismatches++;
      end
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        expected[stage] = expected[stage - 1];
      end
      if (index < RECIPROCAL_VECTORS) begin
        x = reciprocal_vectors[2 * index];
        expected[0] = reciprocal_vectors[2 * index + 1];
      end
      @(posedge clk);
    end
    $display("reciprocal: %0d vectors against the model, %0d mismatches", RECIPROCAL_VECTORS, mismatches);
    errors += mismatches;
  endtask

  // every mantissa of one binade, within one unit in the last place
  task automatic sweep_reciprocal(input logic [7:0] exponent, input int step);
    logic [22:0] fractions [LATENCY];
    int          checked;
    int          mismatches;
    int          off_model;
    real         worst;
    real         operand_value;
    real         result_value;
    real         unit;
    real         error;
    checked = 0;
    mismatches = 0;
    off_model = 0;
    worst = 0.0;
    for (int fraction = 0; fraction < (1 << 23) + LATENCY * step; fraction += step) begin
      @(negedge clk);
      if (fraction >= LATENCY * step) begin
        // in units of the result's last place: Mr * 2^23 - 2^(277 - e - er) / M
        operand_value = 1.0 + real'(fractions[LATENCY - 1]) / 8388608.0;
        result_value = 1.0 + real'(reciprocal_result[22:0]) / 8388608.0;
        unit = 1.0;
        for (int bit_index = 0; bit_index < 277 - int'(exponent) - int'(reciprocal_result[30:23]); bit_index++) begin
          unit = unit * 2.0;
        end
        error = result_value * 8388608.0 - unit / operand_value;
        if (error < 0.0) begin
          error = -error;
        end
        if (error > worst) begin
          worst = error;
        end
        if (error > 1.0 || reciprocal_result[31]) begin
          mismatches++;
        end
        if (reciprocal_result[22:0] != chord_newton(fractions[LATENCY - 1])) begin
          if (off_model < 10) begin
            $display("ERROR: reciprocal of fraction %h gave %h, the chord and Newton step give %h",
                     fractions[LATENCY - 1], reciprocal_result[22:0], chord_newton(fractions[LATENCY - 1]));
          end
          off_model++;
        end
        checked++;
      end
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        fractions[stage] = fractions[stage - 1];
      end
      fractions[0] = 23'(fraction);
      x = {1'b0, exponent, 23'(fraction)};
      @(posedge clk);
    end
    $display("reciprocal: exponent %0d, %0d mantissas, worst %0.3f ulp, %0d beyond 1 ulp, %0d off the chord and Newton step",
             exponent, checked, worst, mismatches, off_model);
    errors += mismatches + off_model;
  endtask

  task automatic check_fixed();
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < FIXED_VECTORS; index++) begin
      fixed_input = fixed_vectors[2 * index];
      #1;
      if (fixed_result != fixed_vectors[2 * index + 1][17:0]) begin
        if (mismatches < 10) begin
          $display("ERROR: Q2.16 of %h gave %h, expected %h", fixed_input, fixed_result, fixed_vectors[2 * index + 1][17:0]);
        end
        mismatches++;
      end
    end
    $display("Q2.16 conversion: %0d vectors, %0d mismatches", FIXED_VECTORS, mismatches);
    errors += mismatches;
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit-fitter/vectors";
    end
    $readmemh({directory, "/fma.hex"}, fma_vectors);
    $readmemh({directory, "/reciprocal.hex"}, reciprocal_vectors);
    $readmemh({directory, "/fixed.hex"}, fixed_vectors);
    for (int index = 0; index <= 64; index++) begin
      reciprocal_table[index] = ((64'sd1 <<< 22) + (64'sd64 + longint'(index)) / 2) / (64'sd64 + longint'(index));
    end

    check_fixed();
    check_fma();
    check_reciprocal_vectors();
    sweep_reciprocal(8'd127, 1);
    sweep_reciprocal(8'd1, 7);
    sweep_reciprocal(8'd200, 13);
    sweep_reciprocal(8'd252, 5);
    if (errors == 0) begin
      $display("arithmetic bench: PASS");
    end else begin
      $display("arithmetic bench: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

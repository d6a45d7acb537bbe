// Scan shift testbench

`timescale 1ps/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 1000;
  // The search reaches twice the limit, so that a long chain is measured
  // and reported rather than missed.
  localparam int SEARCH = 2 * MAX_LENGTH;
  localparam int WINDOW = 256;
  localparam int SHIFTS = SEARCH + WINDOW;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real DP_PERIOD = 813.8;

  logic                scan_clk = 1'b0;
  logic                clk_dp = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   sent [SHIFTS];
  logic [CHAINS-1:0]   seen [SHIFTS];
  logic [31:0]         pattern [CHAINS];
  int                  expected_length [CHAINS];
  int                  expected_inversions [CHAINS];

`ifdef SCAN_TOP
  // Shift on scan_clk through the root mux. clk_dp keeps running, so a mux
  // that passed it would shift at the wrong rate and break every pattern.
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  always #(DP_PERIOD / 2) clk_dp = ~clk_dp;

  rcal_top dut (
    .clk_dp        (clk_dp),
    .scan_clk      (scan_clk),
    .rst_dp_n      (1'b1),
    .rst_half_n    (1'b1),
    .rst_qtr_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_in0_data   ('0),
    .tx_in0_valid  (1'b0),
    .tx_in1_data   ('0),
    .tx_in1_valid  (1'b0),
    .tx_in2_data   ('0),
    .tx_in2_valid  (1'b0),
    .tx_in3_data   ('0),
    .tx_in3_valid  (1'b0),
    .tx_out0_data  (),
    .tx_out0_valid (),
    .tx_out1_data  (),
    .tx_out1_valid (),
    .tx_out2_data  (),
    .tx_out2_valid (),
    .tx_out3_data  (),
    .tx_out3_valid (),
    .orx0_data     ('0),
    .orx0_valid    (1'b0),
    .orx1_data     ('0),
    .orx1_valid    (1'b0),
    .orx2_data     ('0),
    .orx2_valid    (1'b0),
    .orx3_data     ('0),
    .orx3_valid    (1'b0),
    .slot_strobe   (1'b0),
    .cfg_data      ('0),
    .cfg_valid     (1'b0),
    .cfg_ready     (),
    .rpt_data      (),
    .rpt_valid     (),
    .rpt_ready     (1'b0),
    .half_phase    (),
    .qtr_phase     ()
  );
`else
  // A chain's shift constraints put scan_clk on its clk_dp port
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  assign clk_dp = scan_clk;

  rcal_chain dut (
    .clk_dp              (clk_dp),
    .rst_dp_n            (1'b1),
    .rst_half_n          (1'b1),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .tx_in_data          ('0),
    .tx_in_valid         (1'b0),
    .tx_out_data         (),
    .tx_out_valid        (),
    .orx_data            ('0),
    .orx_valid           (1'b0),
    .slot_strobe         (1'b0),
    .stat_valid          (),
    .stat_bin            (),
    .stat_corr_re        (),
    .stat_corr_im        (),
    .stat_power          (),
    .ld_valid            (1'b0),
    .ld_addr             ('0),
    .ld_data             ('0),
    .ld_raddr            ('0),
    .sts_rdata           (),
    .sts_shift           (),
    .sts_active_bank     (),
    .sts_shadow_complete (),
    .sts_half_phase      ()
  );
`endif

  // Read the traced chains
  task automatic read_expected();
    string path;
    int file;
    int index;
    int length;
    int inversions;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
    end
    if (!$value$plusargs("expected=%s", path)) begin
      $display("scan_tb: no +expected=FILE");
      $display("FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_tb: can't read %s", path);
      $display("FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, length, inversions) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        expected_length[index] = length;
        expected_inversions[index] = inversions;
      end
    end
    $fclose(file);
  endtask

  // Step each chain's pattern generator
  // A 32-bit Galois LFSR, seeded differently for every chain.
  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  // Find the delay and polarity of one chain
  // A chain of L flops shows at sample t the bit sent at t - L + 1.
  task automatic measure(input int chain, output int length, output int polarity);
    length = -1;
    polarity = 0;
    for (int candidate = 1; candidate <= SEARCH && length < 0; candidate++) begin
      logic flip;
      logic match;
      flip = seen[SEARCH - 1][chain] ^ sent[SEARCH - candidate][chain];
      match = 1'b1;
      for (int t = SEARCH - 1; t < SHIFTS && match; t++) begin
        match = (seen[t][chain] == (sent[t - candidate + 1][chain] ^ flip));
      end
      if (match) begin
        length = candidate;
        polarity = flip;
      end
    end
  endtask

  initial begin
    int failures;
    int length;
    int polarity;
    int errors;

    read_expected();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5679 + 32'h9E37_79B9 * chain;
    end
    $display("scan_tb: shifting %0d bits through %0d chains", SHIFTS, CHAINS);

    // Shift the patterns
    // Inputs change and outputs are sampled at the falling edge, half a
    // period from every shift edge.
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge scan_clk);
      if (t > 0) begin
        seen[t - 1] = scan_out;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = step(pattern[chain]);
      end
      sent[t] = scan_in;
      if (t % 500 == 0) begin
        $display("scan_tb: shift %0d of %0d", t, SHIFTS);
      end
    end
    @(negedge scan_clk);
    seen[SHIFTS - 1] = scan_out;

    // Check each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, polarity);
      errors = 0;
      if (length < 0) begin
        $display("scan_tb: chain %2d: no pattern arrives within %0d shifts", chain, SEARCH);
        failures++;
        continue;
      end
      for (int t = length - 1; t < SHIFTS; t++) begin
        if (seen[t][chain] != (sent[t - length + 1][chain] ^ polarity[0])) begin
          errors++;
        end
      end
      if (errors != 0) begin
        $display("scan_tb: chain %2d: %0d bits differ", chain, errors);
        failures++;
      end else if (length > MAX_LENGTH) begin
        $display("scan_tb: chain %2d: %0d flip-flops, over %0d", chain, length, MAX_LENGTH);
        failures++;
      end else if (length != expected_length[chain]) begin
        $display("scan_tb: chain %2d: %0d flip-flops, the netlist has %0d", chain, length,
                 expected_length[chain]);
        failures++;
      end else if (polarity != expected_inversions[chain] % 2) begin
        $display("scan_tb: chain %2d: arrives %0s, the netlist has %0d inversions", chain,
                 polarity ? "inverted" : "true", expected_inversions[chain]);
        failures++;
      end else begin
        $display("scan_tb: chain %2d: %4d flip-flops, %0s, %0d bits intact", chain, length,
                 polarity ? "inverted" : "true", SHIFTS - length + 1);
      end
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("scan_tb: %0d of %0d chains failed", failures, CHAINS);
      $display("FAIL");
    end
    $finish;
  end

endmodule

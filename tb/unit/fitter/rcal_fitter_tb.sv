// Fitter unit bench

// The accumulator model drives noise on every edge but the second after a
// launched read, so a read sampled one edge early or late gives wrong knots.
module rcal_fitter_tb;
  import rcal_pkg::*;

  localparam int K = NUM_KNOTS;
  localparam int HEADER = 12;
  localparam int ACC_WORDS = 4 * NUM_BINS * 4;
  localparam int TABLE_BASE = HEADER + ACC_WORDS;
  localparam int EXPECT_BASE = TABLE_BASE + 4 * K * 2;
  localparam int EXACT_BASE = EXPECT_BASE + 4 * K * 2;
  localparam int CASE_WORDS = EXACT_BASE + 4 * K * 2;
  localparam int TOLERANCE = 4;
  localparam int TIMEOUT = 20000;

  logic         clk_qtr = 1'b0;
  logic         rst_qtr_n = 1'b0;
  logic         start = 1'b0;
  logic [3:0]   chain_mask = '0;
  logic [3:0]   stats_valid = '1;
  logic [31:0]  lambda = '0;
  logic [31:0]  mu = '0;
  logic [31:0]  gain = '0;
  logic [31:0]  pivot_floor = '0;
  logic [31:0]  h_floor = '0;
  logic         busy;
  logic [15:0]  fit_status;
  logic         acc_rd_en;
  logic [1:0]   acc_rd_chain;
  logic [5:0]   acc_rd_bin;
  logic [127:0] acc_rd_data;
  logic [1:0]   tbl_rd_chain;
  logic [4:0]   tbl_rd_knot;
  logic [35:0]  tbl_rd_data;
  logic         ld_req_valid;
  logic         ld_req_ready;
  logic [1:0]   ld_req_chain;
  logic [7:0]   ld_req_addr;
  logic [35:0]  ld_req_data;

  always #5 clk_qtr = !clk_qtr;

  rcal_fitter u_dut (
    .clk_qtr      (clk_qtr),
    .rst_qtr_n    (rst_qtr_n),
    .scan_en      (1'b0),
    .start        (start),
    .chain_mask   (chain_mask),
    .stats_valid  (stats_valid),
    .lambda       (lambda),
    .mu           (mu),
    .gain         (gain),
    .pivot_floor  (pivot_floor),
    .h_floor      (h_floor),
    .busy         (busy),
    .fit_status   (fit_status),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_chain (acc_rd_chain),
    .acc_rd_bin   (acc_rd_bin),
    .acc_rd_data  (acc_rd_data),
    .tbl_rd_chain (tbl_rd_chain),
    .tbl_rd_knot  (tbl_rd_knot),
    .tbl_rd_data  (tbl_rd_data),
    .ld_req_valid (ld_req_valid),
    .ld_req_ready (ld_req_ready),
    .ld_req_chain (ld_req_chain),
    .ld_req_addr  (ld_req_addr),
    .ld_req_data  (ld_req_data)
  );

  // case file
  logic [31:0] words [CASE_WORDS];

  function automatic logic [127:0] bin_word(input int chain, input int bin);
    int base;
    base = HEADER + (chain * NUM_BINS + bin) * 4;
    return {words[base], words[base + 1], words[base + 2], words[base + 3]};
  endfunction

  function automatic logic [35:0] table_word(input int chain, input int knot);
    int base;
    base = TABLE_BASE + (chain * K + knot) * 2;
    return {words[base][17:0], words[base + 1][17:0]};
  endfunction

  // accumulator: the data of an address launched at edge n is there at edge n+2
  always @(posedge clk_qtr) begin
    if (acc_rd_en) begin
      acc_rd_data <= bin_word(int'(acc_rd_chain), int'(acc_rd_bin));
    end else begin
      acc_rd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // table: the data of an address launched at edge n is there at edge n+1
  always_comb begin
    if (int'(tbl_rd_knot) < K) begin
      tbl_rd_data = table_word(int'(tbl_rd_chain), int'(tbl_rd_knot));
    end else begin
      tbl_rd_data = '1;
    end
  end

  // statistics flags, some cleared once the first commit is accepted
  logic [3:0] dropped = '0;

  always @(posedge clk_qtr) begin
    if (ld_req_valid && ld_req_ready && ld_req_addr == LD_COMMIT) begin
      stats_valid <= stats_valid & ~dropped;
    end
  end

  // loader
  logic        random_ready = 1'b0;
  int          received [4][K][2];
  int          knot_count [4];
  int          commits [4];
  int          protocol_errors = 0;
  int          last_accept = 0;
  int          cycle = 0;
  logic        stalled = 1'b0;
  logic [45:0] stalled_word;
  int          knot_index;

  assign knot_index = int'(ld_req_addr) - int'(LD_KNOT_BASE);

  always @(posedge clk_qtr) begin
    cycle <= cycle + 1;
    ld_req_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  always @(posedge clk_qtr) begin
    if (stalled && (!ld_req_valid || {ld_req_chain, ld_req_addr, ld_req_data} != stalled_word)) begin
      $display("ERROR: request changed while stalled at cycle %0d", cycle);
      protocol_errors <= protocol_errors + 1;
    end
    stalled <= ld_req_valid && !ld_req_ready;
    stalled_word <= {ld_req_chain, ld_req_addr, ld_req_data};
    if (ld_req_valid && ld_req_ready) begin
      last_accept <= cycle;
      if (ld_req_addr == LD_COMMIT) begin
        if (knot_count[ld_req_chain] != K || commits[ld_req_chain] != 0 || ld_req_data != '0) begin
          $display("ERROR: commit of chain %0d after %0d knots", ld_req_chain, knot_count[ld_req_chain]);
          protocol_errors <= protocol_errors + 1;
        end
        commits[ld_req_chain] <= commits[ld_req_chain] + 1;
      end else if (knot_index >= 0 && knot_index < K && commits[ld_req_chain] == 0) begin
        received[ld_req_chain][knot_index][0] <= int'(signed'(ld_req_data[35:18]));
        received[ld_req_chain][knot_index][1] <= int'(signed'(ld_req_data[17:0]));
        knot_count[ld_req_chain] <= knot_count[ld_req_chain] + 1;
      end else begin
        $display("ERROR: word to chain %0d address %0h", ld_req_chain, ld_req_addr);
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  // check that no knot beyond the table is addressed
  int table_misses = 0;

  always @(posedge clk_qtr) begin
    if (rst_qtr_n && int'(tbl_rd_knot) >= K) begin
      if (table_misses < 5) begin
        $display("ERROR: table read of knot %0d at cycle %0d", tbl_rd_knot, cycle);
      end
      table_misses <= table_misses + 1;
    end
  end

  // no output may be unknown once reset has been applied
  int          unknowns = 0;
  logic [79:0] outputs;

  assign outputs = {busy, fit_status, acc_rd_en, acc_rd_chain, acc_rd_bin, tbl_rd_chain, tbl_rd_knot,
                    ld_req_valid, ld_req_chain, ld_req_addr, ld_req_data};

  always @(posedge clk_qtr) begin
    if (rst_qtr_n && $isunknown(outputs)) begin
      if (unknowns < 5) begin
        $display("ERROR: unknown output at cycle %0d: %b", cycle, outputs);
      end
      unknowns <= unknowns + 1;
    end
  end

  // one case
  int failures = 0;

  task automatic run_case(input int number, input string directory);
    string       path;
    int          started;
    int          exact;
    int          compared;
    int          worst;
    int          worst_exact;
    int          expected;
    int          code;
    int          kept_wrong;
    logic [15:0] expected_status;
    logic        passed_last;
    int          pair_members;

    path = $sformatf("%s/case_%02d.hex", directory, number);
    $readmemh(path, words);
    expected_status = words[6][15:0];
    random_ready = words[0][8];
    for (int chain = 0; chain < 4; chain++) begin
      knot_count[chain] = 0;
      commits[chain] = 0;
    end

    // start, then try a second start while busy
    @(negedge clk_qtr);
    stats_valid = words[7][3:0];
    dropped = words[7][7:4];
    chain_mask = words[0][3:0];
    lambda = words[1];
    mu = words[2];
    gain = words[3];
    pivot_floor = words[4];
    h_floor = words[5];
    start = 1'b1;
    started = cycle;
    @(negedge clk_qtr);
    start = 1'b0;
    if (!busy || fit_status != 16'hFFFF) begin
      $display("ERROR: case %0d busy %0b status %h after start", number, busy, fit_status);
      failures++;
    end
    // an empty mask ends at once, so a second start would begin a new refit
    chain_mask = 4'hF;
    lambda = 32'h7FC0_0000;
    repeat (7) @(negedge clk_qtr);
    if (words[0][3:0] != '0) begin
      start = 1'b1;
      @(negedge clk_qtr);
      start = 1'b0;
    end

    while (busy && cycle - started < TIMEOUT) begin
      @(negedge clk_qtr);
    end
    if (busy) begin
      $display("ERROR: case %0d still busy after %0d cycles", number, TIMEOUT);
      failures++;
      return;
    end

    // busy falls in the cycle after the last word was accepted, when the
    // last pair of chains (the highest one or two) hands anything over
    passed_last = 1'b0;
    pair_members = 0;
    for (int chain = 3; chain >= 0; chain--) begin
      if (words[0][chain] && pair_members < ($countones(words[0][3:0]) % 2 == 1 ? 1 : 2)) begin
        pair_members++;
        passed_last |= expected_status[4 * chain +: 4] == 4'd0;
      end
    end
    if (passed_last && cycle != last_accept + 1) begin
      $display("ERROR: case %0d busy fell %0d cycles after the last word", number, cycle - last_accept);
      failures++;
    end

    // status and knots
    if (fit_status != expected_status) begin
      $display("ERROR: case %0d status %h, expected %h", number, fit_status, expected_status);
      failures++;
    end
    exact = 0;
    compared = 0;
    worst = 0;
    worst_exact = 0;
    kept_wrong = 0;
    for (int chain = 0; chain < 4; chain++) begin
      code = int'(expected_status[4 * chain +: 4]);
      if (code != 0) begin
        if (knot_count[chain] != 0 || commits[chain] != 0) begin
          $display("ERROR: case %0d chain %0d with code %0d handed over %0d words", number, chain, code, knot_count[chain] + commits[chain]);
          failures++;
        end
        continue;
      end
      if (knot_count[chain] != K || commits[chain] != 1) begin
        $display("ERROR: case %0d chain %0d handed over %0d knots and %0d commits", number, chain, knot_count[chain], commits[chain]);
        failures++;
        continue;
      end
      for (int knot = 0; knot < K; knot++) begin
        for (int part = 0; part < 2; part++) begin
          expected = int'(signed'(words[EXPECT_BASE + (chain * K + knot) * 2 + part][17:0]));
          compared++;
          if (words[8 + chain][knot] && received[chain][knot][part] != int'(signed'(words[TABLE_BASE + (chain * K + knot) * 2 + part][17:0]))) begin
            kept_wrong++;
          end
          if (received[chain][knot][part] == expected) begin
            exact++;
          end
          if (received[chain][knot][part] - expected > worst || expected - received[chain][knot][part] > worst) begin
            worst = received[chain][knot][part] > expected ? received[chain][knot][part] - expected : expected - received[chain][knot][part];
          end
          expected = int'(signed'(words[EXACT_BASE + (chain * K + knot) * 2 + part][17:0]));
          if (received[chain][knot][part] - expected > worst_exact || expected - received[chain][knot][part] > worst_exact) begin
            worst_exact = received[chain][knot][part] > expected ? received[chain][knot][part] - expected : expected - received[chain][knot][part];
          end
        end
      end
    end
    if (worst > TOLERANCE || worst_exact > TOLERANCE) begin
      $display("ERROR: case %0d knots off by %0d LSB (%0d against the exact reciprocal)", number, worst, worst_exact);
      failures++;
    end
    if (kept_wrong != 0) begin
      $display("ERROR: case %0d changed %0d knot words without data", number, kept_wrong);
      failures++;
    end
    $display("case %02d: status %h, %0d of %0d knot words exact, worst %0d LSB (%0d against the exact reciprocal), %0d cycles",
             number, fit_status, exact, compared,
             worst, worst_exact, (last_accept >= started ? last_accept - started + 1 : 0));
    repeat (3) @(negedge clk_qtr);
  endtask

  initial begin
    string directory;
    int    cases;
    int    file;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit-fitter/vectors";
    end
    file = $fopen({directory, "/cases.txt"}, "r");
    if (file == 0) begin
      $display("ERROR: no cases in %s", directory);
      $finish;
    end
    void'($fscanf(file, "%d", cases));
    $fclose(file);
    $display("fitter bench: %0d cases, NUM_KNOTS = %0d", cases, K);

    repeat (3) @(negedge clk_qtr);
    rst_qtr_n = 1'b1;
    repeat (2) @(negedge clk_qtr);
    for (int number = 0; number < cases; number++) begin
      run_case(number, directory);
    end
    failures += protocol_errors + unknowns + table_misses;
    if (failures == 0) begin
      $display("fitter bench: PASS");
    end else begin
      $display("fitter bench: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule

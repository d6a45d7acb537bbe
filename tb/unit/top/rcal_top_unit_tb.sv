// Top unit bench

`timescale 1ns/1ps

module rcal_top_unit_tb;
  import rcal_pkg::*;

  localparam real PERIOD_NS = 0.8138;
  localparam real DRIVE_NS = 0.1;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WINDOW = 4'd3;
  localparam logic [3:0] OP_REFIT = 4'd4;

  // pins
  logic                  clk_dp = 1'b0;
  logic                  scan_clk = 1'b0;
  logic                  rst_dp_n = 1'b0;
  logic                  rst_half_n = 1'b0;
  logic                  rst_qtr_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic [3:0][31:0]      tx_out_data;
  logic [3:0]            tx_out_valid;
  logic [3:0][31:0]      orx_data = '0;
  logic [3:0]            orx_valid = '0;
  logic                  slot_strobe = 1'b0;
  logic [31:0]           cfg_data = '0;
  logic                  cfg_valid = 1'b0;
  logic                  cfg_ready;
  logic [31:0]           rpt_data;
  logic                  rpt_valid;
  logic                  rpt_ready = 1'b0;
  logic                  half_phase;
  logic                  qtr_phase;

  rcal_top dut (
    .clk_dp        (clk_dp),
    .scan_clk      (scan_clk),
    .rst_dp_n      (rst_dp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_in0_data   (32'd0),
    .tx_in0_valid  (1'b0),
    .tx_in1_data   (32'd0),
    .tx_in1_valid  (1'b0),
    .tx_in2_data   (32'd0),
    .tx_in2_valid  (1'b0),
    .tx_in3_data   (32'd0),
    .tx_in3_valid  (1'b0),
    .tx_out0_data  (tx_out_data[0]),
    .tx_out0_valid (tx_out_valid[0]),
    .tx_out1_data  (tx_out_data[1]),
    .tx_out1_valid (tx_out_valid[1]),
    .tx_out2_data  (tx_out_data[2]),
    .tx_out2_valid (tx_out_valid[2]),
    .tx_out3_data  (tx_out_data[3]),
    .tx_out3_valid (tx_out_valid[3]),
    .orx0_data     (orx_data[0]),
    .orx0_valid    (orx_valid[0]),
    .orx1_data     (orx_data[1]),
    .orx1_valid    (orx_valid[1]),
    .orx2_data     (orx_data[2]),
    .orx2_valid    (orx_valid[2]),
    .orx3_data     (orx_data[3]),
    .orx3_valid    (orx_valid[3]),
    .slot_strobe   (slot_strobe),
    .cfg_data      (cfg_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .half_phase    (half_phase),
    .qtr_phase     (qtr_phase)
  );

  always #(PERIOD_NS / 2.0) clk_dp = ~clk_dp;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t ns: %s", $realtime, what);
    end
  endtask

  // phase marks, sampled in the middle of each clk_dp cycle
  logic  half_mark = 1'b0;
  logic  qtr_mark = 1'b0;
  logic  cfg_ready_mark = 1'b0;
  logic  rpt_valid_mark = 1'b0;
  logic  rpt_ready_mark = 1'b0;
  logic  [31:0] rpt_data_mark;
  int    half_index = 0;
  event  half_edge;
  event  qtr_edge;

  always @(negedge clk_dp) begin
    half_mark = half_phase;
    qtr_mark = qtr_phase;
    cfg_ready_mark = cfg_ready;
    rpt_valid_mark = rpt_valid;
    rpt_ready_mark = rpt_ready;
    rpt_data_mark = rpt_data;
  end

  always @(posedge clk_dp) begin
    if (half_mark) begin
      half_index++;
      -> half_edge;
    end
    if (qtr_mark) begin
      -> qtr_edge;
    end
  end

  // check the marks against the dividers
  logic divided_seen = 1'b0;
  logic expect_half;
  logic expect_qtr;
  int   phase_checks = 0;

  always @(negedge clk_dp) begin
    if ($realtime > 1.0) begin
      expect_half = dut.divider_rst_n && !dut.half_state && divided_seen;
      expect_qtr = expect_half && !dut.qtr_state;
      phase_checks++;
      if (half_phase !== expect_half || qtr_phase !== expect_qtr) begin
        errors++;
        $display("FAIL %0t ns: phase marks %b%b, expected %b%b", $realtime, half_phase, qtr_phase, expect_half, expect_qtr);
      end
      if (dut.phase_error !== 1'b0) begin
        errors++;
        $display("FAIL %0t ns: phase_error set", $realtime);
      end
    end
  end

  always @(posedge dut.clk_half) begin
    divided_seen <= 1'b1;
  end

  always @(posedge clk_dp) begin
    if (dut.divider_rst_n === 1'b0) begin
      divided_seen <= 1'b0;
    end
  end

  // The streams change only at quarter edges, and refuse every marked
  // quarter edge at which the clk_qtr domain is in reset.
  logic qtr_reset_mark = 1'b0;
  logic cfg_ready_last = 1'b0;
  logic rpt_valid_last = 1'b0;
  bit   qtr_rose = 1'b0;
  int   stream_checks = 0;

  always @(posedge dut.clk_qtr) begin
    qtr_rose = 1'b1;
  end

  always @(negedge clk_dp) begin
    qtr_reset_mark = dut.qtr_rst_n;
    if ($realtime > 1.0 && !qtr_rose && (cfg_ready !== cfg_ready_last || rpt_valid !== rpt_valid_last)) begin
      errors++;
      $display("FAIL %0t ns: cfg_ready or rpt_valid changed between quarter edges", $realtime);
    end
    cfg_ready_last = cfg_ready;
    rpt_valid_last = rpt_valid;
    qtr_rose = 1'b0;
  end

  always @(qtr_edge) begin
    stream_checks++;
    if (qtr_reset_mark !== 1'b1 && (cfg_ready_mark !== 1'b0 || rpt_valid_mark !== 1'b0)) begin
      errors++;
      $display("FAIL %0t ns: stream transfer offered at a quarter edge in clk_qtr reset", $realtime);
    end
  end

  // no record or ORX sample taken while clk_half is in reset
  always @(posedge dut.clk_half) begin
    if (dut.half_rst_n === 1'b0 && $realtime > 1.0) begin
      #(DRIVE_NS);
      if (dut.orx_valid !== 4'd0 || dut.u_accumulator0.record_valid !== 1'b0) begin
        errors++;
        $display("FAIL %0t ns: sample taken during clk_half reset", $realtime);
      end
    end
  end

  // one ld_valid cycle per word, ending at an edge that is not a half edge
  always @(posedge clk_dp) begin
    if (dut.ld_valid !== 4'd0) begin
      if (half_mark) begin
        errors++;
        $display("FAIL %0t ns: ld_valid ends at a half edge", $realtime);
      end
    end
  end

  // report stream partner
  logic [31:0] reports [$];
  bit          backpressure = 1'b1;

  always @(qtr_edge) begin
    if (rpt_valid_mark && rpt_ready_mark) begin
      reports.push_back(rpt_data_mark);
    end
    #(DRIVE_NS);
    rpt_ready = backpressure ? ($urandom_range(3) != 0) : 1'b1;
  end

  // configuration stream partner
  task automatic send_word(input logic [31:0] word);
    int waited = 0;
    @(qtr_edge);
    #(DRIVE_NS);
    cfg_data = word;
    cfg_valid = 1'b1;
    do begin
      @(qtr_edge);
      waited++;
      if (waited > 20000) begin
        $display("FAIL %0t ns: cfg_ready never came", $realtime);
        $finish;
      end
    end while (!cfg_ready_mark);
    #(DRIVE_NS);
    cfg_valid = 1'b0;
    cfg_data = $urandom;
  endtask

  task automatic wait_reports(input int count);
    int waited = 0;
    while (reports.size() < count) begin
      @(qtr_edge);
      waited++;
      if (waited > 20000) begin
        $display("FAIL %0t ns: report missing", $realtime);
        $finish;
      end
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [7:0] count, input logic [15:0] address);
    return {opcode, 4'd0, count, address};
  endfunction

  // send a command, return its report header and read words
  task automatic command(input logic [31:0] head, input logic [31:0] data [$], output logic [31:0] report, output logic [31:0] words [$]);
    int count;
    reports.delete();
    send_word(head);
    foreach (data[i]) begin
      send_word(data[i]);
    end
    wait_reports(1);
    report = reports[0];
    count = (head[31:28] == OP_READ && report[15:8] == 8'd0) ? int'(report[23:16]) : 0;
    wait_reports(1 + count);
    words.delete();
    for (int i = 1; i < reports.size(); i++) begin
      words.push_back(reports[i]);
    end
    repeat (3) @(qtr_edge);
    check(reports.size() == 1 + count, $sformatf("report of %h has %0d words, expected %0d", head, reports.size(), 1 + count));
    check(report[31:24] == head[31:24] && report[7:0] == head[7:0], $sformatf("report header %h echoes %h", report, head));
  endtask

  task automatic write_regs(input logic [15:0] address, input logic [31:0] data [$], input logic [7:0] status);
    logic [31:0] report;
    logic [31:0] words [$];
    command(header(OP_WRITE, 8'(data.size()), address), data, report, words);
    check(report[15:8] == status && report[23:16] == 8'd0, $sformatf("WRITE %h: report %h, status %0d expected", address, report, status));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data [$];
    data.push_back(value);
    write_regs(address, data, 8'd0);
  endtask

  task automatic read_regs(input logic [15:0] address, input int count, output logic [7:0] status, output logic [31:0] words [$]);
    logic [31:0] report;
    logic [31:0] none [$];
    command(header(OP_READ, 8'(count), address), none, report, words);
    status = report[15:8];
    if (status == 8'd0) begin
      check(report[23:16] == 8'(count), $sformatf("READ %h: count %0d", address, report[23:16]));
    end
  endtask

  function automatic logic [31:0] read_reg_value(input logic [31:0] words [$]);
    return words.size() > 0 ? words[0] : 32'hDEAD_BEEF;
  endfunction

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] words [$];
    read_regs(address, 1, status, words);
    check(status == 8'd0 && read_reg_value(words) == value, $sformatf("READ %h = %h (status %0d), expected %h", address, read_reg_value(words), status, value));
  endtask

  task automatic simple(input logic [3:0] opcode, input logic [15:0] address, output logic [7:0] status);
    logic [31:0] report;
    logic [31:0] none [$];
    logic [31:0] words [$];
    command(header(opcode, 8'd0, address), none, report, words);
    status = report[15:8];
  endtask

  // ORX source and accumulator model
  int          pattern [4];
  int          valid_percent = 100;
  int          window_first = -1;
  int          window_records = 0;
  logic [31:0] model_re [4][64];
  logic [31:0] model_im [4][64];
  logic [39:0] model_power [4][64];
  logic [23:0] model_count [4][64];
  int          launched = 0;

  function automatic logic [31:0] orx_word(input int chain, input int index);
    logic [5:0] bin;
    case (pattern[chain])
      0: bin = 6'd5;
      1: bin = (index % 2 == 0) ? 6'd5 : 6'd9;
      2: bin = ((index % 4) == 0 || (index % 4) == 3) ? 6'd5 : 6'd9;
      default: bin = 6'($urandom_range(63));
    endcase
    return {24'($urandom), orx_mode_zero ? 2'd0 : 2'($urandom_range(3)), bin};
  endfunction

  function automatic void model_add(input int chain, input logic [31:0] word);
    logic [23:0] m;
    logic [5:0]  b;
    logic [31:0] re;
    logic [31:0] im;
    m = word[31:8];
    b = word[5:0];
    case (word[7:6])
      2'd0: begin
        re = 32'(m);
        im = 32'd0;
      end
      2'd1: begin
        re = -32'(m);
        im = 32'(m >> 1);
      end
      2'd2: begin
        re = 32'(m);
        im = -32'(m >> 1);
      end
      default: begin
        re = -32'(m >> 2);
        im = -32'(m);
      end
    endcase
    model_re[chain][b] += re;
    model_im[chain][b] += im;
    model_power[chain][b] += 40'(m);
    model_count[chain][b] += 24'd1;
  endfunction

  function automatic void model_clear();
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 64; b++) begin
        model_re[k][b] = '0;
        model_im[k][b] = '0;
        model_power[k][b] = '0;
        model_count[k][b] = '0;
      end
    end
  endfunction

  bit orx_on = 1'b0;
  bit orx_mode_zero = 1'b0;

  always @(half_edge) begin
    int index;
    index = half_index;
    #(DRIVE_NS);
    for (int k = 0; k < 4; k++) begin
      orx_data[k] = orx_word(k, index);
      orx_valid[k] = orx_on && ($urandom_range(99) < valid_percent);
      if (orx_valid[k] && window_first >= 0 && index >= window_first && index < window_first + window_records) begin
        model_add(k, orx_data[k]);
        launched++;
      end
    end
  end

  // open a window as the header transfers; the model follows at that edge
  int shift_setting [4];
  int length_setting = 1024;

  function automatic int window_length_model();
    int limit;
    int shift_min;
    shift_min = 31;
    for (int k = 0; k < 4; k++) begin
      if (shift_setting[k] < shift_min) begin
        shift_min = shift_setting[k];
      end
    end
    limit = (shift_min >= 24) ? 24'hFFFFFF : ((1 << shift_min) - 1);
    return (length_setting < limit) ? length_setting : limit;
  endfunction

  bit window_pending = 1'b0;

  always @(qtr_edge) begin
    if (window_pending && cfg_valid && cfg_ready_mark) begin
      window_pending = 1'b0;
      model_clear();
      window_first = half_index + 2;
      window_records = window_length_model();
      launched = 0;
    end
  end

  task automatic open_window();
    logic [31:0] report;
    reports.delete();
    window_pending = 1'b1;
    send_word(header(OP_WINDOW, 8'd0, 16'd0));
    wait_reports(1);
    report = reports[0];
    check(report[15:8] == 8'd0, "WINDOW report status");
  endtask

  task automatic wait_window_closed();
    int polls = 0;
    logic [7:0]  status;
    logic [31:0] words [$];
    do begin
      read_regs(16'h0001, 1, status, words);
      polls++;
    end while ((read_reg_value(words) & 32'd1) != 0 && polls < 1000);
    check(polls < 1000, "window closes");
  endtask

  task automatic check_bins(input int chain, input string what);
    logic [7:0]  status;
    logic [31:0] words [$];
    logic [31:0] all [$];
    int          bad = 0;
    all.delete();
    for (int part = 0; part < 2; part++) begin
      read_regs(16'(16'h1100 + 16'h1000 * chain + 16'(128 * part)), 128, status, words);
      check(status == 8'd0, $sformatf("%s: READ bins of chain %0d status %0d", what, chain, status));
      all = {all, words};
    end
    for (int b = 0; b < 64; b++) begin
      logic [31:0] expect_word [4];
      expect_word[0] = model_re[chain][b];
      expect_word[1] = model_im[chain][b];
      expect_word[2] = model_power[chain][b][31:0];
      expect_word[3] = {model_power[chain][b][39:32], model_count[chain][b]};
      for (int f = 0; f < 4; f++) begin
        if (all.size() <= 4 * b + f || all[4 * b + f] !== expect_word[f]) begin
          bad++;
          if (bad < 6) begin
            $display("  chain %0d bin %0d field %0d: %h, expected %h", chain, b, f, (all.size() > 4 * b + f) ? all[4 * b + f] : 32'hX, expect_word[f]);
          end
        end
      end
    end
    check(bad == 0, $sformatf("%s: chain %0d bins match the model (%0d mismatches)", what, chain, bad));
  endtask

  function automatic int model_total(input int chain);
    int total = 0;
    for (int b = 0; b < 64; b++) begin
      total += int'(model_count[chain][b]);
    end
    return total;
  endfunction

  // reset helpers
  task automatic reset_all();
    rst_dp_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (4) @(posedge clk_dp);
    #(DRIVE_NS);
    rst_dp_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    for (int k = 0; k < 4; k++) begin
      shift_setting[k] = 16;
    end
    length_setting = 1024;
    window_first = -1;
    repeat (16) @(posedge clk_dp);
  endtask

  task automatic strobe();
    @(posedge clk_dp);
    #(DRIVE_NS);
    slot_strobe = 1'b1;
    @(posedge clk_dp);
    #(DRIVE_NS);
    slot_strobe = 1'b0;
    repeat (4) @(posedge clk_dp);
  endtask

  // tests
  task automatic test_globals();
    logic [7:0]  status;
    logic [31:0] words [$];
    logic [31:0] values [$];
    logic [31:0] reset_values [10];
    $display("test: global registers");
    reset_values = '{32'h52430100, 32'h0, 32'h400, 32'h3D800000, 32'h3A800000, 32'h3F800000, 32'h35800000, 32'h3B800000, 32'h0, 32'hFFFF};
    read_regs(16'h0000, 10, status, words);
    check(status == 8'd0 && words.size() == 10, "READ of all global registers");
    for (int i = 0; i < 10 && i < words.size(); i++) begin
      check(words[i] == reset_values[i], $sformatf("global %0d reads %h, reset value %h", i, words[i], reset_values[i]));
    end
    values = '{32'h00ABCDEF, 32'h11111111, 32'h22222222, 32'h33333333, 32'h44444444, 32'h55555555};
    write_regs(16'h0002, values, 8'd0);
    read_regs(16'h0002, 6, status, words);
    check(words[0] == 32'h00ABCDEF, "WINDOW_LENGTH written");
    for (int i = 1; i < 6; i++) begin
      check(words[i] == values[i], $sformatf("global %0d written", i + 2));
    end
    // read-only registers ignore writes
    values = '{32'h0, 32'hFFFFFFFF};
    write_regs(16'h0000, values, 8'd0);
    expect_reg(16'h0000, 32'h52430100);
    expect_reg(16'h0001, 32'h0);
    write_reg(16'h0002, 32'hFF000400);
    expect_reg(16'h0002, 32'h00000400);
    // restore the fitter parameters
    values = '{32'h3D800000, 32'h3A800000, 32'h3F800000, 32'h35800000, 32'h3B800000};
    write_regs(16'h0003, values, 8'd0);
  endtask

  task automatic test_errors();
    logic [7:0]  status;
    logic [31:0] words [$];
    logic [31:0] values [$];
    logic [31:0] report;
    $display("test: bad opcodes and addresses");
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 4) begin
        continue;
      end
      simple(4'(op), 16'h0001, status);
      check(status == 8'd3, $sformatf("opcode %0d answered %0d", op, status));
    end
    // WRITE and READ with count 0 take no data words
    command(header(OP_WRITE, 8'd0, 16'h0002), values, report, words);
    check(report[15:8] == 8'd3, "WRITE count 0 is BAD_OPCODE");
    command(header(OP_READ, 8'd0, 16'h0000), values, report, words);
    check(report[15:8] == 8'd3 && words.size() == 0, "READ count 0 is BAD_OPCODE");
    expect_reg(16'h0000, 32'h52430100);
    // invalid ranges
    read_regs(16'h0009, 2, status, words);
    check(status == 8'd2 && words.size() == 0, "READ across the global end");
    read_regs(16'h000A, 1, status, words);
    check(status == 8'd2, "READ 0x000A");
    read_regs(16'h5000, 1, status, words);
    check(status == 8'd2, "READ region 5");
    read_regs(16'(16'h1000 + 2 * NUM_KNOTS), 1, status, words);
    check(status == 8'd2, "READ past the last knot");
    read_regs(16'h1045, 1, status, words);
    check(status == 8'd2, "READ 0x1045");
    read_regs(16'h2030, 32, status, words);
    check(status == 8'd2, "READ from knots into the gap");
    read_regs(16'h41FF, 2, status, words);
    check(status == 8'd2, "READ past the last bin");
    read_regs(16'hFFFF, 2, status, words);
    check(status == 8'd2, "READ across the top of the map");
    // a failing WRITE takes every data word and changes nothing
    values = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8, 32'h9};
    write_regs(16'h0002, values, 8'd2);
    expect_reg(16'h0002, 32'h00000400);
    values = '{32'h1, 32'h2, 32'h3};
    write_regs(16'h1043, values, 8'd2);
    expect_reg(16'h1043, 32'h00008000);
    // valid edges of each block
    read_regs(16'h0009, 1, status, words);
    check(status == 8'd0, "READ 0x0009");
    read_regs(16'(16'h4000 + 2 * NUM_KNOTS - 1), 1, status, words);
    check(status == 8'd0, "READ of the last knot");
    read_regs(16'h4040, 5, status, words);
    check(status == 8'd0 && words[0] == 32'd0, "READ 0x4040 to 0x4044, COMMIT reads 0");
  endtask

  task automatic test_chains();
    logic [7:0]  status;
    logic [31:0] words [$];
    logic [31:0] table_words [$];
    int          knot_i [NUM_KNOTS];
    int          knot_q [NUM_KNOTS];
    $display("test: chain registers and table loads");
    table_words.delete();
    for (int j = 0; j < NUM_KNOTS; j++) begin
      knot_i[j] = $urandom_range(262143) - 131072;
      knot_q[j] = $urandom_range(262143) - 131072;
      table_words.push_back(32'(knot_i[j]));
      table_words.push_back(32'(knot_q[j]));
    end
    write_regs(16'h2000, table_words, 8'd0);
    expect_reg(16'h2044, 32'd0);
    write_reg(16'h2040, 32'd0);
    expect_reg(16'h2044, 32'd2);
    expect_reg(16'h3044, 32'd0);
    read_regs(16'h2000, 2 * NUM_KNOTS, status, words);
    check(status == 8'd0 && words[0] == 32'(GAIN_UNITY) && words[1] == 32'd0, "knot reads return the active table before the swap");
    strobe();
    expect_reg(16'h2044, 32'd1);
    read_regs(16'h2000, 2 * NUM_KNOTS, status, words);
    for (int j = 0; j < NUM_KNOTS; j++) begin
      check(words[2 * j] == 32'(knot_i[j]) && words[2 * j + 1] == 32'(knot_q[j]),
            $sformatf("knot %0d of chain 1 reads %h %h, expected %h %h", j, words[2 * j], words[2 * j + 1], 32'(knot_i[j]), 32'(knot_q[j])));
    end
    read_regs(16'h3000, 2, status, words);
    check(words[0] == 32'(GAIN_UNITY) && words[1] == 32'd0, "chain 2 table unchanged");
    // KNOT_I without KNOT_Q writes nothing, so the commit is ignored
    for (int j = 0; j < NUM_KNOTS; j++) begin
      write_reg(16'(16'h4000 + 2 * j), 32'd7);
    end
    write_reg(16'h4040, 32'd0);
    expect_reg(16'h4044, 32'd0);
    // settings
    write_reg(16'h1041, 32'd20);
    expect_reg(16'h1041, 32'd16);
    write_reg(16'h1041, 32'd9);
    expect_reg(16'h1041, 32'd9);
    write_reg(16'h1042, 32'd12);
    expect_reg(16'h1042, 32'd12);
    write_reg(16'h1043, 32'h1234);
    expect_reg(16'h1043, 32'h1234);
    expect_reg(16'h2042, 32'd16);
    expect_reg(16'h4043, 32'h8000);
    // a settings write takes effect before its report
    check(dut.sts_shift[0] == 5'd12, "STAT_SHIFT reached chain 0");
    write_reg(16'h1042, 32'd16);
  endtask

  task automatic test_window(input string what, input int length, input int shifts [4], input int percent);
    logic [7:0]  status;
    logic [31:0] words [$];
    $display("test: window, %s", what);
    for (int k = 0; k < 4; k++) begin
      write_reg(16'(16'h1042 + 16'h1000 * k), 32'(shifts[k]));
      shift_setting[k] = shifts[k];
    end
    write_reg(16'h0002, 32'(length));
    length_setting = length;
    valid_percent = percent;
    orx_on = 1'b1;
    open_window();
    wait_window_closed();
    for (int k = 0; k < 4; k++) begin
      check_bins(k, what);
    end
    orx_on = 1'b0;
  endtask

  task automatic test_accumulators();
    int shifts [4];
    int total;
    pattern = '{0, 1, 2, 3};
    shifts = '{20, 20, 20, 20};
    test_window("A,A,A / A,B,A / A,B,B,A / random, length 16", 16, shifts, 100);
    check(model_total(0) == 16 && model_total(1) == 16, "16 records counted");
    test_window("same with gaps in ORX valid", 37, shifts, 60);
    pattern = '{3, 3, 3, 3};
    shifts = '{16, 5, 9, 20};
    test_window("clamped to 2^5 - 1", 1000, shifts, 100);
    total = model_total(1);
    check(total == 31, $sformatf("window clamp gives %0d records, expected 31", total));
    shifts = '{16, 16, 0, 16};
    test_window("shift 0 gives an empty window", 1000, shifts, 100);
    check(model_total(0) == 0, "empty window counts nothing");
    shifts = '{16, 16, 16, 16};
    test_window("length 1", 1, shifts, 100);
    check(model_total(2) == 1, "length 1 counts one record");
    shifts = '{24, 30, 31, 25};
    pattern = '{0, 0, 0, 0};
    test_window("one bin, 3000 records", 3000, shifts, 100);
  endtask

  task automatic test_collisions();
    logic [7:0]  status;
    logic [31:0] words [$];
    int          shifts [4];
    $display("test: requests during a window");
    pattern = '{1, 2, 3, 0};
    for (int k = 0; k < 4; k++) begin
      shift_setting[k] = 16;
      write_reg(16'(16'h1042 + 16'h1000 * k), 32'd16);
    end
    write_reg(16'h0002, 32'd3000);
    length_setting = 3000;
    valid_percent = 80;
    orx_on = 1'b1;
    open_window();
    read_regs(16'h0001, 1, status, words);
    check((read_reg_value(words) & 32'hF) == 32'd1, "STATUS.window_open during the window");
    read_regs(16'h1100, 4, status, words);
    check(status == 8'd1 && words.size() == 0, "READ of bins during a window is BUSY");
    simple(OP_REFIT, 16'h000F, status);
    check(status == 8'd1, "REFIT during a window is BUSY");
    read_regs(16'h1000, 2, status, words);
    check(status == 8'd0, "READ of knots during a window");
    // restart with a shorter window
    write_reg(16'h0002, 32'd50);
    length_setting = 50;
    open_window();
    wait_window_closed();
    for (int k = 0; k < 4; k++) begin
      check_bins(k, "restarted window");
    end
    orx_on = 1'b0;
  endtask

  task automatic test_refit();
    logic [7:0]  status;
    logic [31:0] words [$];
    int          shifts [4];
    int          cycles;
    logic [31:0] table_words [$];
    int          knot_i [NUM_KNOTS];
    int          knot_q [NUM_KNOTS];
    $display("test: refit");
    // empty window: every chain fails with code 1 and hands nothing over
    shifts = '{16, 16, 16, 16};
    pattern = '{0, 0, 0, 0};
    test_window("empty before refit", 10, shifts, 0);
    simple(OP_REFIT, 16'h000F, status);
    check(status == 8'd0, "REFIT report OK");
    expect_reg(16'h0009, 32'h1111);
    read_regs(16'h0008, 1, status, words);
    cycles = int'(read_reg_value(words));
    $display("  REFIT_CYCLES of an empty refit: %0d", cycles);
    check(cycles > 0 && cycles < 4000, "REFIT_CYCLES of an empty refit");
    expect_reg(16'h1044, 32'd0);
    // unit loop: correlation equals power in every bin, so h = 1 and the
    // new table equals the active one, which differs from the shadow
    table_words.delete();
    for (int j = 0; j < NUM_KNOTS; j++) begin
      knot_i[j] = $urandom_range(120000) - 60000;
      knot_q[j] = $urandom_range(120000) - 60000;
      table_words.push_back(32'(knot_i[j]));
      table_words.push_back(32'(knot_q[j]));
    end
    write_regs(16'h1000, table_words, 8'd0);
    write_reg(16'h1040, 32'd0);
    strobe();
    pattern = '{3, 3, 3, 3};
    orx_mode_zero = 1'b1;
    test_window("unit loop", 400, shifts, 100);
    simple(OP_REFIT, 16'h0005, status);
    check(status == 8'd0, "REFIT report OK");
    read_regs(16'h0009, 1, status, words);
    $display("  FIT_STATUS %h", read_reg_value(words));
    check(read_reg_value(words) == 32'hF0F0, "chains 0 and 2 pass, 1 and 3 not fitted");
    read_regs(16'h0008, 1, status, words);
    cycles = int'(read_reg_value(words));
    $display("  REFIT_CYCLES of a two-chain refit: %0d", cycles);
    expect_reg(16'h1044, 32'd3);
    read_regs(16'h2044, 1, status, words);
    check((read_reg_value(words) & 32'd2) == 0, "chain 1 not fitted");
    expect_reg(16'h3044, 32'd2);
    strobe();
    read_regs(16'h1000, 2 * NUM_KNOTS, status, words);
    for (int j = 0; j < 2 * NUM_KNOTS; j++) begin
      int expected;
      int seen;
      expected = (j % 2 == 0) ? knot_i[j / 2] : knot_q[j / 2];
      seen = int'(words[j]);
      check(seen - expected <= 4 && expected - seen <= 4, $sformatf("fitted knot word %0d of chain 0: %0d, expected %0d", j, seen, expected));
    end
    orx_mode_zero = 1'b0;
  endtask

  // reset pins
  function automatic void set_pin(input int which, input logic value);
    case (which)
      0: rst_dp_n = value;
      1: rst_half_n = value;
      default: rst_qtr_n = value;
    endcase
  endfunction

  // drive one pin low for a number of clk_dp cycles
  task automatic pulse_pin(input int which, input int cycles);
    @(posedge clk_dp);
    #(DRIVE_NS);
    set_pin(which, 1'b0);
    repeat (cycles) @(posedge clk_dp);
    #(DRIVE_NS);
    set_pin(which, 1'b1);
  endtask

  // reset state after each of the 24 clk_dp edges that follow a pin change
  logic tr_divider [25];
  logic tr_half_edge [25];
  logic tr_qtr_edge [25];
  logic tr_half_rst [25];
  logic tr_qtr_rst [25];
  logic tr_stream [25];
  logic tr_half_mark [25];

  task automatic record_trace();
    logic half_before;
    logic qtr_before;
    for (int i = 0; i <= 24; i++) begin
      half_before = dut.clk_half;
      qtr_before = dut.clk_qtr;
      if (i > 0) begin
        @(posedge clk_dp);
        #(DRIVE_NS);
      end
      tr_divider[i] = dut.divider_rst_n;
      tr_half_edge[i] = (i > 0) && !half_before && dut.clk_half;
      tr_qtr_edge[i] = (i > 0) && !qtr_before && dut.clk_qtr;
      tr_half_rst[i] = dut.half_rst_n;
      tr_qtr_rst[i] = dut.qtr_rst_n;
      tr_stream[i] = dut.stream_enable;
      tr_half_mark[i] = half_phase;
    end
  endtask

  // check a trace against the release and assertion tables
  task automatic check_dp_trace(input logic level, input int phase);
    string what;
    what = $sformatf("rst_dp_n %s, phase %0d", level ? "release" : "assertion", phase);
    for (int i = 1; i <= 24; i++) begin
      check(tr_divider[i] === (i >= 3 ? level : !level), $sformatf("%s: divider reset after E%0d", what, i));
      if (level) begin
        check(tr_half_edge[i] === (i >= 4 && i % 2 == 0), $sformatf("%s: half edge at E%0d", what, i));
        check(tr_qtr_edge[i] === (i >= 4 && i % 4 == 0), $sformatf("%s: quarter edge at E%0d", what, i));
        check(tr_half_rst[i] === (i >= 7), $sformatf("%s: half_rst_n after E%0d", what, i));
        check(tr_qtr_rst[i] === (i >= 9), $sformatf("%s: qtr_rst_n after E%0d", what, i));
        if (i >= 4) begin
          check(tr_stream[i] === (i >= 8), $sformatf("%s: stream gate after E%0d", what, i));
        end
      end else begin
        if (i >= 4) begin
          check(!tr_half_edge[i] && !tr_qtr_edge[i], $sformatf("%s: no divided edge at E%0d", what, i));
        end
        if (i >= 3) begin
          check(tr_half_mark[i] === 1'b0, $sformatf("%s: half_phase low after E%0d", what, i));
        end
        check(tr_half_rst[i] === (i < 4), $sformatf("%s: half_rst_n after E%0d", what, i));
        check(tr_qtr_rst[i] === (i < 4), $sformatf("%s: qtr_rst_n after E%0d", what, i));
      end
    end
    if (level) begin
      check(tr_half_mark[3] === 1'b0 && tr_half_mark[5] === 1'b1, $sformatf("%s: E4 unmarked, E6 marked", what));
    end
  endtask

  task automatic check_half_trace(input logic level, input int phase);
    string what;
    int    change;
    what = $sformatf("rst_half_n %s, phase %0d", level ? "release" : "assertion", phase);
    change = tr_half_edge[3] ? 4 : 3;
    check(tr_half_edge[change + 1], $sformatf("%s: half edge after the change", what));
    for (int i = 1; i <= 24; i++) begin
      check(tr_half_rst[i] === (i >= change ? level : !level), $sformatf("%s: half_rst_n after E%0d", what, i));
      check(tr_qtr_rst[i] === 1'b1 && tr_divider[i] === 1'b1, $sformatf("%s: other domains run after E%0d", what, i));
    end
  endtask

  task automatic check_qtr_trace(input logic level, input int phase);
    string what;
    int    change;
    int    gate;
    what = $sformatf("rst_qtr_n %s, phase %0d", level ? "release" : "assertion", phase);
    change = tr_half_edge[3] ? 4 : 3;
    gate = change + 1;
    while (!tr_qtr_edge[gate]) begin
      gate++;
    end
    check(gate >= 4 && gate <= 7, $sformatf("%s: stream gate at E%0d", what, gate));
    for (int i = 1; i <= 24; i++) begin
      check(tr_stream[i] === (i >= gate ? level : !level), $sformatf("%s: stream gate after E%0d", what, i));
      check(tr_qtr_rst[i] === (i > gate ? level : !level), $sformatf("%s: qtr_rst_n after E%0d", what, i));
      check(tr_half_rst[i] === 1'b1 && tr_divider[i] === 1'b1, $sformatf("%s: other domains run after E%0d", what, i));
    end
  endtask

  task automatic test_release();
    $display("test: reset assertion and release edges");
    for (int phase = 0; phase < 4; phase++) begin
      @(qtr_edge);
      repeat (phase) @(posedge clk_dp);
      #(DRIVE_NS);
      rst_dp_n = 1'b0;
      record_trace();
      check_dp_trace(1'b0, phase);
      rst_dp_n = 1'b1;
      record_trace();
      check_dp_trace(1'b1, phase);
      @(qtr_edge);
      repeat (phase) @(posedge clk_dp);
      #(DRIVE_NS);
      rst_half_n = 1'b0;
      record_trace();
      check_half_trace(1'b0, phase);
      rst_half_n = 1'b1;
      record_trace();
      check_half_trace(1'b1, phase);
      @(qtr_edge);
      repeat (phase) @(posedge clk_dp);
      #(DRIVE_NS);
      rst_qtr_n = 1'b0;
      record_trace();
      check_qtr_trace(1'b0, phase);
      rst_qtr_n = 1'b1;
      record_trace();
      check_qtr_trace(1'b1, phase);
    end
    repeat (16) @(posedge clk_dp);
    reports.delete();
  endtask

  // Minimum-length pulses at each phase of the quarter cycle
  task automatic test_min_pulses();
    logic [7:0]  status;
    logic [31:0] words [$];
    $display("test: minimum-length reset pulses");
    pattern = '{0, 1, 2, 3};
    valid_percent = 100;
    for (int phase = 0; phase < 8; phase++) begin
      // rst_qtr_n for 2 clk_qtr cycles
      write_reg(16'h0002, 32'd77);
      @(qtr_edge);
      repeat (phase) @(posedge clk_dp);
      pulse_pin(2, 8);
      repeat (16) @(posedge clk_dp);
      reports.delete();
      expect_reg(16'h0002, 32'h400);

      // rst_half_n for 2 clk_half cycles in a window
      write_reg(16'h0002, 32'd3000);
      orx_on = 1'b1;
      open_window();
      @(qtr_edge);
      repeat (phase) @(posedge clk_dp);
      pulse_pin(1, 4);
      repeat (8) @(posedge clk_dp);
      read_regs(16'h0001, 1, status, words);
      check(read_reg_value(words) == 32'd0, $sformatf("rst_half_n of 4 cycles at phase %0d closes the window and clears the flags (STATUS %h)", phase, read_reg_value(words)));
      orx_on = 1'b0;

      // rst_dp_n for 2 clk_dp cycles
      write_reg(16'h0002, 32'd77);
      write_reg(16'h1042, 32'd12);
      @(qtr_edge);
      repeat (phase) @(posedge clk_dp);
      pulse_pin(0, 2);
      repeat (16) @(posedge clk_dp);
      reports.delete();
      expect_reg(16'h0002, 32'h400);
      expect_reg(16'h1042, 32'd16);
    end
    for (int k = 0; k < 4; k++) begin
      shift_setting[k] = 16;
    end
    length_setting = 1024;
  endtask

  // write a full shadow table and commit it
  task automatic load_table(input int chain);
    logic [31:0] words [$];
    for (int j = 0; j < NUM_KNOTS; j++) begin
      words.push_back(32'(GAIN_UNITY - 64 * j));
      words.push_back(32'(16 * j));
    end
    write_regs(16'(16'h1000 * (chain + 1)), words, 8'd0);
    write_reg(16'(16'h1000 * (chain + 1) + 16'h0040), 32'd0);
  endtask

  // A WINDOW header transferred at edge Qh, and a slot strobe presented in
  // the cycle after edge Qh - offset. Edges are counted from the negedge
  // before a quarter edge, so Qh is the 49th edge from there.
  task automatic window_around_strobe(input int offset);
    logic [31:0] report;
    @(negedge clk_dp);
    while (!qtr_phase) begin
      @(negedge clk_dp);
    end
    reports.delete();
    window_pending = 1'b1;
    fork
      begin
        repeat (49 - offset) @(posedge clk_dp);
        #(DRIVE_NS);
        slot_strobe = 1'b1;
        @(posedge clk_dp);
        #(DRIVE_NS);
        slot_strobe = 1'b0;
      end
      begin
        repeat (45) @(posedge clk_dp);
        #(DRIVE_NS);
        cfg_data = header(OP_WINDOW, 8'd0, 16'd0);
        cfg_valid = 1'b1;
        repeat (4) @(posedge clk_dp);
        check(cfg_ready_mark === 1'b1 && qtr_mark === 1'b1, "WINDOW header transferred at the planned edge");
        #(DRIVE_NS);
        cfg_valid = 1'b0;
      end
    join
    wait_reports(1);
    report = reports[0];
    check(report[15:8] == 8'd0, "WINDOW report status");
  endtask

  function automatic logic [3:0] status_flags(input logic [31:0] words [$]);
    return read_reg_value(words) >> 4;
  endfunction

  task automatic test_stats_valid();
    logic [7:0]  status;
    logic [31:0] words [$];
    int          offsets [12];
    int          chain;
    logic [3:0]  expected;
    $display("test: statistics valid flags");
    offsets = '{45, 34, 33, 32, 31, 17, 2, 1, 0, -1, -6, -20};
    write_reg(16'h0002, 32'd8);
    length_setting = 8;
    strobe();
    repeat (40) @(posedge clk_dp);

    // a swap close before the header, or after it, leaves the flag clear
    foreach (offsets[n]) begin
      chain = n % 4;
      $display("  chain %0d swapped by a strobe %0d cycles before the header", chain, offsets[n]);
      load_table(chain);
      window_around_strobe(offsets[n]);
      wait_window_closed();
      read_regs(16'h0001, 1, status, words);
      expected = 4'hF;
      expected[chain] = (offsets[n] >= 33);
      check(status_flags(words) == expected, $sformatf("strobe %0d cycles before the header, chain %0d swapped: flags %b, expected %b", offsets[n], chain, status_flags(words), expected));
    end

    // a swap after the window clears its chain's flag only
    window_around_strobe(200);
    wait_window_closed();
    expect_reg(16'h0001, 32'hF0);
    load_table(2);
    strobe();
    repeat (40) @(posedge clk_dp);
    expect_reg(16'h0001, 32'hB0);

    // every reset clears every flag
    for (int which = 0; which < 3; which++) begin
      window_around_strobe(200);
      wait_window_closed();
      expect_reg(16'h0001, 32'hF0);
      pulse_pin(which, 8);
      repeat (16) @(posedge clk_dp);
      reports.delete();
      read_regs(16'h0001, 1, status, words);
      check(status_flags(words) == 4'd0, $sformatf("reset %0d clears the flags (%b)", which, status_flags(words)));
      write_reg(16'h0002, 32'd8);
    end
    for (int k = 0; k < 4; k++) begin
      shift_setting[k] = 16;
    end
  endtask

  // A refit fails a chain with code 5 when its statistics are not valid
  task automatic test_refit_validity();
    logic [7:0]  status;
    logic [31:0] words [$];
    int          shifts [4];
    $display("test: refit against the statistics valid flags");
    shifts = '{16, 16, 16, 16};
    pattern = '{3, 3, 3, 3};
    orx_mode_zero = 1'b1;

    // a swap between the window and the refit
    test_window("before a swap", 400, shifts, 100);
    load_table(1);
    strobe();
    repeat (40) @(posedge clk_dp);
    simple(OP_REFIT, 16'h0003, status);
    check(status == 8'd0, "REFIT report OK");
    read_regs(16'h0009, 1, status, words);
    $display("  FIT_STATUS %h", read_reg_value(words));
    check(read_reg_value(words) == 32'hFF50, "chain 0 passes, chain 1 fails with code 5");
    strobe();
    repeat (40) @(posedge clk_dp);

    // rst_half_n while the fitter reads the bins: the refit still ends
    test_window("before a clk_half reset", 400, shifts, 100);
    fork
      simple(OP_REFIT, 16'h000F, status);
      begin
        wait (dut.acc_rd_en === 1'b1);
        repeat (40) @(posedge clk_dp);
        check(dut.acc_rd_en === 1'b1 || dut.fit_busy === 1'b1, "refit still reading when rst_half_n hits");
        pulse_pin(1, 4);
      end
    join
    check(status == 8'd0, "REFIT with rst_half_n report OK");
    read_regs(16'h0009, 1, status, words);
    $display("  FIT_STATUS %h", read_reg_value(words));
    // A chain whose bins were all read after the reset fails earlier, with
    // code 1, and every other one with code 5.
    for (int k = 0; k < 4; k++) begin
      logic [3:0] code;
      code = read_reg_value(words) >> (4 * k);
      check(code == 4'd5 || code == 4'd1, $sformatf("chain %0d fails with code %0d after rst_half_n, expected 5 or 1", k, code));
    end
    for (int k = 0; k < 4; k++) begin
      read_regs(16'(16'h1044 + 16'h1000 * k), 1, status, words);
      check((read_reg_value(words) & 32'd2) == 0, $sformatf("chain %0d handed nothing over", k));
    end
    orx_mode_zero = 1'b0;
  endtask

  // Window restarts with records to one bin in every clk_half cycle
  task automatic test_restart();
    int delays [7];
    $display("test: window restarts with back-to-back records to one bin");
    delays = '{0, 1, 2, 3, 4, 7, 20};
    pattern = '{0, 1, 2, 0};
    valid_percent = 100;
    write_reg(16'h0002, 32'd600);
    length_setting = 600;
    orx_on = 1'b1;
    foreach (delays[n]) begin
      open_window();
      repeat (delays[n]) @(qtr_edge);
      open_window();
      wait_window_closed();
      for (int k = 0; k < 4; k++) begin
        check_bins(k, $sformatf("restart after %0d quarter edges", delays[n]));
      end
    end
    orx_on = 1'b0;
  endtask

  task automatic test_resets();
    logic [7:0]  status;
    logic [31:0] words [$];
    int          shifts [4];
    $display("test: resets in traffic");
    // rst_qtr_n alone in the middle of a READ report
    write_reg(16'h0002, 32'd77);
    reports.delete();
    send_word(header(OP_READ, 8'd10, 16'h0000));
    wait_reports(3);
    #(0.3);
    rst_qtr_n = 1'b0;
    repeat (8) @(posedge clk_dp);
    #(DRIVE_NS);
    check(cfg_ready === 1'b0 && rpt_valid === 1'b0, "rst_qtr_n stops both streams within 8 cycles");
    rst_qtr_n = 1'b1;
    repeat (16) @(posedge clk_dp);
    reports.delete();
    expect_reg(16'h0002, 32'h400);
    expect_reg(16'h0000, 32'h52430100);
    // rst_qtr_n alone in the middle of a table write: the shadow stays incomplete
    send_word(header(OP_WRITE, 8'(2 * NUM_KNOTS), 16'h3000));
    for (int j = 0; j < 12; j++) begin
      send_word(32'd1000 + 32'(j));
    end
    rst_qtr_n = 1'b0;
    repeat (10) @(posedge clk_dp);
    #(DRIVE_NS);
    rst_qtr_n = 1'b1;
    repeat (16) @(posedge clk_dp);
    reports.delete();
    write_reg(16'h3040, 32'd0);
    read_regs(16'h3044, 1, status, words);
    check((read_reg_value(words) & 32'd2) == 0, "half-written table stays incomplete after rst_qtr_n");
    // rst_half_n alone in the middle of a window: closed, bins read zero
    shifts = '{16, 16, 16, 16};
    pattern = '{0, 1, 2, 3};
    for (int k = 0; k < 4; k++) begin
      shift_setting[k] = 16;
    end
    write_reg(16'h0002, 32'd2000);
    length_setting = 2000;
    valid_percent = 100;
    orx_on = 1'b1;
    open_window();
    repeat (200) @(posedge clk_dp);
    #(0.3);
    rst_half_n = 1'b0;
    model_clear();
    window_first = -1;
    simple(OP_WINDOW, 16'h0000, status);
    check(status == 8'd1, "WINDOW while clk_half is in reset is BUSY");
    read_regs(16'h1100, 4, status, words);
    check(status == 8'd1 && words.size() == 0, "READ of bins while clk_half is in reset is BUSY");
    #(DRIVE_NS);
    rst_half_n = 1'b1;
    repeat (16) @(posedge clk_dp);
    expect_reg(16'h0001, 32'd0);
    for (int k = 0; k < 4; k++) begin
      check_bins(k, "after rst_half_n");
    end
    // first window after the clk_half reset counts normally
    write_reg(16'h0002, 32'd20);
    length_setting = 20;
    open_window();
    wait_window_closed();
    check_bins(1, "first window after rst_half_n");
    orx_on = 1'b0;
    // rst_dp_n alone: tables back to unity, every domain reset
    #(0.3);
    rst_dp_n = 1'b0;
    repeat (3) @(posedge clk_dp);
    #(DRIVE_NS);
    rst_dp_n = 1'b1;
    for (int k = 0; k < 4; k++) begin
      shift_setting[k] = 16;
    end
    length_setting = 1024;
    repeat (2) @(posedge clk_dp);
    expect_reg(16'h2000, 32'(GAIN_UNITY));
    expect_reg(16'h2044, 32'd0);
    expect_reg(16'h1042, 32'd16);
    expect_reg(16'h0001, 32'd0);
  endtask

  initial begin
    $display("top unit bench, NUM_KNOTS %0d", NUM_KNOTS);
    pattern = '{0, 0, 0, 0};
    reset_all();
    check(cfg_ready === 1'b1, "cfg_ready after reset");
    test_release();
    test_globals();
    test_errors();
    test_chains();
    if ($test$plusargs("real_chain")) begin
      $display("real chain: record tests left out");
      test_stats_valid();
      test_min_pulses();
    end else begin
      test_accumulators();
      test_restart();
      test_collisions();
      test_refit();
      test_stats_valid();
      test_refit_validity();
      test_min_pulses();
      test_resets();
    end
    expect_reg(16'h0001, 32'd0);
    $display("%0d checks, %0d phase checks, %0d stream checks, %0d errors", checks, phase_checks, stream_checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule

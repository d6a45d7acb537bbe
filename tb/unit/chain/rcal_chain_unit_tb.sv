// Chain unit testbench

`timescale 1ps/1ps

module rcal_chain_unit_tb;
  import rcal_pkg::*;

  localparam int HALF_PERIOD_PS = 407;
  localparam int KNOT_WIDTH = 2 * GAIN_BITS;
  localparam int CHECK_DEPTH = 1 << 16;

  typedef logic [NUM_KNOTS-1:0][KNOT_WIDTH-1:0] table_t;

  // clock, resets and ports
  logic                          clk_dp = 1'b0;
  logic                          rst_dp_port_n = 1'b0;
  logic                          rst_dp_n = 1'b0;
  logic                          rst_half_n = 1'b0;
  logic [CHAIN_SCAN_CHAINS-1:0]  scan_out;
  logic [31:0]                   tx_in_data = '0;
  logic                          tx_in_valid = 1'b0;
  logic [31:0]                   tx_out_data;
  logic                          tx_out_valid;
  logic [31:0]                   orx_data = '0;
  logic                          orx_valid = 1'b0;
  logic                          slot_strobe = 1'b0;
  logic                          stat_valid;
  logic [BIN_BITS-1:0]           stat_bin;
  logic [CORR_RECORD_BITS-1:0]   stat_corr_re;
  logic [CORR_RECORD_BITS-1:0]   stat_corr_im;
  logic [POWER_RECORD_BITS-1:0]  stat_power;
  logic                          ld_valid = 1'b0;
  logic [7:0]                    ld_addr = '0;
  logic [KNOT_WIDTH-1:0]         ld_data = '0;
  logic [7:0]                    ld_raddr = '0;
  logic [KNOT_WIDTH-1:0]         sts_rdata;
  logic [4:0]                    sts_shift;
  logic                          sts_active_bank;
  logic                          sts_shadow_complete;
  logic                          sts_half_phase;

  always #(HALF_PERIOD_PS) clk_dp = ~clk_dp;

  // the chain registers its rst_dp_n port once, and so does the bench
  always_ff @(posedge clk_dp) begin
    rst_dp_n <= rst_dp_port_n;
  end

  rcal_chain dut (
    .clk_dp               (clk_dp),
    .rst_dp_n             (rst_dp_port_n),
    .rst_half_n           (rst_half_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .tx_in_data           (tx_in_data),
    .tx_in_valid          (tx_in_valid),
    .tx_out_data          (tx_out_data),
    .tx_out_valid         (tx_out_valid),
    .orx_data             (orx_data),
    .orx_valid            (orx_valid),
    .slot_strobe          (slot_strobe),
    .stat_valid           (stat_valid),
    .stat_bin             (stat_bin),
    .stat_corr_re         (stat_corr_re),
    .stat_corr_im         (stat_corr_im),
    .stat_power           (stat_power),
    .ld_valid             (ld_valid),
    .ld_addr              (ld_addr),
    .ld_data              (ld_data),
    .ld_raddr             (ld_raddr),
    .sts_rdata            (sts_rdata),
    .sts_shift            (sts_shift),
    .sts_active_bank      (sts_active_bank),
    .sts_shadow_complete  (sts_shadow_complete),
    .sts_half_phase       (sts_half_phase)
  );

  // bench copy of the top's divider
  logic bench_half;
  logic bench_half_state;

  rcal_clock_div2 u_bench_divider (
    .clk_dp      (clk_dp),
    .rst_dp_n    (rst_dp_n),
    .test_mode   (1'b0),
    .clk_half    (bench_half),
    .half_state  (bench_half_state)
  );

  // arithmetic model
  function automatic longint part(input logic [31:0] word, input bit upper);
    logic signed [15:0] value;
    value = upper ? word[31:16] : word[15:0];
    return longint'(value);
  endfunction

  function automatic longint knot_part(input logic [KNOT_WIDTH-1:0] knot, input bit upper);
    logic signed [GAIN_BITS-1:0] value;
    value = upper ? knot[KNOT_WIDTH-1:GAIN_BITS] : knot[GAIN_BITS-1:0];
    return longint'(value);
  endfunction

  function automatic longint drive_level(input logic [31:0] x, input longint scale);
    longint i;
    longint q;
    longint level;
    i = part(x, 1'b1);
    q = part(x, 1'b0);
    level = ((i * i + q * q) * scale) >>> 30;
    return (level > 65535) ? 65535 : level;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [31:0] correct(input logic [31:0] x, input table_t knots, input longint scale);
    longint i;
    longint q;
    longint position;
    int k;
    longint f;
    longint gain_i;
    longint gain_q;
    longint y_i;
    longint y_q;
    logic [15:0] out_i;
    logic [15:0] out_q;
    i = part(x, 1'b1);
    q = part(x, 1'b0);
    position = drive_level(x, scale) * (NUM_KNOTS - 1);
    k = int'(position >>> 16);
    f = position & 65535;
    gain_i = knot_part(knots[k], 1'b1) + ((f * (knot_part(knots[k+1], 1'b1) - knot_part(knots[k], 1'b1))) >>> 16);
    gain_q = knot_part(knots[k], 1'b0) + ((f * (knot_part(knots[k+1], 1'b0) - knot_part(knots[k], 1'b0))) >>> 16);
    y_i = i * gain_i - q * gain_q;
    y_q = i * gain_q + q * gain_i;
    out_i = 16'(saturate((y_i + 32768) >>> 16));
    out_q = 16'(saturate((y_q + 32768) >>> 16));
    return {out_i, out_q};
  endfunction

  // table and settings model, in chain port cycles
  table_t  model_bank [2];
  bit      model_active;
  bit      model_complete;
  logic [NUM_KNOTS-1:0] model_written;
  int      model_loop_delay;
  int      model_shift;
  longint  model_scale;
  int      swaps_seen;

  function automatic void model_reset();
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < NUM_KNOTS; j++) begin
        model_bank[b][j] = {GAIN_BITS'(GAIN_UNITY), GAIN_BITS'(0)};
      end
    end
    model_active = 1'b0;
    model_complete = 1'b0;
    model_written = '0;
    model_loop_delay = 0;
    model_shift = 16;
    model_scale = 32768;
  endfunction

  // check bookkeeping
  int unsigned cycle_count = 0;
  int errors = 0;
  int tx_checks = 0;
  int stat_checks = 0;
  int read_checks = 0;
  int gap_checks = 0;
  int reset_checks = 0;
  logic [31:0] input_history [CHECK_DEPTH];
  logic [32:0] expected_out [CHECK_DEPTH];
  bit          expected_out_known [CHECK_DEPTH];
  logic [31:0] source_sample [CHECK_DEPTH];
  bit          source_valid [CHECK_DEPTH];
  longint      source_bin [CHECK_DEPTH];
  logic [31:0] expected_orx [CHECK_DEPTH];
  bit          expected_orx_valid [CHECK_DEPTH];
  bit          expected_gap [CHECK_DEPTH];
  logic [31:0] expected_ref [CHECK_DEPTH];
  longint      expected_bin [CHECK_DEPTH];
  bit          expected_stat_known [CHECK_DEPTH];
  bit          valid_history [CHECK_DEPTH];
  // The chain's port reset register holds no value before the first edge.
  int          tx_quiet_until = 2;
  int          stat_quiet_until = 0;
  bit          half_edge_now = 1'b0;
  bit          previous_half_state = 1'b0;
  int          rst_half_low_cycles = 0;
  int          first_input_cycle = -1;
  int          first_output_cycle = -1;
  bit          status_cleared = 1'b0;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle_count, text);
    end
  endfunction

  // monitor: runs at each clk_dp edge on the values of the cycle that it ends
  always @(posedge clk_dp) begin
    int c;
    int slot;
    c = int'(cycle_count);
    slot = c % CHECK_DEPTH;

    // compare the TX output with the model
    if (expected_out_known[slot] && c >= tx_quiet_until) begin
      tx_checks++;
      if ({tx_out_valid, tx_out_data} !== expected_out[slot]) begin
        report_error($sformatf("tx_out %0d/%08h, expected %0d/%08h", tx_out_valid, tx_out_data, expected_out[slot][32], expected_out[slot][31:0]));
      end
    end
    expected_out_known[slot] = 1'b0;

    // measure the latency of the first sample after the first reset
    if (rst_dp_n && tx_in_valid && first_input_cycle < 0) begin
      first_input_cycle = c;
    end
    if (tx_out_valid && first_output_cycle < 0) begin
      first_output_cycle = c;
    end

    // compare the record that the top would take at the next edge
    if (expected_stat_known[slot] && c >= stat_quiet_until) begin
      check_record(slot);
    end
    expected_stat_known[slot] = 1'b0;

    // records in flight through a reset are lost
    if (!rst_dp_n || !rst_half_n) begin
      stat_quiet_until = c + 12;
    end

    // no record may leave while rst_half_n is low
    rst_half_low_cycles = rst_half_n ? 0 : rst_half_low_cycles + 1;
    if (rst_half_low_cycles > 2 && stat_valid) begin
      report_error("stat_valid during rst_half_n");
    end

    // check the status bits after an edge that reset them
    if (status_cleared) begin
      reset_checks++;
      if (sts_active_bank !== 1'b0 || sts_shadow_complete !== 1'b0) begin
        report_error($sformatf("status %0d %0d after reset, expected 0 0", sts_active_bank, sts_shadow_complete));
      end
    end
    status_cleared = !rst_dp_n && c >= 1;

    // check the phase copy
    if (rst_dp_n && sts_half_phase !== previous_half_state) begin
      report_error("sts_half_phase is not the divider state");
    end
    previous_half_state = bench_half_state;

    if (!rst_dp_n) begin
      model_reset();
      for (int k = 1; k <= 12; k++) begin
        expected_out[(c + k) % CHECK_DEPTH] = '0;
        expected_out_known[(c + k) % CHECK_DEPTH] = 1'b1;
        source_sample[(c + k) % CHECK_DEPTH] = '0;
        source_valid[(c + k) % CHECK_DEPTH] = 1'b0;
        source_bin[(c + k) % CHECK_DEPTH] = 0;
      end
    end else begin
      // strobe first, from the state before this cycle's load word
      if (slot_strobe && model_complete) begin
        model_active = !model_active;
        model_complete = 1'b0;
        model_written = '0;
        swaps_seen++;
      end
      if (ld_valid) begin
        model_load(ld_addr, ld_data, c);
      end
      // the sample of two cycles ago uses the table and scale in force now
      input_history[slot] = tx_in_valid ? tx_in_data : '0;
      if (c >= 2) begin
        expected_out[(c + 10) % CHECK_DEPTH] = {tx_in_valid_history(c - 2), correct(input_history[(c - 2) % CHECK_DEPTH], model_bank[model_active], model_scale)};
        source_sample[(c + 10) % CHECK_DEPTH] = input_history[(c - 2) % CHECK_DEPTH];
        source_valid[(c + 10) % CHECK_DEPTH] = tx_in_valid_history(c - 2);
        source_bin[(c + 10) % CHECK_DEPTH] = drive_level(input_history[(c - 2) % CHECK_DEPTH], model_scale) >>> 10;
        if (!tx_in_valid_history(c - 2)) begin
          expected_out[(c + 10) % CHECK_DEPTH] = '0;
          source_sample[(c + 10) % CHECK_DEPTH] = '0;
          source_bin[(c + 10) % CHECK_DEPTH] = 0;
        end
        expected_out_known[(c + 10) % CHECK_DEPTH] = 1'b1;
      end
    end
    valid_history[slot] = rst_dp_n && tx_in_valid;

    // The ORX word launched at half edge c - 1 pairs with the input sample
    // of the tx_out word launched at edge c - 3 - L. Only a pair of two
    // valid samples makes a record.
    if (half_edge_now && rst_dp_n && rst_half_n) begin
      expected_orx[(c + 7) % CHECK_DEPTH] = orx_data;
      expected_orx_valid[(c + 7) % CHECK_DEPTH] = orx_valid && source_valid[(c - 2 - model_loop_delay) % CHECK_DEPTH];
      expected_gap[(c + 7) % CHECK_DEPTH] = orx_valid && !source_valid[(c - 2 - model_loop_delay) % CHECK_DEPTH];
      expected_ref[(c + 7) % CHECK_DEPTH] = source_sample[(c - 2 - model_loop_delay) % CHECK_DEPTH];
      expected_bin[(c + 7) % CHECK_DEPTH] = source_bin[(c - 2 - model_loop_delay) % CHECK_DEPTH];
      expected_stat_known[(c + 7) % CHECK_DEPTH] = 1'b1;
    end
    half_edge_now = rst_dp_n && !bench_half_state;

    cycle_count <= cycle_count + 1;
  end

  function automatic bit tx_in_valid_history(input int c);
    return valid_history[c % CHECK_DEPTH];
  endfunction

  function automatic void model_load(input logic [7:0] address, input logic [KNOT_WIDTH-1:0] data, input int c);
    logic [7:0] j;
    j = address - LD_KNOT_BASE;
    if (j < NUM_KNOTS) begin
      model_bank[!model_active][j] = data;
      model_written[j] = 1'b1;
      model_complete = 1'b0;
    end else if (address == LD_COMMIT) begin
      if (model_written == '1) begin
        model_complete = 1'b1;
      end
    end else if (address == LD_LOOP_DELAY) begin
      model_loop_delay = (int'(data[4:0]) > LOOP_DELAY_MAX) ? LOOP_DELAY_MAX : int'(data[4:0]);
      stat_quiet_until = c + 40;
    end else if (address == LD_STAT_SHIFT) begin
      model_shift = int'(data[4:0]);
      stat_quiet_until = c + 40;
    end else if (address == LD_POWER_SCALE) begin
      model_scale = longint'(data[15:0]);
      stat_quiet_until = c + 40;
      tx_quiet_until = c + 20;
    end
  endfunction

  function automatic void check_record(input int slot);
    logic [31:0] x;
    logic [31:0] y;
    longint re;
    longint im;
    longint power;
    longint bin;
    logic signed [CORR_RECORD_BITS-1:0] actual_re;
    logic signed [CORR_RECORD_BITS-1:0] actual_im;
    x = expected_ref[slot];
    y = expected_orx[slot];
    stat_checks++;
    if (expected_gap[slot]) begin
      gap_checks++;
    end
    if (stat_valid !== expected_orx_valid[slot]) begin
      report_error($sformatf("stat_valid %0d, expected %0d", stat_valid, expected_orx_valid[slot]));
      return;
    end
    if (!stat_valid) begin
      return;
    end
    re = (part(y, 1'b1) * part(x, 1'b1) + part(y, 1'b0) * part(x, 1'b0)) >>> model_shift;
    im = (part(y, 1'b0) * part(x, 1'b1) - part(y, 1'b1) * part(x, 1'b0)) >>> model_shift;
    power = (part(x, 1'b1) * part(x, 1'b1) + part(x, 1'b0) * part(x, 1'b0)) >>> model_shift;
    bin = expected_bin[slot];
    actual_re = stat_corr_re;
    actual_im = stat_corr_im;
    if (longint'(actual_re) != re || longint'(actual_im) != im || longint'(stat_power) != power || longint'(stat_bin) != bin) begin
      report_error($sformatf("record %0d %0d %0d %0d, expected %0d %0d %0d %0d (x %08h y %08h)",
                             actual_re, actual_im, stat_power, stat_bin, re, im, power, bin, x, y));
    end
  endfunction

  // TX stimulus
  int tx_valid_percent = 90;
  bit tx_full_scale = 1'b0;

  always @(posedge clk_dp) begin
    logic [15:0] i;
    logic [15:0] q;
    i = 16'($urandom);
    q = 16'($urandom);
    case ($urandom_range(0, 7))
      0: i = 16'h8000;
      1: q = 16'h7FFF;
      2: begin
        i = 16'(signed'(i) >>> $urandom_range(0, 12));
        q = 16'(signed'(q) >>> $urandom_range(0, 12));
      end
      default: ;
    endcase
    tx_in_data <= {i, q};
    tx_in_valid <= ($urandom_range(0, 99) < tx_valid_percent);
  end

  // ORX stimulus, launched on the bench's own half edges like the top's capture register
  int orx_percent = 90;

  always @(posedge bench_half) begin
    orx_data <= $urandom;
    orx_valid <= ($urandom_range(0, 99) < orx_percent);
  end

  // strobes on planned cycles, or at random
  bit strobe_plan [CHECK_DEPTH];
  int strobe_percent = 0;

  always @(posedge clk_dp) begin
    slot_strobe <= strobe_plan[(cycle_count + 1) % CHECK_DEPTH] || ($urandom_range(0, 999) < strobe_percent * 10);
    strobe_plan[(cycle_count + 1) % CHECK_DEPTH] = 1'b0;
  end

  // load words, each a pulse in a cycle that ends at a falling edge of clk_half
  int unsigned last_load_cycle = 0;

  task automatic wait_load_slot(input int unsigned earliest);
    forever begin
      @(negedge clk_dp);
      if (rst_dp_n && !bench_half_state && cycle_count + 1 >= earliest && cycle_count + 1 >= last_load_cycle + 4) begin
        break;
      end
    end
  endtask

  task automatic load_word(input logic [7:0] address, input logic [KNOT_WIDTH-1:0] data);
    wait_load_slot(0);
    @(posedge clk_dp);
    last_load_cycle = cycle_count + 1;
    ld_valid <= 1'b1;
    ld_addr <= address;
    ld_data <= data;
    @(posedge clk_dp);
    ld_valid <= 1'b0;
  endtask

  function automatic logic [KNOT_WIDTH-1:0] random_knot(input int spread);
    int gain_i;
    int gain_q;
    gain_i = GAIN_UNITY + $signed($urandom_range(0, 2 * spread)) - spread;
    gain_q = $signed($urandom_range(0, 2 * spread)) - spread;
    return {GAIN_BITS'(gain_i), GAIN_BITS'(gain_q)};
  endfunction

  task automatic load_table(input int spread);
    for (int j = 0; j < NUM_KNOTS; j++) begin
      load_word(LD_KNOT_BASE + 8'(j), random_knot(spread));
    end
  endtask

  // knots alternating between two values, in I and Q opposite
  task automatic load_alternating_table(input int offset, input int high_value, input int low_value);
    logic [GAIN_BITS-1:0] high;
    logic [GAIN_BITS-1:0] low;
    high = GAIN_BITS'(high_value);
    low = GAIN_BITS'(low_value);
    for (int j = 0; j < NUM_KNOTS; j++) begin
      if ((j + offset) % 2 == 0) begin
        load_word(LD_KNOT_BASE + 8'(j), {high, low});
      end else begin
        load_word(LD_KNOT_BASE + 8'(j), {low, high});
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_dp);
  endtask

  // read a word as the top does, one clk_qtr cycle after setting the address
  task automatic read_check(input logic [7:0] address, input logic [KNOT_WIDTH-1:0] expected);
    forever begin
      @(negedge clk_dp);
      if (!bench_half_state) break;
    end
    @(posedge clk_dp);
    ld_raddr <= address;
    repeat (4) @(posedge clk_dp);
    read_checks++;
    if (sts_rdata !== expected) begin
      report_error($sformatf("read %02h gave %09h, expected %09h", address, sts_rdata, expected));
    end
  endtask

  function automatic logic [KNOT_WIDTH-1:0] expected_read(input logic [7:0] address);
    logic [7:0] j;
    logic [7:0] s;
    j = address - LD_KNOT_BASE;
    s = address - LD_SHADOW_BASE;
    if (j < NUM_KNOTS) return model_bank[model_active][j];
    if (s < NUM_KNOTS) return model_bank[!model_active][s];
    case (address)
      LD_LOOP_DELAY: return KNOT_WIDTH'(model_loop_delay);
      LD_STAT_SHIFT: return KNOT_WIDTH'(model_shift);
      LD_POWER_SCALE: return KNOT_WIDTH'(model_scale);
      LD_STATUS: return KNOT_WIDTH'({model_complete, model_active});
      default: return '0;
    endcase
  endfunction

  task automatic check_status();
    wait_cycles(8);
    @(negedge clk_dp);
    read_checks++;
    if (sts_active_bank !== model_active || sts_shadow_complete !== model_complete || sts_shift !== 5'(model_shift)) begin
      report_error($sformatf("status %0d %0d %0d, expected %0d %0d %0d", sts_active_bank, sts_shadow_complete, sts_shift,
                             model_active, model_complete, model_shift));
    end
  endtask

  task automatic plan_strobe_in(input int cycles);
    @(negedge clk_dp);
    strobe_plan[(cycle_count + cycles) % CHECK_DEPTH] = 1'b1;
  endtask

  // sequence
  initial begin
    int unsigned commit_cycle;
    int loop_delays [7];
    int gap_delays [3];

    loop_delays = '{0, 1, 15, 16, 7, 17, 31};
    gap_delays = '{0, 5, 16};

    $display("chain unit bench, NUM_KNOTS %0d", NUM_KNOTS);
    model_reset();
    wait_cycles(5);
    @(posedge clk_dp);
    rst_dp_port_n <= 1'b1;
    wait_cycles(6);
    @(posedge clk_dp);
    rst_half_n <= 1'b1;
    wait_cycles(200);
    $display("unity tables: %0d TX checks, %0d records", tx_checks, stat_checks);
    $display("TX latency %0d cycles", first_output_cycle - first_input_cycle);
    if (first_output_cycle - first_input_cycle != TX_LATENCY) begin
      report_error("TX latency");
    end

    // random tables, swapped at random cycles
    for (int round = 0; round < 12; round++) begin
      load_word(LD_POWER_SCALE, KNOT_WIDTH'($urandom_range(16'h2000, 16'hFFFF)));
      load_word(LD_STAT_SHIFT, KNOT_WIDTH'($urandom_range(0, 31)));
      load_table((round % 3 == 2) ? 131071 : 40000);
      load_word(LD_COMMIT, '0);
      plan_strobe_in($urandom_range(2, 30));
      wait_cycles(120);
    end
    check_status();
    $display("random tables: %0d swaps, %0d TX checks, %0d records", swaps_seen, tx_checks, stat_checks);

    // Full-scale steps between neighbouring knots, then gains that cross
    // zero, where a carry runs through every bit of the interpolation sum
    for (int offset = 0; offset < 4; offset++) begin
      load_word(LD_POWER_SCALE, KNOT_WIDTH'($urandom_range(16'h4000, 16'hFFFF)));
      if (offset < 2) begin
        load_alternating_table(offset, (1 << (GAIN_BITS - 1)) - 1, -(1 << (GAIN_BITS - 1)));
      end else begin
        load_alternating_table(offset, 1 + offset, -1);
      end
      load_word(LD_COMMIT, '0);
      plan_strobe_in(4);
      wait_cycles(300);
    end
    check_status();
    $display("alternating tables: %0d swaps, %0d TX checks", swaps_seen, tx_checks);

    // strobe in each cycle around the commit word
    for (int offset = -8; offset <= 8; offset++) begin
      load_table(60000);
      wait_load_slot(cycle_count + 10);
      commit_cycle = cycle_count + 1 + 8;
      strobe_plan[(commit_cycle + offset) % CHECK_DEPTH] = 1'b1;
      wait_load_slot(commit_cycle);
      @(posedge clk_dp);
      last_load_cycle = cycle_count + 1;
      ld_valid <= 1'b1;
      ld_addr <= LD_COMMIT;
      ld_data <= '0;
      @(posedge clk_dp);
      ld_valid <= 1'b0;
      wait_cycles(40);
    end
    check_status();
    $display("strobe around commit: %0d swaps, %0d TX checks", swaps_seen, tx_checks);

    // strobe in each cycle around a knot write after a commit
    for (int offset = -8; offset <= 8; offset++) begin
      load_table(60000);
      load_word(LD_COMMIT, '0);
      wait_load_slot(cycle_count + 10);
      commit_cycle = cycle_count + 1 + 8;
      strobe_plan[(commit_cycle + offset) % CHECK_DEPTH] = 1'b1;
      wait_load_slot(commit_cycle);
      @(posedge clk_dp);
      last_load_cycle = cycle_count + 1;
      ld_valid <= 1'b1;
      ld_addr <= LD_KNOT_BASE + 8'($urandom_range(0, NUM_KNOTS - 1));
      ld_data <= random_knot(60000);
      @(posedge clk_dp);
      ld_valid <= 1'b0;
      wait_cycles(40);
    end
    check_status();
    $display("strobe around knot write: %0d swaps, %0d TX checks", swaps_seen, tx_checks);

    // partial tables, early commits and random strobes
    strobe_percent = 5;
    for (int round = 0; round < 60; round++) begin
      case ($urandom_range(0, 3))
        0: load_word(LD_COMMIT, '0);
        1: load_table(90000);
        default: load_word(LD_KNOT_BASE + 8'($urandom_range(0, NUM_KNOTS - 1)), random_knot(90000));
      endcase
    end
    strobe_percent = 0;
    wait_cycles(20);
    check_status();
    $display("mixed loads: %0d swaps, %0d TX checks", swaps_seen, tx_checks);

    // loop delays
    foreach (loop_delays[n]) begin
      load_word(LD_LOOP_DELAY, KNOT_WIDTH'(loop_delays[n]));
      load_word(LD_STAT_SHIFT, KNOT_WIDTH'($urandom_range(0, 31)));
      wait_cycles(400);
      $display("loop delay %0d: %0d records checked", loop_delays[n], stat_checks);
    end

    // gaps in the TX samples while ORX stays valid
    orx_percent = 100;
    foreach (gap_delays[n]) begin
      load_word(LD_LOOP_DELAY, KNOT_WIDTH'(gap_delays[n]));
      wait_cycles(40);
      for (int gap = 0; gap < 16; gap++) begin
        tx_valid_percent = 0;
        wait_cycles($urandom_range(1, 30));
        tx_valid_percent = 100;
        wait_cycles($urandom_range(1, 30));
      end
    end
    tx_valid_percent = 90;
    orx_percent = 90;
    wait_cycles(40);
    $display("TX gaps: %0d half edges with ORX valid and the reference invalid", gap_checks);

    // readback
    load_table(131071);
    load_word(LD_POWER_SCALE, KNOT_WIDTH'($urandom));
    wait_cycles(8);
    for (int a = 0; a < 256; a++) begin
      read_check(8'(a), expected_read(8'(a)));
    end
    check_status();
    $display("readback: %0d reads", read_checks);

    // resets in mid traffic
    load_word(LD_COMMIT, '0);
    plan_strobe_in(3);
    wait_cycles(30);
    @(posedge clk_dp);
    rst_half_n <= 1'b0;
    wait_cycles(4);
    @(posedge clk_dp);
    rst_half_n <= 1'b1;
    wait_cycles(100);
    @(posedge clk_dp);
    rst_dp_port_n <= 1'b0;
    rst_half_n <= 1'b0;
    wait_cycles(2);
    @(posedge clk_dp);
    rst_dp_port_n <= 1'b1;
    wait_cycles(4);
    @(posedge clk_dp);
    rst_half_n <= 1'b1;
    wait_cycles(100);
    for (int a = 0; a < 8; a++) begin
      read_check(LD_KNOT_BASE + 8'(a), expected_read(LD_KNOT_BASE + 8'(a)));
    end
    check_status();
    load_table(40000);
    load_word(LD_COMMIT, '0);
    plan_strobe_in(5);
    wait_cycles(200);
    $display("after resets: %0d TX checks, %0d records, %0d reads, %0d status checks in reset", tx_checks, stat_checks,
             read_checks, reset_checks);

    if (errors == 0 && tx_checks > 10000 && stat_checks > 2000 && gap_checks > 200 && reset_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

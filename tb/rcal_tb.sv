// fellbach-rcal top-level testbench

module rcal_tb;
  import rcal_pkg::*;

  localparam int K = NUM_KNOTS;
  localparam int LATENCY = TX_LATENCY;
  localparam int LATENCY_LIMIT = 15;
  localparam int STROBE_GUARD = 32;
  localparam real RESET_MARGIN_NS = 0.1;
  localparam int VIEW_OPEN = 0;
  localparam int VIEW_NOT_FIRST = 1;
  localparam int VIEW_QUARTER = 2;
  localparam int VIEW_MARKS = 3;
  localparam int VIEW_SHUT = 4;
  localparam int VIEW_GATED = 5;
  localparam int VIEW_CLOSED = 6;
  localparam int VIEW_OPENED = 7;
  localparam int RING = 16384;
  localparam int EPOCHS = 1024;
  localparam int CHAIN_WORDS = 1024;
  localparam int CASE_WORDS = 32 + 4 * CHAIN_WORDS;
  localparam int SHOWN_ERRORS = 40;
  localparam int FIT_TOLERANCE = 4;
  localparam int EMPTY_REFIT_CYCLES = 3;
  localparam int STATUS_SWEEP_FIRST = 0;
  localparam int STATUS_SWEEP_LAST = 24;
  localparam int TRIAL_SLOTS = 16;
  localparam int TRIAL_WORDS = 256;
  localparam int TRIAL_FILE_WORDS = 32 + TRIAL_SLOTS * TRIAL_WORDS;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WINDOW = 4'd3;
  localparam logic [3:0] OP_REFIT = 4'd4;
  localparam logic [7:0] ST_OK = 8'd0;
  localparam logic [7:0] ST_BUSY = 8'd1;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] ST_BAD_OPCODE = 8'd3;

  localparam logic [31:0] RESET_WINDOW_LENGTH = 32'h0000_0400;
  localparam logic [31:0] RESET_LAMBDA = 32'h3D80_0000;
  localparam logic [31:0] RESET_MU = 32'h3A80_0000;
  localparam logic [31:0] RESET_GAIN = 32'h3F80_0000;
  localparam logic [31:0] RESET_PIVOT_FLOOR = 32'h3580_0000;
  localparam logic [31:0] RESET_H_FLOOR = 32'h3B80_0000;
  localparam logic [31:0] BLOCK_ID = 32'h5243_0100;

  // TX stimulus modes
  localparam int TX_IDLE = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_PATTERN = 2;
  localparam int TX_RAMP = 3;
  localparam int TX_SPARSE = 4;

  // ORX source modes
  localparam int ORX_IDLE = 0;
  localparam int ORX_LOOP = 1;
  localparam int ORX_PATTERN = 2;
  localparam int ORX_SPARSE = 3;

  // Clock, resets and ports
  real period_ns = 0.8138;
  real drive_ns = 0.12;
  real reset_delay_ns = 0.0;
  realtime edge_time = 0;
  bit stepped = 1'b0;
  logic clk_dp = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dp_n = 1'b1;
  logic rst_half_n = 1'b1;
  logic rst_qtr_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;
  logic [31:0] tx_in_data [4];
  logic tx_in_valid [4];
  wire [31:0] tx_out_data [4];
  wire tx_out_valid [4];
  logic [31:0] orx_data [4];
  logic orx_valid [4];
  logic slot_strobe = 1'b0;
  logic [31:0] cfg_data = '0;
  logic cfg_valid = 1'b0;
  wire cfg_ready;
  wire [31:0] rpt_data;
  wire rpt_valid;
  logic rpt_ready = 1'b0;
  wire half_phase;
  wire qtr_phase;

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
    .tx_in0_data   (tx_in_data[0]),
    .tx_in0_valid  (tx_in_valid[0]),
    .tx_in1_data   (tx_in_data[1]),
    .tx_in1_valid  (tx_in_valid[1]),
    .tx_in2_data   (tx_in_data[2]),
    .tx_in2_valid  (tx_in_valid[2]),
    .tx_in3_data   (tx_in_data[3]),
    .tx_in3_valid  (tx_in_valid[3]),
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

  // Run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint max_cycles = 400000;
  longint checks_from = -1;
  bit finishing = 1'b0;
  event step_done;
  longint unsigned prng_state = 64'h9E37_79B9_7F4A_7C15;

  // Figures
  longint first_valid_in = -1;
  longint first_valid_out = -1;
  longint tx_missed = 0;
  longint tx_checked = 0;
  longint refit_header_cycle = -1;
  longint refit_qtr_cycles = -1;

  // Sampled just before each clk_dp edge
  logic hs_cfg_ready = 1'b0;
  logic hs_rpt_valid = 1'b0;
  logic [31:0] hs_rpt_data = '0;

  // Phase outputs as the partners see them
  logic half_prev = 1'b0;
  logic qtr_prev = 1'b0;
  longint last_quarter_cycle = 0;
  int half_parity = 0;

  // Reset registers of the block specification (Resets), stepped at every clk_dp edge from the pin levels. The
  // bench moves each pin after its step of one edge and at least RESET_MARGIN_NS before the next, so that next
  // edge is E1 and every event has exactly one edge. A pin moved any closer to an edge fails the run.
  typedef struct packed {
    logic settled;
    logic [2:0] seen;
    logic [2:0] stage;
    logic [2:0] sync;
    logic sync_last;
    logic divider_rst_n;
    logic [1:0] position;
    logic restart_n;
    logic half_rst_n;
    logic chain_half_rst_n;
    logic qtr_request_n;
    logic [1:0] stream_enable;
    logic stream_open;
    logic qtr_rst_n;
    logic [1:0] closed;
    logic half_mark;
    logic qtr_mark;
    logic waking;
    logic [2:0] in_reset;
    logic [31:0] dp_cleared;
  } reset_view;

  // What the reset registers say about the last edge
  typedef struct packed {
    logic known;
    logic half;
    logic quarter;
    logic [1:0] stream;
    logic shut;
    logic opened;
    logic first_open;
    logic half_low;
  } view_edge;

  // Edges at which the reset registers last changed
  typedef struct packed {
    longint sync_dp;
    longint sync_half;
    longint sync_qtr;
    longint hold;
    longint divider;
    longint divided;
    longint restart;
    longint half;
    longint chain_half;
    longint request;
    longint stream;
    longint open;
    longint qtr;
  } view_events;

  // Domains and pins in the order clk_dp, clk_half, clk_qtr
  reset_view reset_state;
  view_edge reset_last_edge;
  view_events reset_events;
  logic [2:0] pins_last = 3'b111;
  longint pin_change [3] = '{0, 0, 0};
  bit applied [3] = '{0, 0, 0};
  bit half_pending = 1'b0;
  bit host_pending = 1'b0;
  bit host_drop_due = 1'b0;
  int old_words = 0;
  bit phase_reported = 1'b0;
  byte half_low_ring [RING];
  logic [33:0] streams_last = '0;
  logic [1:0] gates_last = 2'b00;
  bit gates_reported = 1'b0;
  bit bins_unknown = 1'b0;

  // TX stimulus and checking
  int tx_mode [4];
  logic [31:0] in_data_ring [4][RING];
  logic in_valid_ring [4][RING];
  int in_epoch_ring [4][RING];
  int in_scale_ring [4][RING];
  logic [31:0] out_data_ring [4][RING];
  logic out_valid_ring [4][RING];
  bit drop_ring [4][RING];
  longint check_pointer [4];

  // Knot tables in use, by epoch
  int epoch_i [4][EPOCHS][K];
  int epoch_q [4][EPOCHS][K];
  bit epoch_known [4][EPOCHS];
  int epoch_next [4];
  int active_epoch [4];
  int active_parity [4];
  bit parity_known [4];

  // Shadow tables as the host has loaded them
  int shadow_i [4][K];
  int shadow_q [4][K];
  int held_i = GAIN_UNITY;
  int shadow_mask [4];
  int shadow_complete [4];
  bit shadow_known [4];
  bit load_pending [4];
  bit strobe_ambiguous [4];

  // Register model
  logic [31:0] window_length_reg;
  logic [31:0] fp_reg [3:7];
  int loop_delay_reg [4];
  int stat_shift_reg [4];
  int power_scale_reg [4];

  // Settings words taken, and the edge from which each applies
  int loop_delay_next [4];
  longint loop_delay_from [4] = '{-1, -1, -1, -1};
  int power_scale_next [4];
  longint power_scale_from [4] = '{-1, -1, -1, -1};
  logic [15:0] fit_status_reg;
  bit fit_status_known;
  bit refit_cycles_zero;

  // Statistics valid flags
  bit stats_valid [4];
  bit stats_known [4];
  longint swap_cycle [4];
  longint ambiguous_cycle [4];

  // Accumulator model
  longint acc_re [4][64];
  longint acc_im [4][64];
  longint acc_power [4][64];
  longint acc_count [4][64];
  int window_state = 0;
  longint window_start = 0;
  longint window_end = 0;
  int window_records = 0;
  int window_shift = 31;

  // Records of the last half edge, which a STAT_SHIFT write can still shift again or take out of the window
  typedef struct packed {
    longint at;
    int chain;
    int bin_index;
    int shift;
    longint re;
    longint im;
    longint power;
  } record_entry;
  record_entry recent [$];

  // Stimulus patterns
  logic [31:0] pattern_data [4][256];
  logic pattern_valid [4][256];
  logic pattern_orx [4][128];
  int pattern_pairs [4];
  longint pattern_origin [4];
  int orx_mode [4];
  int orx_delay [4];
  longint loop_gain [4][4];

  // Host
  logic [31:0] cfg_words [$];
  int cfg_tags [$];
  bit host_gaps = 1'b0;
  bit host_backpressure = 1'b0;
  bit host_enabled = 1'b0;
  bit verbose = 1'b0;
  bit strobe_armed = 1'b0;
  int strobe_offset = 0;
  longint strobe_cycle = -1;
  longint tagged_prediction = -1;
  longint tagged_transfer = -1;

  // Command decoding on the configuration stream
  int cmd_remaining = 0;
  logic [31:0] cmd_header = '0;
  logic [31:0] cmd_data [$];
  int cmd_load_chains = 0;

  // Expected and received reports
  logic [31:0] exp_header [$];
  int exp_data_count [$];
  bit exp_busy_allowed [$];
  int exp_load_chains [$];
  longint exp_edge [$];
  bit exp_half_check [$];
  bit exp_half_busy [$];
  logic [31:0] exp_alt_header [$];
  logic [31:0] exp_data [$];
  logic [31:0] exp_mask [$];
  int rpt_remaining = 0;
  bit rpt_compare = 1'b0;
  logic [31:0] last_header = '0;
  logic [31:0] rpt_collect [$];
  logic [31:0] last_data [$];

  // Case file and its parameter trials
  logic [31:0] case_mem [CASE_WORDS];
  logic [31:0] trial_mem [TRIAL_FILE_WORDS];
  int refit_code [4];

  // Helpers

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned rnd();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[47:16];
  endfunction

  function automatic int ring(longint index);
    return int'(index & (RING - 1));
  endfunction

  function automatic longint sext(longint value, int bits);
    longint mask;
    mask = (longint'(1) << bits) - 1;
    value = value & mask;
    if (value[bits-1]) begin
      value = value - (longint'(1) << bits);
    end
    return value;
  endfunction

  function automatic longint sample_i(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint sample_q(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic logic [31:0] pack_sample(longint i, longint q);
    logic [31:0] word;
    word[31:16] = i[15:0];
    word[15:0] = q[15:0];
    return word;
  endfunction

  function automatic longint drive_level(logic [31:0] word, int scale);
    longint i;
    longint q;
    longint level;
    i = sample_i(word);
    q = sample_q(word);
    level = ((i * i + q * q) * longint'(scale)) >>> 30;
    return clamp(level, 0, 65535);
  endfunction

  // TX correction with the table of one epoch
  function automatic logic [31:0] tx_model(int chain, int epoch, logic [31:0] word, logic valid, int scale);
    longint i;
    longint q;
    longint u;
    longint fraction;
    int knot;
    longint gain_i;
    longint gain_q;
    longint y_i;
    longint y_q;
    if (!valid) begin
      return 32'd0;
    end
    i = sample_i(word);
    q = sample_q(word);
    u = drive_level(word, scale) * (K - 1);
    knot = int'(u >>> 16);
    fraction = u & 65535;
    gain_i = epoch_i[chain][epoch][knot]
             + ((fraction * (epoch_i[chain][epoch][knot+1] - epoch_i[chain][epoch][knot])) >>> 16);
    gain_q = epoch_q[chain][epoch][knot]
             + ((fraction * (epoch_q[chain][epoch][knot+1] - epoch_q[chain][epoch][knot])) >>> 16);
    y_i = (i * gain_i - q * gain_q + 32768) >>> 16;
    y_q = (i * gain_q + q * gain_i + 32768) >>> 16;
    return pack_sample(clamp(y_i, -32768, 32767), clamp(y_q, -32768, 32767));
  endfunction

  // Outside loop from the TX pins to the ORX pins
  function automatic logic [31:0] loop_model(int chain, logic [31:0] x);
    longint x_i;
    longint x_q;
    longint power;
    longint g_re;
    longint g_im;
    x_i = sample_i(x);
    x_q = sample_q(x);
    power = x_i * x_i + x_q * x_q;
    g_re = loop_gain[chain][0] + ((loop_gain[chain][2] * power) >>> 31);
    g_im = loop_gain[chain][1] + ((loop_gain[chain][3] * power) >>> 31);
    return pack_sample(clamp((x_i * g_re - x_q * g_im) >>> 15, -32768, 32767),
                       clamp((x_i * g_im + x_q * g_re) >>> 15, -32768, 32767));
  endfunction

  function automatic logic [31:0] random_sample();
    longint i;
    longint q;
    int unsigned pick;
    pick = rnd() % 8;
    if (pick < 3) begin
      return rnd();
    end
    if (pick < 6) begin
      i = sext(rnd(), 16) >>> (rnd() % 9);
      q = sext(rnd(), 16) >>> (rnd() % 9);
      return pack_sample(i, q);
    end
    if (pick == 6) begin
      i = (rnd() % 2) ? 32767 : -32768;
      q = (rnd() % 2) ? 32767 : -32768;
      return pack_sample(i, q);
    end
    return pack_sample(sext(rnd(), 5), sext(rnd(), 5));
  endfunction

  // Sample whose drive level steps one bin every two cycles
  function automatic logic [31:0] ramp_sample(longint at);
    longint level;
    longint amplitude;
    level = ((at >>> 1) % 48) + 8;
    amplitude = longint'($sqrt(real'((2 * level + 1) * (longint'(1) << 23))));
    return pack_sample(amplitude, amplitude);
  endfunction

  // Epochs of the active knot table

  function automatic int new_epoch(int chain);
    int epoch;
    epoch = epoch_next[chain];
    epoch_next[chain] = (epoch_next[chain] + 1) % EPOCHS;
    epoch_known[chain][epoch] = 1'b0;
    return epoch;
  endfunction

  function automatic void set_unity(int chain, int epoch);
    for (int k = 0; k < K; k++) begin
      epoch_i[chain][epoch][k] = GAIN_UNITY;
      epoch_q[chain][epoch][k] = 0;
    end
    epoch_known[chain][epoch] = 1'b1;
  endfunction

  function automatic void reset_tables(int chain);
    int epoch;
    epoch = new_epoch(chain);
    set_unity(chain, epoch);
    active_epoch[chain] = epoch;
    active_parity[chain] = 0;
    parity_known[chain] = 1'b1;
    for (int k = 0; k < K; k++) begin
      shadow_i[chain][k] = GAIN_UNITY;
      shadow_q[chain][k] = 0;
    end
    shadow_mask[chain] = 0;
    shadow_complete[chain] = 0;
    shadow_known[chain] = 1'b1;
    load_pending[chain] = 1'b0;
    strobe_ambiguous[chain] = 1'b0;
  endfunction

  // Register model resets

  function automatic void reset_qtr_registers();
    window_length_reg = RESET_WINDOW_LENGTH;
    fp_reg[3] = RESET_LAMBDA;
    fp_reg[4] = RESET_MU;
    fp_reg[5] = RESET_GAIN;
    fp_reg[6] = RESET_PIVOT_FLOOR;
    fp_reg[7] = RESET_H_FLOOR;
    fit_status_reg = 16'hFFFF;
    fit_status_known = 1'b1;
    refit_cycles_zero = 1'b1;
    held_i = GAIN_UNITY;
  endfunction

  function automatic void clear_accumulators();
    recent.delete();
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 64; b++) begin
        acc_re[c][b] = 0;
        acc_im[c][b] = 0;
        acc_power[c][b] = 0;
        acc_count[c][b] = 0;
      end
    end
  endfunction

  // Abandon every command in flight, but keep the words queued since the reset pin fell
  function automatic void drop_host_state();
    repeat (old_words) begin
      void'(cfg_words.pop_front());
      void'(cfg_tags.pop_front());
    end
    if (old_words > 0) begin
      cfg_valid = 1'b0;
    end
    old_words = 0;
    host_pending = 1'b0;
    cmd_remaining = 0;
    cmd_data.delete();
    cmd_load_chains = 0;
    exp_header.delete();
    exp_data_count.delete();
    exp_busy_allowed.delete();
    exp_load_chains.delete();
    exp_edge.delete();
    exp_half_check.delete();
    exp_half_busy.delete();
    exp_alt_header.delete();
    exp_data.delete();
    exp_mask.delete();
    rpt_remaining = 0;
    rpt_collect.delete();
    refit_header_cycle = -1;
  endfunction

  // Effects of a reset on the model, once the reset registers have cleared the domain
  function automatic void reset_effects(int domain);
    for (int c = 0; c < 4; c++) begin
      stats_valid[c] = 1'b0;
      stats_known[c] = 1'b1;
    end
    case (domain)
      0: begin
        // rst_dp_n also forgets every earlier swap, so a WINDOW soon after it sets every flag
        for (int c = 0; c < 4; c++) begin
          reset_tables(c);
          loop_delay_reg[c] = 0;
          stat_shift_reg[c] = 16;
          power_scale_reg[c] = 32'h8000;
          loop_delay_from[c] = -1;
          power_scale_from[c] = -1;
          swap_cycle[c] = -1000;
          ambiguous_cycle[c] = -1000;
        end
      end
      1: begin
        clear_accumulators();
        window_state = 0;
        bins_unknown = 1'b0;
        half_pending = 1'b0;
      end
      default: begin
        // an abandoned load leaves the shadow's content open, never its completeness
        for (int c = 0; c < 4; c++) begin
          if (load_pending[c]) begin
            shadow_known[c] = 1'b0;
            load_pending[c] = 1'b0;
          end
        end
        reset_qtr_registers();
        host_drop_due = 1'b1;
      end
    endcase
  endfunction

  function automatic int smallest_shift();
    int shift_min;
    shift_min = 31;
    for (int c = 0; c < 4; c++) begin
      if (stat_shift_reg[c] < shift_min) begin
        shift_min = stat_shift_reg[c];
      end
    end
    return shift_min;
  endfunction

  // Window length as the contract bounds it
  function automatic int effective_window();
    longint length;
    int shift_min;
    shift_min = smallest_shift();
    length = longint'(window_length_reg[23:0]);
    if (length > (longint'(1) << shift_min) - 1) begin
      length = (longint'(1) << shift_min) - 1;
    end
    return int'(length);
  endfunction

  // Address decoding

  function automatic bit is_bin_address(logic [15:0] address);
    return address[15:12] >= 1 && address[15:12] <= 4 && address[11:8] == 4'h1;
  endfunction

  function automatic bit address_valid(logic [15:0] address);
    logic [11:0] offset;
    offset = address[11:0];
    if (address[15:12] == 0) begin
      return offset <= 12'h009;
    end
    if (address[15:12] > 4) begin
      return 1'b0;
    end
    return offset < 2 * K || (offset >= 12'h040 && offset <= 12'h044) || (offset >= 12'h080 && offset < 12'h080 + 2 * K)
           || (offset >= 12'h100 && offset <= 12'h1FF);
  endfunction

  // Expected value and mask of one register read
  function automatic void read_model(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    int chain;
    int offset;
    int knot;
    int bin_index;
    value = '0;
    mask = '1;
    if (address[15:12] == 0) begin
      case (address[3:0])
        4'h0: value = BLOCK_ID;
        4'h1: begin
          value = '0;
          if (window_state == 1 && window_end > cycle + 400) begin
            value[0] = 1'b1;
          end else if (window_state != 0) begin
            mask[0] = 1'b0;
          end
          for (int c = 0; c < 4; c++) begin
            value[4 + c] = stats_valid[c];
            mask[4 + c] = stats_known[c];
          end
          // mask what a clk_half reset on its way clears at an edge not yet known
          if (half_pending) begin
            mask[0] = 1'b0;
            mask[7:4] = 4'h0;
          end
        end
        4'h2: value = {8'h00, window_length_reg[23:0]};
        4'h3, 4'h4, 4'h5, 4'h6, 4'h7: value = fp_reg[address[2:0]];
        4'h8: begin
          value = '0;
          if (!refit_cycles_zero) begin
            mask = '0;
          end
        end
        default: begin
          value = {16'h0000, fit_status_reg};
          if (!fit_status_known) begin
            mask = 32'hFFFF_0000;
          end
        end
      endcase
      return;
    end
    chain = int'(address[15:12]) - 1;
    offset = int'(address[11:0]);
    if (offset < 2 * K) begin
      knot = offset / 2;
      if (!epoch_known[chain][active_epoch[chain]] || strobe_ambiguous[chain]) begin
        mask = '0;
      end else if (offset % 2 == 0) begin
        value = 32'(epoch_i[chain][active_epoch[chain]][knot]);
      end else begin
        value = 32'(epoch_q[chain][active_epoch[chain]][knot]);
      end
      return;
    end
    if (offset >= 12'h080 && offset < 12'h080 + 2 * K) begin
      knot = (offset - 12'h080) / 2;
      if (!shadow_known[chain] || strobe_ambiguous[chain] || load_pending[chain]) begin
        mask = '0;
      end else if (offset % 2 == 0) begin
        value = 32'(shadow_i[chain][knot]);
      end else begin
        value = 32'(shadow_q[chain][knot]);
      end
      return;
    end
    case (offset)
      12'h041: value = 32'(loop_delay_reg[chain]);
      12'h042: value = 32'(stat_shift_reg[chain]);
      12'h043: value = 32'(power_scale_reg[chain]);
      12'h044: begin
        value[0] = active_parity[chain][0];
        value[1] = shadow_complete[chain] == 1;
        mask[0] = parity_known[chain] && !strobe_ambiguous[chain];
        mask[1] = shadow_complete[chain] != 2 && !strobe_ambiguous[chain];
      end
      default: begin
        if (half_pending || bins_unknown) begin
          mask = '0;
        end
        bin_index = (offset - 12'h100) / 4;
        case (offset % 4)
          0: value = acc_re[chain][bin_index][31:0];
          1: value = acc_im[chain][bin_index][31:0];
          2: value = acc_power[chain][bin_index][31:0];
          default: value = {acc_power[chain][bin_index][39:32], acc_count[chain][bin_index][23:0]};
        endcase
      end
    endcase
  endfunction

  // Register write into the model
  function automatic void write_model(logic [15:0] address, logic [31:0] value);
    int chain;
    int offset;
    int knot;
    if (address[15:12] == 0) begin
      if (address[3:0] == 4'h2) begin
        window_length_reg = {8'h00, value[23:0]};
      end else if (address[3:0] >= 4'h3 && address[3:0] <= 4'h7) begin
        fp_reg[address[2:0]] = value;
      end
      return;
    end
    chain = int'(address[15:12]) - 1;
    offset = int'(address[11:0]);
    if (offset < 2 * K) begin
      knot = offset / 2;
      if (offset % 2 == 0) begin
        held_i = int'(sext(longint'(value), 18));
      end else begin
        shadow_i[chain][knot] = held_i;
        shadow_q[chain][knot] = int'(sext(longint'(value), 18));
        shadow_mask[chain] |= 1 << knot;
        if (shadow_complete[chain] != 2) begin
          shadow_complete[chain] = 0;
        end
        if (shadow_mask[chain] == (1 << K) - 1) begin
          shadow_known[chain] = 1'b1;
        end
      end
      return;
    end
    case (offset)
      12'h040: begin
        if (shadow_mask[chain] == (1 << K) - 1 && shadow_known[chain]) begin
          shadow_complete[chain] = 1;
        end else if (!shadow_known[chain]) begin
          shadow_complete[chain] = 2;
        end
      end
      // the settings took effect word by word, each at its own edge
      default: ;
    endcase
  endfunction

  // Command taken whole from the configuration stream
  function automatic void process_command();
    logic [3:0] opcode;
    int count;
    logic [15:0] address;
    logic [7:0] status;
    bit busy_allowed;
    bit half_check;
    bit half_busy;
    bit any_bins;
    int data_words;
    logic [31:0] value;
    logic [31:0] mask;
    opcode = cmd_header[31:28];
    count = int'(cmd_header[23:16]);
    address = cmd_header[15:0];
    status = ST_OK;
    busy_allowed = 1'b0;
    half_check = 1'b0;
    half_busy = 1'b0;
    any_bins = 1'b0;
    data_words = 0;

    // Decide the status
    if (!(opcode inside {OP_WRITE, OP_READ, OP_WINDOW, OP_REFIT})) begin
      status = ST_BAD_OPCODE;
    end else if ((opcode == OP_WRITE || opcode == OP_READ) && count == 0) begin
      status = ST_BAD_OPCODE;
    end else if (opcode == OP_WRITE || opcode == OP_READ) begin
      for (int n = 0; n < count; n++) begin
        if (!address_valid(address + 16'(n))) begin
          status = ST_BAD_ADDRESS;
        end
        if (is_bin_address(address + 16'(n))) begin
          any_bins = 1'b1;
        end
      end
      // guess half_rst_n at the check edge from the header's edge, and settle it at the report
      if (status == ST_OK && opcode == OP_READ && any_bins) begin
        half_check = 1'b1;
        if (window_state == 1) begin
          status = ST_BUSY;
        end else if (half_low_ring[ring(cycle)] == 1) begin
          status = ST_BUSY;
          half_busy = 1'b1;
        end else if (window_state == 2) begin
          busy_allowed = 1'b1;
        end
      end
    end else if (opcode == OP_WINDOW) begin
      half_check = 1'b1;
      if (half_low_ring[ring(cycle)] == 1) begin
        status = ST_BUSY;
        half_busy = 1'b1;
      end
    end else if (opcode == OP_REFIT) begin
      if (window_state == 1) begin
        status = ST_BUSY;
      end else if (window_state == 2) begin
        fail("bench: REFIT sent before the window was seen closed");
      end
    end

    // Apply the command to the model
    if (status == ST_OK) begin
      case (opcode)
        OP_WRITE: begin
          for (int n = 0; n < count; n++) begin
            write_model(address + 16'(n), cmd_data[n]);
          end
        end
        OP_READ: begin
          data_words = count;
          for (int n = 0; n < count; n++) begin
            read_model(address + 16'(n), value, mask);
            exp_data.push_back(value);
            exp_mask.push_back(mask);
          end
        end
        OP_WINDOW: begin
          clear_accumulators();
          for (int c = 0; c < 4; c++) begin
            if (busy_allowed) begin
              stats_known[c] = stats_known[c] && stats_valid[c] == (cycle - swap_cycle[c] > STROBE_GUARD);
            end else begin
              stats_known[c] = cycle - ambiguous_cycle[c] > STROBE_GUARD;
            end
            stats_valid[c] = cycle - swap_cycle[c] > STROBE_GUARD;
          end
          window_records = effective_window();
          window_shift = smallest_shift();
          window_start = cycle + 4;
          window_end = cycle + 4 + 2 * (window_records - 1);
          window_state = window_records > 0 ? 1 : 2;
        end
        OP_REFIT: begin
          refit_header_cycle = cycle;
          fit_status_known = 1'b0;
          refit_cycles_zero = 1'b0;
        end
        default: ;
      endcase
    end

    // Expected report header
    exp_header.push_back({opcode, cmd_header[27:24], (opcode == OP_READ && status == ST_OK) ? 8'(count) : 8'h00,
                          status, address[7:0]});
    exp_data_count.push_back(data_words);
    exp_busy_allowed.push_back(busy_allowed);
    exp_load_chains.push_back(cmd_load_chains);
    exp_edge.push_back(cycle);
    exp_half_check.push_back(half_check);
    exp_half_busy.push_back(half_busy);
    exp_alt_header.push_back({opcode, cmd_header[27:24], opcode == OP_READ ? 8'(count) : 8'h00, ST_OK,
                              address[7:0]});
    cmd_load_chains = 0;
  endfunction

  // One word taken from the configuration stream at a quarter edge
  function automatic void take_cfg_word(logic [31:0] word);
    logic [15:0] address;
    bit range_ok;
    if (cmd_remaining == 0) begin
      cmd_header = word;
      cmd_data.delete();
      cmd_load_chains = 0;
      if (word[31:28] == OP_WRITE && word[23:16] != 0) begin
        cmd_remaining = int'(word[23:16]);
      end else begin
        process_command();
      end
      return;
    end
    address = cmd_header[15:0] + 16'(cmd_data.size());
    if (address[15:12] >= 1 && address[15:12] <= 4 && (address[11:0] < 2 * K || address[11:0] == 12'h040)) begin
      load_pending[address[15:12] - 1] = 1'b1;
      cmd_load_chains |= 1 << (address[15:12] - 1);
    end
    if (address[15:12] >= 1 && address[15:12] <= 4 && address[11:0] inside {12'h041, 12'h042, 12'h043}) begin
      range_ok = 1'b1;
      for (int n = 0; n < int'(cmd_header[23:16]); n++) begin
        range_ok = range_ok && address_valid(cmd_header[15:0] + 16'(n));
      end
      if (range_ok) begin
        take_setting(int'(address[15:12]) - 1, address[11:0], word);
      end
    end
    cmd_data.push_back(word);
    cmd_remaining--;
    if (cmd_remaining == 0) begin
      process_command();
    end
  endfunction

  // One word taken from the report stream at a quarter edge
  function automatic void take_rpt_word(logic [31:0] word);
    logic [31:0] expected;
    logic [31:0] mask;
    int count;
    bit busy_allowed;
    bit ok_allowed;
    int loads;
    longint command_edge;
    bit half_check;
    bit half_busy;
    bit busy_required;
    bit ok_required;
    bit window_free;
    logic [31:0] alternative;
    int sampled;
    string level;
    if (rpt_remaining == 0) begin
      if (exp_header.size() == 0) begin
        fail($sformatf("report word %08x with no command outstanding", word));
        return;
      end
      expected = exp_header.pop_front();
      count = exp_data_count.pop_front();
      busy_allowed = exp_busy_allowed.pop_front();
      loads = exp_load_chains.pop_front();
      command_edge = exp_edge.pop_front();
      half_check = exp_half_check.pop_front();
      half_busy = exp_half_busy.pop_front();
      alternative = exp_alt_header.pop_front();
      for (int c = 0; c < 4; c++) begin
        if (loads >> c & 1) begin
          load_pending[c] = 1'b0;
        end
      end
      rpt_compare = 1'b1;

      // The WINDOW and bin READ checks take half_rst_n at the quarter edge after the header's transfer
      ok_allowed = 1'b0;
      ok_required = 1'b0;
      busy_required = 1'b0;
      if (half_check) begin
        sampled = half_low_ring[ring(command_edge + 4)];
        window_free = expected[31:28] == OP_WINDOW || window_state == 0;
        if (expected[15:8] == ST_OK) begin
          busy_allowed = busy_allowed || sampled == 2;
          busy_required = sampled == 1;
        end else if (half_busy) begin
          ok_allowed = sampled != 1 && (expected[31:28] == OP_WINDOW || window_state != 1);
          ok_required = sampled == 0 && window_free;
        end
      end
      if (ok_required || ok_allowed && word === alternative) begin
        expected = alternative;
        rpt_compare = 1'b0;
        if (expected[31:28] == OP_WINDOW) begin
          bins_unknown = 1'b1;
          window_state = 2;
          for (int c = 0; c < 4; c++) begin
            stats_known[c] = 1'b0;
          end
        end
      end
      if (busy_required || busy_allowed && word[15:8] == ST_BUSY) begin
        // A WINDOW refused there opens nothing, and the reset clears every flag before the report
        if (expected[31:28] == OP_WINDOW) begin
          window_state = 0;
          for (int c = 0; c < 4; c++) begin
            stats_valid[c] = 1'b0;
            stats_known[c] = 1'b1;
          end
        end
        expected[15:8] = ST_BUSY;
        expected[23:16] = 8'h00;
        for (int n = 0; n < count; n++) begin
          void'(exp_data.pop_front());
          void'(exp_mask.pop_front());
        end
        rpt_compare = 1'b0;
      end
      if (word !== expected) begin
        if (half_check && word[15:8] != expected[15:8]) begin
          level = sampled == 1 ? "low" : sampled == 0 ? "high" : "either";
          reset_fail($sformatf("report header %08x, expected %08x, with half_rst_n %s at the check edge (cycle %0d)",
                               word, expected, level, command_edge + 4));
        end else begin
          fail($sformatf("report header %08x, expected %08x (opcode %0d status %0d)",
                         word, expected, expected[31:28], expected[15:8]));
        end
        rpt_compare = 1'b0;
        for (int n = 0; n < count; n++) begin
          void'(exp_data.pop_front());
          void'(exp_mask.pop_front());
        end
      end
      if (expected[31:28] == OP_REFIT && refit_header_cycle >= 0) begin
        refit_qtr_cycles = (cycle - refit_header_cycle) / 4;
      end
      last_header = word;
      rpt_collect.delete();
      rpt_remaining = int'(word[23:16]);
      if (rpt_remaining == 0) begin
        last_data = rpt_collect;
      end
      return;
    end
    if (rpt_compare) begin
      if (exp_data.size() == 0) begin
        fail("bench: expected report data missing");
      end else begin
        expected = exp_data.pop_front();
        mask = exp_mask.pop_front();
        if (((word ^ expected) & mask) != 0) begin
          fail($sformatf("read of %04x: %08x, expected %08x (mask %08x)",
                         last_header[15:0] + 16'(rpt_collect.size()), word, expected, mask));
        end
      end
    end
    rpt_collect.push_back(word);
    rpt_remaining--;
    if (rpt_remaining == 0) begin
      last_data = rpt_collect;
    end
  endfunction

  // Host at a marked quarter edge
  function automatic void host_edge();
    bit cfg_taken;
    int tag_index;
    cfg_taken = cfg_valid && hs_cfg_ready;

    // Handshakes need the stream gate open, and a host that waited through a reset is served at once
    if ((hs_cfg_ready || hs_rpt_valid) && !view_agrees(VIEW_OPEN, 1'b0, 1'b0)) begin
      gates_reported = 1'b1;
      if (cfg_taken) begin
        reset_fail("configuration word taken while the clk_qtr domain is in reset");
      end else if (hs_rpt_valid && rpt_ready) begin
        reset_fail("report word sent while the clk_qtr domain is in reset");
      end else begin
        reset_fail("cfg_ready or rpt_valid high at a marked quarter edge at which the clk_qtr domain is in reset");
      end
    end
    if (cfg_valid && !hs_cfg_ready && old_words == 0 && !view_agrees(VIEW_NOT_FIRST, 1'b0, 1'b0)) begin
      reset_fail("first configuration word after a reset refused at the first quarter edge at which the clk_qtr domain runs");
    end

    if (cfg_taken) begin
      if (cfg_words.size() == 0) begin
        fail("bench: configuration queue empty at a transfer");
      end else begin
        if (old_words > 0) begin
          old_words--;
        end else if (host_pending) begin
          fail("bench: a word queued after a reset pin fell was taken before the reset reached the clk_qtr domain");
        end
        if (cfg_tags[0] == 1) begin
          tagged_transfer = cycle;
        end
        if (verbose) begin
          $display("cycle %0d: cfg %08x", cycle, cfg_words[0]);
        end
        void'(cfg_tags.pop_front());
        take_cfg_word(cfg_words.pop_front());
      end
    end
    if (hs_rpt_valid && rpt_ready) begin
      if (verbose) begin
        $display("cycle %0d: rpt %08x", cycle, hs_rpt_data);
      end
      take_rpt_word(hs_rpt_data);
    end

    // Abandon what the clk_qtr reset cleared, at the first marked edge after it
    if (host_drop_due) begin
      host_drop_due = 1'b0;
      drop_host_state();
    end

    // Launch the next word
    if (cfg_taken || !cfg_valid) begin
      if (host_enabled && cfg_words.size() > 0 && !(host_gaps && rnd() % 4 == 0)) begin
        if (!cfg_valid && cmd_remaining == 0 && strobe_armed) begin
          tag_index = -1;
          foreach (cfg_tags[n]) begin
            if (cfg_tags[n] == 1 && tag_index < 0) begin
              tag_index = n;
            end
          end
          if (tag_index >= 0) begin
            tagged_prediction = cycle + 4 * (tag_index + 1);
            strobe_cycle = tagged_prediction + strobe_offset;
            strobe_armed = 1'b0;
          end
        end
        cfg_valid = 1'b1;
        cfg_data = cfg_words[0];
      end else begin
        cfg_valid = 1'b0;
        cfg_data = rnd();
      end
    end
    rpt_ready = host_enabled && (!host_backpressure || rnd() % 3 != 0);
  endfunction

  // Reset model

  // Start from pins that were high. The registers are known once rst_dp_n has cleared them.
  function automatic void reset_model_start();
    reset_view view;
    view = '0;
    view.stage = 3'b111;
    view.sync = 3'b111;
    view.sync_last = 1'b1;
    view.divider_rst_n = 1'b1;
    reset_state = view;
    reset_last_edge = '0;
    reset_events = '1;
    for (int n = 0; n < RING; n++) begin
      half_low_ring[n] = 2;
    end
  endfunction

  // One clk_dp edge of the reset registers, from the pin levels that the first stages take
  function automatic void view_step(input reset_view view, input logic [2:0] taken, input longint at,
                                    output reset_view next, output view_edge now, inout view_events events);
    bit running;
    bit dp_clear;
    running = view.divider_rst_n;

    // What this edge is
    now = '0;
    now.known = view.settled;
    now.half = running && !view.position[0];
    now.quarter = running && view.position == 0;
    now.stream = now.quarter ? view.stream_enable : 2'd0;
    now.first_open = now.quarter && view.stream_enable == 2'd1 && view.waking;
    now.half_low = !view.half_rst_n;

    // Registers after it, as the table of reset registers loads them
    next = view;
    next.seen = view.seen == 3'd4 ? 3'd4 : view.seen + 3'd1;
    next.stage = taken;
    next.sync = view.stage;
    next.sync_last = view.sync[0];
    next.divider_rst_n = view.sync[0] & view.sync_last;
    next.position = running ? view.position + 2'd1 : 2'd0;
    if (!view.divider_rst_n) begin
      next.restart_n = 1'b0;
      next.half_rst_n = 1'b0;
      next.chain_half_rst_n = 1'b0;
      next.qtr_request_n = 1'b0;
      next.qtr_rst_n = 1'b0;
    end else begin
      if (!now.half) begin
        next.restart_n = 1'b1;
        next.half_rst_n = view.sync[1] & view.restart_n;
        next.chain_half_rst_n = view.half_rst_n;
        next.qtr_request_n = view.sync[2] & view.restart_n;
      end
      if (view.position == 2'd1) begin
        next.qtr_rst_n = view.qtr_request_n;
      end
    end
    if (now.quarter) begin
      next.stream_enable = {1'b0, view.qtr_request_n};
    end
    if (!view.sync[0] || !view.divider_rst_n) begin
      next.stream_open = 1'b0;
    end else if (view.position == 2'd1 && view.restart_n) begin
      next.stream_open = 1'b1;
    end

    // stream_open closing or opening both ports at this edge
    now.shut = view.stream_open && !next.stream_open;
    now.opened = !view.stream_open && next.stream_open;

    // Quarter edges at which the clk_qtr domain is in reset, this one and the one before
    next.closed = {view.closed[0], view.settled && now.quarter && !view.qtr_rst_n};

    // Phase outputs mark the cycle before each divided edge but the first after a restart
    next.half_mark = running && view.sync[0] && !next.position[0];
    next.qtr_mark = running && view.sync[0] && next.position == 2'd0;

    // Domains cleared and run at this edge
    dp_clear = view.seen == 3'd4 && !view.divider_rst_n;
    next.dp_cleared = {view.dp_cleared[30:0], dp_clear};
    if (view.seen == 3'd4) begin
      next.in_reset[0] = dp_clear;
    end
    if (view.settled) begin
      if (now.half) begin
        next.in_reset[1] = !view.half_rst_n;
      end
      if (now.first_open) begin
        next.waking = 1'b0;
      end
      if (now.quarter) begin
        next.in_reset[2] = !view.qtr_rst_n;
        if (!view.qtr_rst_n) begin
          next.waking = 1'b1;
        end
      end
    end else if (dp_clear) begin
      next.settled = 1'b1;
      next.stream_enable = 2'd2;
      next.waking = 1'b0;
    end

    // Edges for messages
    if (next.sync[0] != view.sync[0]) events.sync_dp = at;
    if (next.sync[1] != view.sync[1]) events.sync_half = at;
    if (next.sync[2] != view.sync[2]) events.sync_qtr = at;
    if ((next.sync[0] & next.sync_last) != (view.sync[0] & view.sync_last)) events.hold = at;
    if (next.divider_rst_n != view.divider_rst_n) events.divider = at;
    if (!view.divider_rst_n && next.divider_rst_n) events.divided = at + 1;
    if (next.restart_n != view.restart_n) events.restart = at;
    if (next.half_rst_n != view.half_rst_n) events.half = at;
    if (next.chain_half_rst_n != view.chain_half_rst_n) events.chain_half = at;
    if (next.qtr_request_n != view.qtr_request_n) events.request = at;
    if (next.stream_enable != view.stream_enable) events.stream = at;
    if (next.stream_open != view.stream_open) events.open = at;
    if (next.qtr_rst_n != view.qtr_rst_n) events.qtr = at;
  endfunction

  // Step the reset registers over this edge, then apply each reset at the first edge that clears its domain
  function automatic void reset_model_edge(logic [2:0] pins);
    reset_view next;
    view_edge now;
    view_step(reset_state, pins, cycle, next, now, reset_events);
    reset_state = next;
    reset_last_edge = now;

    // half_rst_n before this edge, as the WINDOW and bin READ checks see it
    half_low_ring[ring(cycle)] = !now.known ? 2 : now.half_low ? 1 : 0;

    for (int domain = 0; domain < 3; domain++) begin
      if (!reset_state.in_reset[domain]) begin
        applied[domain] = 1'b0;
      end else if (!applied[domain]) begin
        applied[domain] = 1'b1;
        if (verbose) begin
          $display("cycle %0d: reset of domain %0d applied to the model", cycle, domain);
        end
        reset_effects(domain);
      end
    end
  endfunction

  // Whether the reset registers agree with what the ports show
  function automatic bit view_agrees(int rule, logic half_now, logic qtr_now);
    case (rule)
      VIEW_OPEN: return !reset_last_edge.known || (reset_last_edge.quarter && reset_last_edge.stream != 2'd0);
      VIEW_NOT_FIRST: return !reset_last_edge.known || !reset_last_edge.first_open;
      VIEW_QUARTER: return !reset_last_edge.known || reset_last_edge.quarter;
      VIEW_SHUT: return !reset_last_edge.known || reset_last_edge.quarter || reset_last_edge.shut;
      VIEW_GATED: return !reset_last_edge.known || reset_state.stream_open;
      VIEW_CLOSED: return !reset_state.closed[1];
      VIEW_OPENED: return !reset_last_edge.known || reset_last_edge.quarter || reset_last_edge.opened;
      default: return !reset_state.settled
                      || (reset_state.half_mark == half_now && reset_state.qtr_mark == qtr_now);
    endcase
  endfunction

  function automatic string edge_name(longint at, longint first);
    if (at < 0) begin
      return "never";
    end
    if (at < first) begin
      return $sformatf("before E1 (cycle %0d)", at);
    end
    return $sformatf("E%0d", at - first + 1);
  endfunction

  // Where the pins stand, and the edges at which the reset registers change, run on with the pins
  // held as they are
  function automatic string reset_story();
    string names [3] = '{"rst_dp_n", "rst_half_n", "rst_qtr_n"};
    string direction;
    string table_name;
    string row;
    int pin;
    longint first;
    reset_view view;
    reset_view next;
    view_edge now;
    view_events events;
    pin = 0;
    for (int p = 1; p < 3; p++) begin
      if (pin_change[p] > pin_change[pin]) begin
        pin = p;
      end
    end
    first = pin_change[pin];
    direction = "fell";
    table_name = "Assertion";
    if (pins_last[pin]) begin
      direction = "rose";
      table_name = "Release";
    end
    row = {names[pin], " alone"};
    for (int p = 0; p < 3; p++) begin
      if (p != pin && (!pins_last[p] || pin_change[p] > first - 16)) begin
        row = {names[pin], " with another reset"};
      end
    end
    view = reset_state;
    events = reset_events;
    for (longint at = cycle + 1; at <= cycle + 16; at++) begin
      view_step(view, pins_last, at, next, now, events);
      view = next;
    end
    return {$sformatf("at E%0d after %s %s (E1 = cycle %0d); %s table, row %s; ", cycle - first + 1, names[pin],
                      direction, first, table_name, row),
            $sformatf("model: synchronizer %s, hold request %s, divider_rst_n %s, first divided edge %s, ",
                      edge_name(pin == 0 ? events.sync_dp : pin == 1 ? events.sync_half : events.sync_qtr, first),
                      edge_name(events.hold, first), edge_name(events.divider, first),
                      edge_name(events.divided, first)),
            $sformatf("restart_n %s, half_rst_n %s, chain half reset %s, qtr_request_n %s, stream_enable %s, ",
                      edge_name(events.restart, first), edge_name(events.half, first),
                      edge_name(events.chain_half, first), edge_name(events.request, first),
                      edge_name(events.stream, first)),
            $sformatf("stream_open %s, qtr_rst_n %s", edge_name(events.open, first), edge_name(events.qtr, first))};
  endfunction

  function automatic void reset_fail(string message);
    fail({message, " ", reset_story()});
  endfunction

  // Add a record to its bin, or take it out again
  function automatic void apply_record(record_entry entry, longint sign);
    int c;
    int b;
    c = entry.chain;
    b = entry.bin_index;
    acc_re[c][b] = sext(acc_re[c][b] + sign * (entry.re >>> entry.shift), 32);
    acc_im[c][b] = sext(acc_im[c][b] + sign * (entry.im >>> entry.shift), 32);
    acc_power[c][b] = (acc_power[c][b] + sign * (entry.power >>> entry.shift)) & ((longint'(1) << 40) - 1);
    acc_count[c][b] = (acc_count[c][b] + sign) & ((longint'(1) << 24) - 1);
  endfunction

  // Accumulator model: one record at an ORX launch
  function automatic void add_record(int chain, logic [31:0] y, logic [31:0] x, int scale);
    longint x_i;
    longint x_q;
    longint y_i;
    longint y_q;
    record_entry entry;
    x_i = sample_i(x);
    x_q = sample_q(x);
    y_i = sample_i(y);
    y_q = sample_q(y);
    entry.at = cycle;
    entry.chain = chain;
    entry.bin_index = int'(drive_level(x, scale) >>> 10);
    entry.shift = stat_shift_reg[chain];
    entry.re = y_i * x_i + y_q * x_q;
    entry.im = y_q * x_i - y_i * x_q;
    entry.power = x_i * x_i + x_q * x_q;
    apply_record(entry, 1);
    recent.push_back(entry);
  endfunction

  // A STAT_SHIFT below the open window's bound, its data word taken at this quarter edge Q, ends the window at
  // the ORX sample launched on half edge Q - 2
  function automatic void end_window();
    if (window_state == 0 || window_end <= cycle - 2) begin
      return;
    end
    window_end = cycle - 2;
    foreach (recent[n]) begin
      if (recent[n].at > window_end) begin
        apply_record(recent[n], -1);
      end
    end
    recent.delete();
    if (verbose) begin
      $display("cycle %0d: window ends at the ORX sample of cycle %0d", cycle, window_end);
    end
  endfunction

  // A STAT_SHIFT data word taken at this quarter edge Q applies from the ORX sample launched on half edge Q, whose
  // record is already in
  function automatic void take_shift(int chain, logic [4:0] shift);
    stat_shift_reg[chain] = int'(shift);
    foreach (recent[n]) begin
      if (recent[n].chain == chain && recent[n].at == cycle) begin
        apply_record(recent[n], -1);
        recent[n].shift = int'(shift);
        apply_record(recent[n], 1);
      end
    end
  endfunction

  // A settings word taken at this quarter edge Q: POWER_SCALE applies from the TX sample presented in the cycle
  // after edge Q + 2, LOOP_DELAY from the ORX sample launched on half edge Q + 4, and STAT_SHIFT from the one
  // launched on Q itself
  function automatic void take_setting(int chain, logic [11:0] offset, logic [31:0] word);
    case (offset)
      12'h041: begin
        if (loop_delay_from[chain] >= 0) begin
          fail($sformatf("bench: chain %0d LOOP_DELAY written again before the last write took effect", chain));
        end
        loop_delay_next[chain] = (word[4:0] > 16) ? 16 : int'(word[4:0]);
        loop_delay_from[chain] = cycle + 4;
      end
      12'h042: begin
        if (int'(word[4:0]) < window_shift) begin
          end_window();
        end
        take_shift(chain, word[4:0]);
      end
      12'h043: begin
        if (power_scale_from[chain] >= 0) begin
          fail($sformatf("bench: chain %0d POWER_SCALE written again before the last write took effect", chain));
        end
        power_scale_next[chain] = int'(word[15:0]);
        power_scale_from[chain] = cycle + 2;
      end
      default: ;
    endcase
  endfunction

  // Settings whose edge has come, before this edge's ORX launch and the TX inputs of the new cycle
  function automatic void settings_due();
    for (int c = 0; c < 4; c++) begin
      if (loop_delay_from[c] >= 0 && cycle >= loop_delay_from[c]) begin
        loop_delay_reg[c] = loop_delay_next[c];
        loop_delay_from[c] = -1;
      end
      if (power_scale_from[c] >= 0 && cycle >= power_scale_from[c]) begin
        power_scale_reg[c] = power_scale_next[c];
        power_scale_from[c] = -1;
      end
    end
  endfunction

  // ORX source at a marked half edge
  function automatic void orx_edge();
    logic [31:0] x;
    logic [31:0] y;
    logic launch;
    longint index;
    bit counted;
    while (recent.size() > 0 && recent[0].at <= cycle - 2) begin
      void'(recent.pop_front());
    end
    counted = window_state == 1 && cycle >= window_start && cycle <= window_end
              && ((cycle - window_start) % 2 == 0);
    for (int c = 0; c < 4; c++) begin
      x = out_data_ring[c][ring(cycle - orx_delay[c])];
      y = loop_model(c, x);
      case (orx_mode[c])
        ORX_LOOP: launch = 1'b1;
        ORX_PATTERN: begin
          index = (cycle - orx_delay[c] - LATENCY - pattern_origin[c]) % (2 * pattern_pairs[c]);
          if (index < 0) begin
            index += 2 * pattern_pairs[c];
          end
          if (index % 2 != 0) begin
            fail("bench: pattern misaligned with the half edges");
          end
          launch = pattern_orx[c][index / 2];
        end
        ORX_SPARSE: launch = rnd() % 2 == 1;
        default: launch = 1'b0;
      endcase
      orx_valid[c] = launch;
      orx_data[c] = launch ? y : rnd();
      // Pair y with the input sample of the corrected sample that left L edges earlier, if that sample was valid
      index = cycle - loop_delay_reg[c] - LATENCY;
      if (counted && launch && in_valid_ring[c][ring(index)]) begin
        add_record(c, y, in_data_ring[c][ring(index)], in_scale_ring[c][ring(index)]);
      end
    end
    if (window_state == 1 && cycle >= window_end) begin
      window_state = 2;
    end
  endfunction

  // TX output check, in order, once the sample's table is known
  function automatic void tx_advance(int chain);
    longint at;
    int slot;
    logic [31:0] expected;
    logic expected_valid;
    logic [31:0] seen;
    logic seen_valid;
    bit normal_ok;
    while (check_pointer[chain] <= cycle - LATENCY) begin
      at = check_pointer[chain];
      slot = ring(at);
      if (!epoch_known[chain][in_epoch_ring[chain][slot]] && !drop_ring[chain][slot]) begin
        if (cycle - at > RING - 64) begin
          fail($sformatf("bench: chain %0d table never resolved", chain));
          check_pointer[chain]++;
          continue;
        end
        break;
      end
      seen = out_data_ring[chain][ring(at + LATENCY)];
      seen_valid = out_valid_ring[chain][ring(at + LATENCY)];
      expected_valid = in_valid_ring[chain][slot];
      if (!drop_ring[chain][slot]) begin
        expected = tx_model(chain, in_epoch_ring[chain][slot], in_data_ring[chain][slot], expected_valid,
                            in_scale_ring[chain][slot]);
      end else begin
        expected = '0;
        expected_valid = 1'b0;
      end
      normal_ok = seen == expected && seen_valid == expected_valid;
      if (!normal_ok) begin
        fail($sformatf("tx_out%0d for the sample presented at cycle %0d (%08x valid %0d): %08x valid %0d, expected %08x valid %0d",
                       chain, at, in_data_ring[chain][slot], in_valid_ring[chain][slot], seen, seen_valid,
                       expected, expected_valid));
      end
      if (!drop_ring[chain][slot] && in_valid_ring[chain][slot]) begin
        tx_checked++;
        if (!seen_valid) begin
          tx_missed++;
        end
      end
      check_pointer[chain]++;
    end
  endfunction

  // Drop the sample that entered LATENCY edges ago if its TX registers were cleared at an edge on its way
  function automatic bit drop_state();
    return reset_state.dp_cleared[LATENCY-1:0] != '0;
  endfunction

  // Slot strobe seen by the model
  function automatic void strobe_effects();
    int epoch;
    for (int c = 0; c < 4; c++) begin
      if (strobe_ambiguous[c]) begin
        active_epoch[c] = new_epoch(c);
        parity_known[c] = 1'b0;
        ambiguous_cycle[c] = cycle;
        if (stats_valid[c]) begin
          stats_known[c] = 1'b0;
        end
      end else if (load_pending[c]) begin
        fail($sformatf("bench: strobe while a load of chain %0d is in flight", c));
      end else if (shadow_complete[c] == 1) begin
        epoch = new_epoch(c);
        for (int k = 0; k < K; k++) begin
          epoch_i[c][epoch][k] = shadow_i[c][k];
          epoch_q[c][epoch][k] = shadow_q[c][k];
          shadow_i[c][k] = epoch_i[c][active_epoch[c]][k];
          shadow_q[c][k] = epoch_q[c][active_epoch[c]][k];
        end
        epoch_known[c][epoch] = shadow_known[c];
        shadow_known[c] = epoch_known[c][active_epoch[c]];
        active_epoch[c] = epoch;
        active_parity[c] ^= 1;
        shadow_mask[c] = 0;
        shadow_complete[c] = 0;
        stats_valid[c] = 1'b0;
        swap_cycle[c] = cycle;
      end else if (shadow_complete[c] == 2) begin
        fail($sformatf("bench: strobe with chain %0d shadow state open", c));
      end
    end
  endfunction

  // TX inputs of one cycle
  function automatic void tx_drive();
    logic [31:0] word;
    logic valid;
    longint index;
    for (int c = 0; c < 4; c++) begin
      case (tx_mode[c])
        TX_RANDOM: begin
          word = random_sample();
          valid = 1'b1;
        end
        TX_PATTERN: begin
          index = (cycle - pattern_origin[c]) % (2 * pattern_pairs[c]);
          if (index < 0) begin
            index += 2 * pattern_pairs[c];
          end
          word = pattern_data[c][index];
          valid = pattern_valid[c][index];
        end
        TX_RAMP: begin
          word = ramp_sample(cycle);
          valid = 1'b1;
        end
        TX_SPARSE: begin
          word = random_sample();
          valid = rnd() % 4 != 0;
        end
        default: begin
          word = rnd();
          valid = 1'b0;
        end
      endcase
      tx_in_data[c] = word;
      tx_in_valid[c] = valid;
      in_data_ring[c][ring(cycle)] = word;
      in_valid_ring[c][ring(cycle)] = valid;
      in_epoch_ring[c][ring(cycle)] = active_epoch[c];
      in_scale_ring[c][ring(cycle)] = power_scale_reg[c];
      if (valid && first_valid_in < 0 && checks_from >= 0) begin
        first_valid_in = cycle;
      end
    end
  endfunction

  // One clk_dp cycle: what happened at the edge, then the inputs of the new cycle
  function automatic void edge_step();
    logic half_now;
    logic qtr_now;
    bit half_edge;
    bit qtr_edge;
    logic [2:0] pins;
    logic [33:0] streams;
    cycle++;
    half_now = half_phase;
    qtr_now = qtr_phase;
    half_edge = half_prev;
    qtr_edge = qtr_prev;

    // Reset pins as this edge takes them
    pins = {rst_qtr_n, rst_half_n, rst_dp_n};
    for (int p = 0; p < 3; p++) begin
      if (pins[p] != pins_last[p]) begin
        pin_change[p] = cycle;
      end
    end
    if (verbose && pins != pins_last) begin
      $display("cycle %0d: pins rst_dp_n %0d rst_half_n %0d rst_qtr_n %0d", cycle, rst_dp_n, rst_half_n, rst_qtr_n);
    end

    // Commands in flight when rst_dp_n or rst_qtr_n falls are abandoned once the clk_qtr domain is reset
    if ((!pins[0] && pins_last[0]) || (!pins[2] && pins_last[2])) begin
      old_words = cfg_words.size();
      host_pending = 1'b1;
    end
    if ((!pins[0] && pins_last[0]) || (!pins[1] && pins_last[1])) begin
      half_pending = 1'b1;
    end
    reset_model_edge(pins);
    pins_last = pins;

    // Phase outputs against the reset registers
    if (checks_from >= 0) begin
      if (!view_agrees(VIEW_MARKS, half_now, qtr_now)) begin
        if (!phase_reported) begin
          reset_fail($sformatf("half_phase %0d and qtr_phase %0d, expected %0d and %0d", half_now, qtr_now,
                               reset_state.half_mark, reset_state.qtr_mark));
        end
        phase_reported = 1'b1;
      end else begin
        phase_reported = 1'b0;
      end
    end
    if (half_now) begin
      half_parity = int'((cycle + 1) % 2);
    end

    // Stream gates at the last edge, marked or not, since the restart edge after rst_dp_n is not marked
    if (checks_from >= 0 && gates_last != 2'b00 && !view_agrees(VIEW_CLOSED, 1'b0, 1'b0)) begin
      reset_fail($sformatf("cfg_ready %0d and rpt_valid %0d at cycle %0d, %s", gates_last[1], gates_last[0], cycle - 1,
                           "a quarter edge at which the clk_qtr domain is in reset"));
    end

    // The stream outputs change only at quarter edges, but stream_open closes both gates from E3 of rst_dp_n and
    // opens them again at E10 of the release
    streams = {cfg_ready, rpt_valid, rpt_data};
    if (checks_from >= 0 && streams !== streams_last) begin
      if (streams[33:32] == 2'b00 && streams[31:0] === streams_last[31:0]) begin
        if (!view_agrees(VIEW_SHUT, 1'b0, 1'b0)) begin
          reset_fail({"cfg_ready or rpt_valid fell at an edge that is not a quarter edge, ",
                      "and stream_open did not fall there"});
        end
      end else if (streams_last[33:32] == 2'b00 && streams[31:0] === streams_last[31:0]) begin
        if (!view_agrees(VIEW_OPENED, 1'b0, 1'b0)) begin
          reset_fail({"cfg_ready or rpt_valid rose at an edge that is not a quarter edge, ",
                      "and stream_open did not rise there"});
        end
      end else if (!view_agrees(VIEW_QUARTER, 1'b0, 1'b0)) begin
        reset_fail("cfg_ready, rpt_valid or rpt_data changed at an edge that is not a quarter edge");
      end
    end
    if (checks_from >= 0 && streams[33:32] != 2'b00 && !view_agrees(VIEW_GATED, 1'b0, 1'b0)) begin
      reset_fail($sformatf("cfg_ready %0d and rpt_valid %0d while stream_open is 0", cfg_ready, rpt_valid));
    end
    streams_last = streams;

    // Outputs of this cycle
    for (int c = 0; c < 4; c++) begin
      out_data_ring[c][ring(cycle)] = tx_out_data[c];
      out_valid_ring[c][ring(cycle)] = tx_out_valid[c];
      if (checks_from >= 0 && cycle - LATENCY >= checks_from) begin
        drop_ring[c][ring(cycle - LATENCY)] = drop_state();
      end
      if (tx_out_valid[c] && first_valid_out < 0 && first_valid_in >= 0) begin
        first_valid_out = cycle;
      end
      if (checks_from >= 0) begin
        tx_advance(c);
      end
    end

    settings_due();

    // Partners act only on marked edges
    if (half_edge) begin
      orx_edge();
    end
    if (qtr_edge) begin
      last_quarter_cycle = cycle;
      host_edge();
    end

    if (window_state == 1 && cycle > window_end) begin
      window_state = 2;
    end

    // Strobe and TX inputs of the new cycle
    if (cycle == strobe_cycle) begin
      if (verbose) begin
        $display("cycle %0d: slot strobe", cycle);
      end
      slot_strobe = 1'b1;
      strobe_effects();
    end else begin
      slot_strobe = 1'b0;
    end
    tx_drive();

    half_prev = half_now;
    qtr_prev = qtr_now;
    gates_last = gates_reported ? 2'b00 : {hs_cfg_ready, hs_rpt_valid};
    gates_reported = 1'b0;

    if (cycle > max_cycles && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    finishing = 1'b1;
    $display("run %s: %0d cycles, %0d TX samples checked, %0d errors", test_name, cycle, tx_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8138;
    end
    drive_ns = period_ns * 0.15;
    forever begin
      #(period_ns / 2.0);
      clk_dp = ~clk_dp;
    end
  end

  // Handshake inputs as the next edge will see them
  always @(negedge clk_dp) begin
    hs_cfg_ready = cfg_ready;
    hs_rpt_valid = rpt_valid;
    hs_rpt_data = rpt_data;
  end

  // Outputs may change only in the bench's output-delay window after a rising edge of clk_dp
  wire [131:0] tx_outputs = {tx_out_valid[3], tx_out_data[3], tx_out_valid[2], tx_out_data[2],
                             tx_out_valid[1], tx_out_data[1], tx_out_valid[0], tx_out_data[0]};

  always @(posedge clk_dp) begin
    edge_time = $realtime;
    stepped = 1'b0;
  end

  // Reset pins move only between the bench's step of one edge and RESET_MARGIN_NS before the next, where the
  // reset model knows the edge that takes them
  always @(rst_dp_n or rst_half_n or rst_qtr_n) begin
    if (cycle > 0 && !stepped) begin
      fail($sformatf("bench: a reset pin moved %0.3f ns after a clk_dp edge, before the bench's step of that edge",
                     $realtime - edge_time));
    end else if (cycle > 0 && $realtime - edge_time > period_ns - RESET_MARGIN_NS) begin
      fail($sformatf("bench: a reset pin moved %0.3f ns after a clk_dp edge, too close to the next edge",
                     $realtime - edge_time));
    end
  end

  // The window ends well before the inputs change, so that a path from an input pin to an output shows too
  function automatic void output_moved(string name);
    if (checks_from >= 0 && $realtime - edge_time >= drive_ns / 2.0) begin
      fail($sformatf("%s changed %0.3f ns after the last rising edge of clk_dp", name, $realtime - edge_time));
    end
  endfunction

  always @(tx_outputs) output_moved("tx_out");
  always @(cfg_ready) output_moved("cfg_ready");
  always @(rpt_valid or rpt_data) output_moved("rpt_valid or rpt_data");
  always @(half_phase or qtr_phase) output_moved("half_phase or qtr_phase");
  always @(scan_out) output_moved("scan_out");

  // Cycle engine
  initial begin
    forever begin
      @(posedge clk_dp);
      #(drive_ns);
      edge_step();
      stepped = 1'b1;
      ->step_done;
    end
  end

  // Test-side tasks

  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic send(logic [31:0] words [$]);
    foreach (words[n]) begin
      cfg_words.push_back(words[n]);
      cfg_tags.push_back(0);
    end
  endtask

  // Wait until every word is sent and every report is back
  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (cfg_words.size() > 0 || cmd_remaining > 0 || exp_header.size() > 0 || rpt_remaining > 0) begin
      @(step_done);
      if (cycle - start > limit) begin
        fail($sformatf("no report within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic command(logic [31:0] words [$]);
    send(words);
    wait_idle(40000);
  endtask

  task automatic write_regs(logic [15:0] address, logic [31:0] values [$]);
    logic [31:0] words [$];
    words.push_back({OP_WRITE, 4'h0, 8'(values.size()), address});
    foreach (values[n]) begin
      words.push_back(values[n]);
    end
    command(words);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    write_regs(address, values);
  endtask

  task automatic read_regs(logic [15:0] address, int count);
    logic [31:0] words [$];
    words.push_back({OP_READ, 4'h0, 8'(count), address});
    command(words);
  endtask

  task automatic expect_status(logic [7:0] status);
    if (last_header[15:8] != status) begin
      fail($sformatf("report status %0d, expected %0d", last_header[15:8], status));
    end
  endtask

  // Load a chain's shadow table and commit it
  task automatic load_table(int chain, int table_i [K], int table_q [K], bit commit);
    logic [31:0] values [$];
    for (int k = 0; k < K; k++) begin
      values.push_back(32'(table_i[k]));
      values.push_back(32'(table_q[k]));
    end
    write_regs(16'h1000 * (chain + 1), values);
    if (commit) begin
      write_reg(16'h1000 * (chain + 1) + 16'h040, 32'h1);
    end
  endtask

  task automatic random_table(output int table_i [K], output int table_q [K], input int spread);
    for (int k = 0; k < K; k++) begin
      table_i[k] = GAIN_UNITY + int'(sext(rnd(), 16)) % spread;
      table_q[k] = int'(sext(rnd(), 16)) % spread;
    end
  endtask

  task automatic strobe();
    strobe_cycle = cycle + 1;
    cycles(2);
  endtask

  // Read a chain's active table and make it the model's, for tables the fitter wrote
  task automatic learn_active_table(int chain);
    int epoch;
    read_regs(16'h1000 * (chain + 1), 2 * K);
    epoch = active_epoch[chain];
    for (int k = 0; k < K; k++) begin
      if (last_data[2 * k] != 32'(sext(longint'(last_data[2 * k]), 18))
          || last_data[2 * k + 1] != 32'(sext(longint'(last_data[2 * k + 1]), 18))) begin
        fail($sformatf("chain %0d knot %0d read %08x %08x, not sign-extended", chain, k,
                       last_data[2 * k], last_data[2 * k + 1]));
      end
      epoch_i[chain][epoch][k] = int'(sext(longint'(last_data[2 * k]), 18));
      epoch_q[chain][epoch][k] = int'(sext(longint'(last_data[2 * k + 1]), 18));
    end
    epoch_known[chain][epoch] = 1'b1;
    strobe_ambiguous[chain] = 1'b0;
    tx_advance(chain);
  endtask

  task automatic check_registers();
    read_regs(16'h0000, 10);
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h041, 4);
      read_regs(16'h1000 * (c + 1), 2 * K);
      read_regs(16'h1000 * (c + 1) + 16'h080, 2 * K);
    end
  endtask

  task automatic check_bins(int chain);
    read_regs(16'h1000 * (chain + 1) + 16'h100, 128);
    read_regs(16'h1000 * (chain + 1) + 16'h180, 128);
  endtask

  task automatic wait_window_closed();
    longint start;
    start = cycle;
    while (window_state == 1) begin
      cycles(1);
    end
    while (window_state == 2) begin
      read_regs(16'h0001, 1);
      if (!last_data[0][0]) begin
        window_state = 0;
      end else if (cycle - start > 200000) begin
        fail("window never closed");
        finish_run();
      end
    end
  endtask

  task automatic open_window();
    logic [31:0] words [$];
    words.push_back({OP_WINDOW, 4'h0, 8'h00, 16'h0000});
    command(words);
    expect_status(ST_OK);
  endtask

  task automatic settings(int chain, int delay, int shift, int scale);
    logic [31:0] values [$];
    values.push_back(32'(delay));
    values.push_back(32'(shift));
    values.push_back(32'(scale));
    write_regs(16'h1000 * (chain + 1) + 16'h041, values);
  endtask

  // Start the pattern so that every record takes an even entry as reference
  task automatic start_pattern(int chain);
    longint origin;
    origin = cycle + 2;
    if (((longint'(half_parity) - orx_delay[chain] - LATENCY - origin) % 2 + 2) % 2 != 0) begin
      origin++;
    end
    pattern_origin[chain] = origin;
    tx_mode[chain] = TX_PATTERN;
  endtask

  task automatic final_status();
    read_regs(16'h0001, 1);
    if (last_data[0][2]) begin
      fail("STATUS.phase_error is set");
    end
    cycles(2 * LATENCY + 8);
    for (int c = 0; c < 4; c++) begin
      tx_advance(c);
      if (check_pointer[c] <= cycle - LATENCY) begin
        fail($sformatf("chain %0d has TX samples left unchecked", c));
      end
    end
  endtask

  // Reset pins: assert, hold for the given clk_dp cycles, release, each change reset_delay_ns after the inputs
  task automatic pulse_resets(int dp_cycles, int half_cycles, int qtr_cycles);
    int longest;
    longest = dp_cycles > half_cycles ? dp_cycles : half_cycles;
    longest = qtr_cycles > longest ? qtr_cycles : longest;
    if (reset_delay_ns > 0.0) begin
      #(reset_delay_ns);
    end
    rst_dp_n = dp_cycles == 0;
    rst_half_n = half_cycles == 0;
    rst_qtr_n = qtr_cycles == 0;
    for (int n = 1; n <= longest; n++) begin
      cycles(1);
      if (reset_delay_ns > 0.0) begin
        #(reset_delay_ns);
      end
      if (n == dp_cycles) begin
        rst_dp_n = 1'b1;
      end
      if (n == half_cycles) begin
        rst_half_n = 1'b1;
      end
      if (n == qtr_cycles) begin
        rst_qtr_n = 1'b1;
      end
    end
  endtask

  // Bench state of a power-up, also for a run that starts up again: checks wait until the state is new
  task automatic start_up();
    checks_from = -1;
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
      orx_mode[c] = ORX_IDLE;
      orx_delay[c] = 0;
      check_pointer[c] = 0;
      epoch_next[c] = 0;
      for (int n = 0; n < 4; n++) begin
        loop_gain[c][n] = 0;
      end
      reset_tables(c);
      loop_delay_reg[c] = 0;
      stat_shift_reg[c] = 16;
      power_scale_reg[c] = 32'h8000;
      loop_delay_from[c] = -1;
      power_scale_from[c] = -1;
      tx_in_data[c] = '0;
      tx_in_valid[c] = 1'b0;
      orx_data[c] = '0;
      orx_valid[c] = 1'b0;
    end
    reset_qtr_registers();
    clear_accumulators();
    for (int c = 0; c < 4; c++) begin
      stats_valid[c] = 1'b0;
      stats_known[c] = 1'b1;
      swap_cycle[c] = -1000;
      ambiguous_cycle[c] = -1000;
    end
    cycles(3);
    checks_from = cycle + 1;
    for (int c = 0; c < 4; c++) begin
      check_pointer[c] = checks_from;
    end
    host_enabled = 1'b1;
  endtask

  task automatic first_access();
    logic [31:0] words [$];
    words.push_back({OP_READ, 4'h0, 8'h01, 16'h0000});
    command(words);
    expect_status(ST_OK);
  endtask

  task automatic power_up_reset();
    start_up();
    pulse_resets(16, 16, 16);
    first_access();
  endtask

  // Case files from the reference model

  function automatic int case_word(int chain, int offset);
    return int'(case_mem[32 + chain * CHAIN_WORDS + offset]);
  endfunction

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int n = 0; n < CASE_WORDS; n++) begin
      case_mem[n] = '0;
    end
    $readmemh(path, case_mem);
    if (case_mem[0] != K) begin
      fail($sformatf("case %s was made for %0d knots, the package has %0d", name, case_mem[0], K));
      finish_run();
    end
    for (int c = 0; c < 4; c++) begin
      orx_delay[c] = case_word(c, 0);
      pattern_pairs[c] = case_word(c, 3);
      for (int n = 0; n < 4; n++) begin
        loop_gain[c][n] = longint'(case_word(c, 4 + n));
      end
      for (int n = 0; n < 2 * pattern_pairs[c]; n++) begin
        pattern_data[c][n] = case_mem[32 + c * CHAIN_WORDS + 128 + n];
        pattern_valid[c][n] = case_mem[32 + c * CHAIN_WORDS + 384 + n][0];
      end
      for (int n = 0; n < pattern_pairs[c]; n++) begin
        pattern_orx[c][n] = case_mem[32 + c * CHAIN_WORDS + 640 + n][0];
      end
    end
  endtask

  task automatic load_trials(string name);
    string path;
    path = {"tests/cases/", name, "_trials.hex"};
    for (int n = 0; n < TRIAL_FILE_WORDS; n++) begin
      trial_mem[n] = '0;
    end
    $readmemh(path, trial_mem);
    if (trial_mem[0] != K) begin
      fail($sformatf("trials of %s were made for %0d knots, the package has %0d", name, trial_mem[0], K));
      finish_run();
    end
  endtask

  function automatic logic [31:0] trial_word(int trial, int offset);
    return trial_mem[32 + trial * TRIAL_WORDS + offset];
  endfunction

  // Settings, globals and tables of the case, then its window
  task automatic run_case_window();
    int table_i [K];
    int table_q [K];
    logic [31:0] values [$];
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
    end
    cycles(2 * LATENCY);
    for (int c = 0; c < 4; c++) begin
      settings(c, case_word(c, 0), case_word(c, 1), case_word(c, 2));
    end
    for (int n = 1; n <= 6; n++) begin
      values.push_back(case_mem[n]);
    end
    write_regs(16'h0002, values);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < K; k++) begin
        table_i[k] = case_word(c, 16 + 2 * k);
        table_q[k] = case_word(c, 17 + 2 * k);
      end
      load_table(c, table_i, table_q, 1'b1);
    end
    strobe();
    for (int c = 0; c < 4; c++) begin
      start_pattern(c);
      orx_mode[c] = ORX_PATTERN;
    end
    cycles(2 * LATENCY + 40);
    if (effective_window() != int'(case_mem[9])) begin
      fail($sformatf("bench: window of %0d records, the case has %0d", effective_window(), case_mem[9]));
    end
    $display("cycle %0d: window of %0d records", cycle, effective_window());
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      orx_mode[c] = ORX_IDLE;
    end
  endtask

  // Bins read back against the model's own sums too
  task automatic check_case_bins();
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
      for (int b = 0; b < 64; b++) begin
        for (int n = 0; n < 4; n++) begin
          if (case_mem[32 + c * CHAIN_WORDS + 768 + 4 * b + n] != (n == 0 ? acc_re[c][b][31:0]
              : n == 1 ? acc_im[c][b][31:0] : n == 2 ? acc_power[c][b][31:0]
              : {acc_power[c][b][39:32], acc_count[c][b][23:0]})) begin
            fail($sformatf("chain %0d bin %0d word %0d: case file and bench disagree", c, b, n));
          end
        end
      end
    end
  endtask

  // Compare a knot with a fit of the model, exactly for a knot without data
  function automatic void compare_knot(int chain, int knot, logic [31:0] word_i, logic [31:0] word_q, int model_i,
                                       int model_q, string where);
    int tolerance;
    string note;
    tolerance = (case_word(chain, 9) >> knot) & 1 ? 0 : FIT_TOLERANCE;
    note = tolerance == 0 ? ", a knot without data" : "";
    if (distance(int'(sext(longint'(word_i), 18)), model_i) > tolerance
        || distance(int'(sext(longint'(word_q), 18)), model_q) > tolerance) begin
      fail($sformatf("chain %0d %s knot %0d (%0d, %0d), model (%0d, %0d)%s", chain, where, knot,
                     sext(longint'(word_i), 18), sext(longint'(word_q), 18), model_i, model_q, note));
    end
  endfunction

  function automatic void check_fitted_knot(int chain, int knot, logic [31:0] word_i, logic [31:0] word_q, string where);
    compare_knot(chain, knot, word_i, word_q, case_word(chain, 64 + 2 * knot), case_word(chain, 65 + 2 * knot), where);
  endfunction

  // Refit the case's window, expecting code 5 and no hand-over from every stale chain
  task automatic case_refit(int mask);
    logic [31:0] words [$];
    int code;
    int expected;
    words.push_back({OP_REFIT, 4'h0, 8'h00, 16'(mask)});
    command(words);
    expect_status(ST_OK);
    $display("cycle %0d: refit of mask %0x took %0d clk_qtr cycles at the ports, model bound %0d", cycle, mask,
             refit_qtr_cycles, case_mem[8]);
    read_regs(16'h0008, 2);
    if (last_data[0][15:0] > 4000 || last_data[0][15:0] == 0) begin
      fail($sformatf("REFIT_CYCLES %0d", last_data[0][15:0]));
    end
    for (int c = 0; c < 4; c++) begin
      refit_code[c] = case_word(c, 8);
      if ((mask >> c) & 1) begin
        code = int'(last_data[1][4*c +: 4]);
        expected = stats_valid[c] ? case_word(c, 8) : 5;
        if (!stats_known[c]) begin
          fail($sformatf("bench: chain %0d statistics flag unknown at a refit", c));
        end else if (code != expected) begin
          fail($sformatf("chain %0d fit code %0d, model %0d (statistics %s)", c, code, expected,
                         stats_valid[c] ? "valid" : "stale"));
        end
        refit_code[c] = code;
        if (code == 0) begin
          shadow_complete[c] = 1;
          shadow_known[c] = 1'b0;
          shadow_mask[c] = (1 << K) - 1;
        end
      end else if (last_data[1][4*c +: 4] != 4'hF) begin
        fail($sformatf("chain %0d outside the REFIT mask has fit code %0d, expected 15", c, last_data[1][4*c +: 4]));
      end
    end
    fit_status_reg = last_data[1][15:0];
    fit_status_known = 1'b1;

    // Check the handed-over tables and take them into the shadow model
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
      if (shadow_complete[c] == 1 && !shadow_known[c]) begin
        read_regs(16'h1000 * (c + 1) + 16'h080, 2 * K);
        for (int k = 0; k < K; k++) begin
          check_fitted_knot(c, k, last_data[2 * k], last_data[2 * k + 1], "shadow");
          shadow_i[c][k] = int'(sext(longint'(last_data[2 * k]), 18));
          shadow_q[c][k] = int'(sext(longint'(last_data[2 * k + 1]), 18));
        end
        shadow_known[c] = 1'b1;
      end
    end
  endtask

  // Strobe the fitted tables into use and compare every chain that was not stale
  task automatic case_tables_in_use();
    strobe();
    for (int c = 0; c < 4; c++) begin
      if (!epoch_known[c][active_epoch[c]]) begin
        learn_active_table(c);
      end else begin
        read_regs(16'h1000 * (c + 1), 2 * K);
      end
      if (refit_code[c] != 5) begin
        for (int k = 0; k < K; k++) begin
          check_fitted_knot(c, k, 32'(epoch_i[c][active_epoch[c]][k]), 32'(epoch_q[c][active_epoch[c]][k]), "in use");
        end
      end
    end
  endtask

  task automatic run_case_refit();
    case_refit(int'(case_mem[7]));
    case_tables_in_use();
  endtask

  // Runs

  task automatic run_workload();
    int table_i [K];
    int table_q [K];
    power_up_reset();
    load_case("workload");
    for (int c = 0; c < 4; c++) begin
      settings(c, case_word(c, 0), case_word(c, 1), case_word(c, 2));
    end
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    cycles(40);

    $display("cycle %0d: random tables by packet, swapped by strobe", cycle);
    for (int c = 0; c < 4; c++) begin
      random_table(table_i, table_q, 20000);
      load_table(c, table_i, table_q, 1'b1);
    end
    strobe();
    cycles(300);

    $display("cycle %0d: case tables, window and refit", cycle);
    run_case_window();
    check_case_bins();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    run_case_refit();
    cycles(400);

    $display("cycle %0d: one more random swap", cycle);
    for (int c = 0; c < 4; c++) begin
      random_table(table_i, table_q, 30000);
      load_table(c, table_i, table_q, 1'b1);
    end
    strobe();
    cycles(300);
    final_status();
    if (first_valid_out - first_valid_in != longint'(case_mem[10])) begin
      fail($sformatf("TX latency %0d cycles, model %0d", first_valid_out - first_valid_in, case_mem[10]));
    end
    if (first_valid_out - first_valid_in > LATENCY_LIMIT) begin
      fail($sformatf("TX latency %0d cycles, limit %0d", first_valid_out - first_valid_in, LATENCY_LIMIT));
    end
    $display("FIGURE refit_cycles %0d", refit_qtr_cycles);
    $display("FIGURE tx_latency_cycles %0d", first_valid_out - first_valid_in);
    $display("FIGURE tx_missed_samples %0d", tx_missed);
  endtask

  task automatic run_fitter();
    power_up_reset();
    load_case("fitter");
    run_case_window();
    $display("cycle %0d: bins of the full-scale, one-bin, zero-ORX and empty windows", cycle);
    check_case_bins();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    run_case_refit();
    cycles(200);
    run_stale_statistics();
    cycles(200);
    run_empty_mask();
    run_negative_floor();
    run_knot_gap();
    final_status();
  endtask

  // A REFIT of no chain fits nothing, hands nothing over and leaves every chain not fitted
  task automatic run_empty_mask();
    logic [31:0] words [$];
    logic [15:0] addresses [2] = '{16'h0000, 16'hFFF0};
    $display("cycle %0d: REFIT with an empty chain mask", cycle);
    foreach (addresses[n]) begin
      read_regs(16'h0009, 1);
      if (last_data[0][15:0] == 16'hFFFF) begin
        fail("bench: FIT_STATUS already 0xFFFF before the REFIT with an empty mask");
      end
      read_regs(16'h0001, 1);

      // Report, FIT_STATUS and REFIT_CYCLES
      words = '{{OP_REFIT, 4'h0, 8'h00, addresses[n]}};
      command(words);
      expect_status(ST_OK);
      read_regs(16'h0008, 2);
      if (last_data[1][15:0] != 16'hFFFF) begin
        fail($sformatf("FIT_STATUS %04x after a REFIT of address %04x, expected ffff", last_data[1][15:0],
                       addresses[n]));
      end
      if (last_data[0][15:0] != EMPTY_REFIT_CYCLES) begin
        fail($sformatf("REFIT_CYCLES %0d after a REFIT of address %04x, expected %0d", last_data[0][15:0],
                       addresses[n], EMPTY_REFIT_CYCLES));
      end
      fit_status_reg = 16'hFFFF;
      fit_status_known = 1'b1;

      // Flags, shadow and active tables as they were
      read_regs(16'h0001, 1);
      for (int c = 0; c < 4; c++) begin
        read_regs(16'h1000 * (c + 1) + 16'h044, 1);
        read_regs(16'h1000 * (c + 1) + 16'h080, 2 * K);
        read_regs(16'h1000 * (c + 1), 2 * K);
      end

      // Give FIT_STATUS other codes again for the next address
      if (n + 1 < $size(addresses)) begin
        case_refit(4'h8);
      end
    end
  endtask

  // Negative MU and PIVOT_FLOOR: the floor check orders two negative pivots
  task automatic run_negative_floor();
    $display("cycle %0d: negative PIVOT_FLOOR, pivots of MU 16 ulps below it", cycle);
    load_case("floors");
    run_case_window();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    run_case_refit();
    cycles(200);
  endtask

  // A knot without data between knots with data, where |h|^2 lies below H_FLOOR: it is not checked, so every
  // chain passes and keeps that knot exactly
  task automatic run_knot_gap();
    $display("cycle %0d: knots without data whose |h|^2 lies below H_FLOOR", cycle);
    load_case("knot_gap");
    run_case_window();
    check_case_bins();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    run_case_refit();
    cycles(200);
  endtask

  // Knots without data, repeated refits, and refits after a swap
  task automatic run_stale_statistics();
    int first_i [4][K];
    int first_q [4][K];
    logic [31:0] values [$];
    $display("cycle %0d: lambda 1, mu 0.01, data in the lower bins only", cycle);
    load_case("empty_knots");
    run_case_window();
    check_case_bins();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    read_regs(16'h0001, 1);
    if (last_data[0][7:4] != 4'hF) begin
      fail($sformatf("STATUS statistics valid %x after a window, expected f", last_data[0][7:4]));
    end
    case_refit(4'hF);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < K; k++) begin
        first_i[c][k] = shadow_i[c][k];
        first_q[c][k] = shadow_q[c][k];
      end
    end

    // Repeat the refit without a strobe
    $display("cycle %0d: the same refit again, no strobe between", cycle);
    case_refit(4'hF);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < K; k++) begin
        if (shadow_i[c][k] != first_i[c][k] || shadow_q[c][k] != first_q[c][k]) begin
          fail($sformatf("chain %0d knot %0d (%0d, %0d) differs from the first refit of the window (%0d, %0d)", c, k,
                         shadow_i[c][k], shadow_q[c][k], first_i[c][k], first_q[c][k]));
        end
      end
    end

    // Keep chain 3 out of the swap by rewriting one knot of its shadow with its own value
    $display("cycle %0d: chains 0 to 2 swapped, then a third refit of the window", cycle);
    values.push_back(32'(first_i[3][0]));
    values.push_back(32'(first_q[3][0]));
    write_regs(16'h4000, values);
    read_regs(16'h4044, 1);
    strobe();
    read_regs(16'h0001, 1);
    if (last_data[0][7:4] != 4'h8) begin
      fail($sformatf("STATUS statistics valid %x after chains 0 to 2 swapped, expected 8", last_data[0][7:4]));
    end
    case_refit(4'hF);
    for (int k = 0; k < K; k++) begin
      if (shadow_i[3][k] != first_i[3][k] || shadow_q[3][k] != first_q[3][k]) begin
        fail($sformatf("chain 3 knot %0d (%0d, %0d) differs from the first refit of the window (%0d, %0d)", k,
                       shadow_i[3][k], shadow_q[3][k], first_i[3][k], first_q[3][k]));
      end
    end

    // Check that the stale chains kept both tables
    for (int c = 0; c < 3; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h080, 2 * K);
      read_regs(16'h1000 * (c + 1), 2 * K);
    end
    case_tables_in_use();
    read_regs(16'h0001, 1);
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
    end
  endtask

  // One trial: new values in the five FP32 registers, then a refit of the window against the model
  task automatic parameter_trial(int trial);
    logic [31:0] values [$];
    logic [31:0] words [$];
    logic [15:0] expected;
    int code;
    for (int n = 0; n < 5; n++) begin
      values.push_back(trial_word(trial, n));
    end
    $display("cycle %0d: trial %0d, LAMBDA %08x MU %08x GAIN %08x PIVOT_FLOOR %08x H_FLOOR %08x", cycle, trial,
             values[0], values[1], values[2], values[3], values[4]);

    // Write the registers and read them back as written
    write_regs(16'h0003, values);
    read_regs(16'h0003, 5);

    // Refit every chain and compare the codes
    words.push_back({OP_REFIT, 4'h0, 8'h00, 16'h000F});
    command(words);
    expect_status(ST_OK);
    read_regs(16'h0008, 2);
    if (last_data[0][15:0] == 0 || last_data[0][15:0] > 4000) begin
      fail($sformatf("trial %0d: REFIT_CYCLES %0d", trial, last_data[0][15:0]));
    end
    expected = trial_word(trial, 5);
    if (last_data[1][15:0] != expected) begin
      fail($sformatf("trial %0d: FIT_STATUS %04x, model %04x", trial, last_data[1][15:0], expected));
    end
    fit_status_reg = last_data[1][15:0];
    fit_status_known = 1'b1;

    // Check the handed-over tables, and the shadow tables that no fit reached
    for (int c = 0; c < 4; c++) begin
      code = int'(last_data[1][4*c +: 4]);
      if (code == 0) begin
        shadow_complete[c] = 1;
        shadow_known[c] = 1'b0;
        shadow_mask[c] = (1 << K) - 1;
      end
    end
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
      read_regs(16'h1000 * (c + 1) + 16'h080, 2 * K);
      if (!shadow_known[c]) begin
        for (int k = 0; k < K; k++) begin
          compare_knot(c, k, last_data[2 * k], last_data[2 * k + 1], int'(trial_word(trial, 16 + 64 * c + 2 * k)),
                       int'(trial_word(trial, 17 + 64 * c + 2 * k)), $sformatf("trial %0d shadow", trial));
          shadow_i[c][k] = int'(sext(longint'(last_data[2 * k]), 18));
          shadow_q[c][k] = int'(sext(longint'(last_data[2 * k + 1]), 18));
        end
        shadow_known[c] = 1'b1;
      end
      read_regs(16'h1000 * (c + 1), 2 * K);
    end
  endtask

  // NaN, infinity and subnormal values in the fitter's registers, on one window
  task automatic run_fit_parameters();
    power_up_reset();
    load_case("parameters");
    load_trials("parameters");
    run_case_window();
    check_case_bins();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    case_refit(int'(case_mem[7]));
    for (int trial = 0; trial < int'(trial_mem[1]); trial++) begin
      parameter_trial(trial);
    end

    // Check that no trial touched the flags or the tables in use
    read_regs(16'h0001, 1);
    if (last_data[0][7:4] != 4'hF) begin
      fail($sformatf("STATUS statistics valid %x after the trials, expected f", last_data[0][7:4]));
    end
    final_status();
  endtask

  task automatic run_loop_delay();
    real gain_re;
    real gain_im;
    real power;
    power_up_reset();
    load_case("loop_delay");
    run_case_window();
    check_case_bins();
    for (int c = 0; c < 4; c++) begin
      gain_re = 0.0;
      gain_im = 0.0;
      power = 0.0;
      for (int b = 0; b < 64; b++) begin
        gain_re += real'(acc_re[c][b]);
        gain_im += real'(acc_im[c][b]);
        power += real'(acc_power[c][b]);
      end
      $display("chain %0d loop delay %0d: measured gain %f, %f j, loop small-signal gain %f, %f j", c,
               orx_delay[c], gain_re / power, gain_im / power, real'(loop_gain[c][0]) / 32768.0,
               real'(loop_gain[c][1]) / 32768.0);
      if ((gain_re / power - real'(loop_gain[c][0]) / 32768.0) ** 2
          + (gain_im / power - real'(loop_gain[c][1]) / 32768.0) ** 2 > 0.01) begin
        fail($sformatf("chain %0d measured gain far from its loop", c));
      end
    end

    // Invalid TX samples make no record, whatever data they hold
    $display("cycle %0d: tx_in valid low for 200 of every 256 cycles, ORX valid throughout", cycle);
    load_case("tx_gap");
    run_case_window();
    check_case_bins();
    settings_in_window();
    final_status();
  endtask

  // LOOP_DELAY and POWER_SCALE rewritten while a window counts and every TX sample is checked. With random
  // tables and samples, a setting that takes effect one edge early or late changes a TX output or a bin sum.
  task automatic settings_in_window();
    int table_i [K];
    int table_q [K];
    $display("cycle %0d: LOOP_DELAY and POWER_SCALE of every chain written while the window counts", cycle);
    for (int c = 0; c < 4; c++) begin
      random_table(table_i, table_q, 30000);
      load_table(c, table_i, table_q, 1'b1);
      settings(c, 2 + c, 16, 32'h8000);
      loop_gain[c][0] = 24000 - 8000 * c;
      loop_gain[c][1] = -9000 + 6000 * c;
      loop_gain[c][2] = -1200;
      loop_gain[c][3] = 700;
      orx_delay[c] = loop_delay_reg[c];
    end
    strobe();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
      orx_mode[c] = ORX_LOOP;
    end
    write_reg(16'h0002, 32'd600);
    cycles(2 * LATENCY + 40);
    open_window();
    for (int c = 0; c < 4; c++) begin
      settings(c, 9 + 2 * c, 16, 32'h2000 + 32'h4000 * c);
    end
    if (window_state != 1) begin
      fail("bench: the window closed before the settings writes were answered");
    end
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      orx_mode[c] = ORX_IDLE;
      check_bins(c);
    end
    read_regs(16'h1041, 3);
  endtask

  // Deterministic bin sequences, window bounds and boundaries, then STAT_SHIFT written in a window
  task automatic run_accumulators();
    logic [31:0] words [$];
    int bins_a [4] = '{5, 17, 40, 63};
    int bins_b [4] = '{6, 9, 41, 0};
    int sequence_bins [16] = '{0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1};
    int restart_bins [4] = '{3, 22, 47, 60};
    int restart_delays [6] = '{0, 1, 4, 9, 40, 170};
    longint level;
    longint amplitude;
    power_up_reset();
    for (int c = 0; c < 4; c++) begin
      loop_gain[c][0] = 20000 - 9000 * c;
      loop_gain[c][1] = -12000 + 7000 * c;
      loop_gain[c][2] = -1500;
      loop_gain[c][3] = 900;
      settings(c, 2 + 3 * c, 14 + c, 32'h8000);
      orx_delay[c] = 2 + 3 * c;
    end

    // A,A,A  A,B,A  A,B,B,A, back to back, with an invalid TX sample among them
    $display("cycle %0d: record sequences A,A,A A,B,A A,B,B,A", cycle);
    for (int c = 0; c < 4; c++) begin
      pattern_pairs[c] = 16;
      for (int j = 0; j < 16; j++) begin
        level = sequence_bins[j] ? bins_b[c] : bins_a[c];
        amplitude = longint'($sqrt(real'((2 * level + 1) * (longint'(1) << 23))));
        if (level == 63) begin
          amplitude = 32767;
        end
        pattern_data[c][2 * j] = pack_sample(amplitude, (j % 2) ? -amplitude : amplitude);
        pattern_valid[c][2 * j] = !(c == 1 && j == 13);
        pattern_data[c][2 * j + 1] = random_sample();
        pattern_valid[c][2 * j + 1] = 1'b1;
        pattern_orx[c][j] = !(c == 2 && j == 7);
      end
      start_pattern(c);
      orx_mode[c] = ORX_PATTERN;
    end
    write_reg(16'h0002, 32'd640);
    cycles(2 * LATENCY + 40);
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
    end

    // Window bound from the smallest shift, and floors of negative records
    $display("cycle %0d: window bound by STAT_SHIFT 5, shift 31 on chain 3", cycle);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
      orx_mode[c] = ORX_IDLE;
    end
    cycles(2 * LATENCY);
    settings(2, 7, 5, 32'h6000);
    settings(3, 11, 31, 32'hFFFF);
    for (int c = 0; c < 4; c++) begin
      orx_delay[c] = loop_delay_reg[c];
      pattern_pairs[c] = 31;
      for (int n = 0; n < 62; n++) begin
        pattern_data[c][n] = random_sample();
        pattern_valid[c][n] = 1'b1;
      end
      for (int n = 0; n < 31; n++) begin
        pattern_orx[c][n] = 1'b1;
      end
      start_pattern(c);
      orx_mode[c] = ORX_PATTERN;
    end
    write_reg(16'h0002, 32'd1000);
    cycles(2 * LATENCY + 40);
    if (effective_window() != 31) begin
      fail("bench: window bound not 31");
    end
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
    end

    // Boundaries: each record's bin names its half edge
    $display("cycle %0d: window boundaries with a ramp, and a restart", cycle);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
      orx_mode[c] = ORX_IDLE;
    end
    cycles(2 * LATENCY);
    settings(2, 0, 16, 32'h8000);
    settings(3, 16, 16, 32'h8000);
    write_reg(16'h0002, 32'd8);
    for (int c = 0; c < 4; c++) begin
      orx_delay[c] = loop_delay_reg[c];
      tx_mode[c] = TX_RAMP;
      orx_mode[c] = ORX_LOOP;
    end
    cycles(2 * LATENCY + 40);
    for (int trial = 0; trial < 3; trial++) begin
      open_window();
      wait_window_closed();
      for (int c = 0; c < 4; c++) begin
        check_bins(c);
      end
      cycles(1 + trial);
    end

    // WINDOW while a window is open restarts it; records in flight at the start are dropped
    write_reg(16'h0002, 32'd12);
    for (int trial = 0; trial < 2; trial++) begin
      open_window();
      cycles(6 + 4 * trial);
      open_window();
      wait_window_closed();
      for (int c = 0; c < 4; c++) begin
        check_bins(c);
      end
    end

    // Restarts while every clk_half cycle brings a record to the same bin, on chain 2 with gaps
    $display("cycle %0d: window restarts with back-to-back records to one bin", cycle);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
      orx_mode[c] = ORX_IDLE;
    end
    cycles(2 * LATENCY);
    for (int c = 0; c < 4; c++) begin
      level = restart_bins[c];
      amplitude = longint'($sqrt(real'((2 * level + 1) * (longint'(1) << 23))));
      pattern_pairs[c] = 1;
      pattern_data[c][0] = pack_sample(amplitude, amplitude);
      pattern_data[c][1] = pack_sample(-amplitude, amplitude);
      pattern_valid[c][0] = 1'b1;
      pattern_valid[c][1] = 1'b1;
      start_pattern(c);
      orx_mode[c] = c == 2 ? ORX_SPARSE : ORX_LOOP;
    end
    write_reg(16'h0002, 32'd100);
    cycles(2 * LATENCY + 8);
    foreach (restart_delays[n]) begin
      open_window();
      cycles(restart_delays[n]);
      open_window();
      wait_window_closed();
      for (int c = 0; c < 4; c++) begin
        check_bins(c);
      end
    end

    // Sparse ORX and sparse TX in a window
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_SPARSE;
      orx_mode[c] = ORX_SPARSE;
    end
    write_reg(16'h0002, 32'd200);
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
    end

    // A window keeps the length that it took when it opened, and a STAT_SHIFT below its bound ends it in every
    // chain. The shift is chain 3's, which makes no records. WINDOW_LENGTH goes first, so that the window still
    // counts when it is written.
    $display("cycle %0d: WINDOW_LENGTH, then a STAT_SHIFT below the bound, written while a window is open", cycle);
    orx_mode[3] = ORX_IDLE;
    write_reg(16'h0002, 32'd160);
    words = '{{OP_WINDOW, 4'h0, 8'h00, 16'h0000}, {OP_WRITE, 4'h0, 8'h01, 16'h0002}, 32'd6,
              {OP_WRITE, 4'h0, 8'h01, 16'h4042}, 32'd3};
    command(words);
    read_regs(16'h0001, 1);
    wait_window_closed();
    for (int c = 0; c < 3; c++) begin
      check_bins(c);
    end
    final_status();
    run_window_shift();
  endtask

  // One window of 400 records, with the given words sent after its header. The tagged word is chain 0's
  // STAT_SHIFT, and Q the quarter edge that transfers it. A shift lowered below 16 ends the window, and the last
  // record counted is that of the ORX sample launched on half edge Q - 2, so every record is taken at shift 16.
  // Otherwise the window counts all 400, at the tagged shift from the ORX sample launched on half edge Q.
  task automatic shift_trial(logic [31:0] after [$], int tag, bit lowered);
    longint header;
    longint data_word;
    longint count;
    longint early;
    longint expected;
    longint last;
    longint full_record;
    longint total;
    int shift;
    string launch;
    tagged_transfer = -1;
    cfg_words.push_back({OP_WINDOW, 4'h0, 8'h00, 16'h0000});
    cfg_tags.push_back(0);
    foreach (after[n]) begin
      cfg_words.push_back(after[n]);
      cfg_tags.push_back(n == tag);
    end
    wait_idle(4000);
    if (!lowered && window_state != 1) begin
      fail("bench: the window closed before the words after its header were answered");
    end
    header = window_start - 4;
    data_word = tagged_transfer;
    wait_window_closed();

    // Bin 31 of chain 0 against the model and against the records before and after Q, then every bin and STATUS
    read_regs(16'h117C, 4);
    count = longint'(last_data[3][23:0]);
    full_record = longint'(32767) * 32767;
    shift = int'(after[tag][4:0]);
    early = (data_word - 2 - window_start) / 2 + 1;
    expected = lowered ? early : 400;
    total = early * (full_record >>> 16) + (expected - early) * (full_record >>> shift);
    last = window_start + 2 * (count - 1) - data_word;
    launch = $sformatf("Q%s%0d", last < 0 ? "-" : "+", last < 0 ? -last : last);
    $display("  WINDOW header at cycle %0d, STAT_SHIFT word at Q = cycle %0d (%0d cycles later): %0d records, %s %s",
             header, data_word, data_word - header, count, "the last counted ORX sample launched on half edge", launch);
    if (count != expected || last_data[0] != 32'(total) || last_data[1] != 0 || last_data[2] != 32'(total)
        || last_data[3][31:24] != 0) begin
      fail($sformatf("chain 0 bin 31 reads %08x %08x %08x %08x, expected %0d records, %0d at shift 16 %s %0d %s %s",
                     last_data[0], last_data[1], last_data[2], last_data[3], expected, early, "and the rest at",
                     shift, "(the last counted ORX sample launched on half edge", {launch, ")"}));
    end
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
    end
    read_regs(16'h0001, 1);
    if (last_data[0][7:0] != 8'hF0) begin
      fail($sformatf("STATUS %02x after the window, expected f0", last_data[0][7:0]));
    end
    write_reg(16'h1042, 32'd16);
  endtask

  // STAT_SHIFT written while the window counts, below its bound or not. Chain 0's records are full scale and go
  // to bin 31 in every clk_half cycle, so that 400 of them at shift 1 would wrap the correlation sum.
  task automatic run_window_shift();
    logic [31:0] words [$];
    power_up_reset();
    loop_gain[0][0] = 32768;
    pattern_pairs[0] = 1;
    for (int n = 0; n < 2; n++) begin
      pattern_data[0][n] = 32'h7FFF_0000;
      pattern_valid[0][n] = 1'b1;
    end
    start_pattern(0);
    orx_mode[0] = ORX_LOOP;
    write_reg(16'h0002, 32'd400);
    cycles(2 * LATENCY + 8);

    $display("cycle %0d: STAT_SHIFT 1 written just after the WINDOW header", cycle);
    words = '{{OP_WRITE, 4'h0, 8'h01, 16'h1042}, 32'd1};
    shift_trial(words, 1, 1'b1);

    $display("cycle %0d: STAT_SHIFT 1 as the middle word of a settings write, after a STATUS read", cycle);
    words = '{{OP_READ, 4'h0, 8'h01, 16'h0001}, {OP_WRITE, 4'h0, 8'h03, 16'h1041}, 32'd0, 32'd1, 32'h8000};
    shift_trial(words, 3, 1'b1);

    $display("cycle %0d: STAT_SHIFT 16, not below the bound, written while the window counts", cycle);
    words = '{{OP_WRITE, 4'h0, 8'h01, 16'h1042}, 32'd16};
    shift_trial(words, 1, 1'b0);

    // The bound is the one taken when the window opened: shifts raised above it and one lowered again, but not
    // below it, leave the window counting
    $display("cycle %0d: STAT_SHIFT 20 on every chain, then 18 on chain 3, written while the window counts", cycle);
    words = '{{OP_WRITE, 4'h0, 8'h01, 16'h1042}, 32'd20, {OP_WRITE, 4'h0, 8'h01, 16'h2042}, 32'd20,
              {OP_WRITE, 4'h0, 8'h01, 16'h3042}, 32'd20, {OP_WRITE, 4'h0, 8'h01, 16'h4042}, 32'd20,
              {OP_WRITE, 4'h0, 8'h01, 16'h4042}, 32'd18};
    shift_trial(words, 1, 1'b0);
    final_status();
  endtask

  // Settle a strobe that the model left open for one chain, once its active bank has been read: the table in
  // use is the loaded one if the chain swapped, else the one before the strobe
  function automatic void settle_strobe(int chain, bit swapped, int old_epoch, int old_parity, int table_i [K],
                                        int table_q [K]);
    strobe_ambiguous[chain] = 1'b0;
    parity_known[chain] = 1'b1;
    if (swapped) begin
      stats_valid[chain] = 1'b0;
      swap_cycle[chain] = strobe_cycle;
    end
    stats_known[chain] = 1'b1;
    ambiguous_cycle[chain] = -1000;
    for (int k = 0; k < K; k++) begin
      epoch_i[chain][active_epoch[chain]][k] = swapped ? table_i[k] : epoch_i[chain][old_epoch][k];
      epoch_q[chain][active_epoch[chain]][k] = swapped ? table_q[k] : epoch_q[chain][old_epoch][k];
    end
    epoch_known[chain][active_epoch[chain]] = 1'b1;
    active_parity[chain] = swapped ? old_parity ^ 1 : old_parity;
  endfunction

  // Slot strobe in each cycle around the last load word
  task automatic strobe_trial(int chain, bit commit_last, int offset, output bit swapped, output longint gap);
    int table_i [K];
    int table_q [K];
    int old_epoch;
    int old_parity;
    int knot;
    logic [31:0] words [$];
    old_epoch = active_epoch[chain];
    old_parity = active_parity[chain];
    random_table(table_i, table_q, 40000);
    load_table(chain, table_i, table_q, !commit_last);
    knot = int'(rnd() % K);

    // The last word is the commit, or a knot write after a commit
    if (commit_last) begin
      words.push_back({OP_WRITE, 4'h0, 8'h01, 16'(16'h1000 * (chain + 1) + 16'h040)});
      words.push_back(32'h1);
    end else begin
      words.push_back({OP_WRITE, 4'h0, 8'h02, 16'(16'h1000 * (chain + 1) + 2 * knot)});
      words.push_back(rnd());
      words.push_back(rnd());
    end
    strobe_ambiguous[chain] = 1'b1;
    strobe_offset = offset;
    strobe_armed = 1'b1;
    tagged_transfer = -1;
    foreach (words[n]) begin
      cfg_words.push_back(words[n]);
      cfg_tags.push_back(n == words.size() - 1);
    end
    wait_idle(4000);
    while (cycle <= strobe_cycle + 2) begin
      cycles(1);
    end
    gap = strobe_cycle - tagged_transfer;

    // The active bank tells whether the strobe swapped
    read_regs(16'h1000 * (chain + 1) + 16'h044, 1);
    swapped = last_data[0][0] != old_parity[0];
    settle_strobe(chain, swapped, old_epoch, old_parity, table_i, table_q);
    if (swapped) begin
      for (int k = 0; k < K; k++) begin
        shadow_i[chain][k] = epoch_i[chain][old_epoch][k];
        shadow_q[chain][k] = epoch_q[chain][old_epoch][k];
      end
      shadow_complete[chain] = 0;
      shadow_mask[chain] = commit_last ? 0 : (1 << knot);
      shadow_known[chain] = 1'b1;
      if (!commit_last) begin
        shadow_i[chain][knot] = held_i;
        shadow_q[chain][knot] = int'(sext(longint'(words[2]), 18));
      end
    end else begin
      shadow_complete[chain] = commit_last ? 1 : 0;
    end
    if (last_data[0][1] != (shadow_complete[chain] == 1)) begin
      fail($sformatf("chain %0d CHAIN_STATUS %0x after a strobe at gap %0d (swapped %0d)", chain,
                     last_data[0], gap, swapped));
    end
    tx_advance(chain);

    // A commit missed by the strobe is taken by the next one
    if (!swapped && commit_last) begin
      strobe();
      read_regs(16'h1000 * (chain + 1) + 16'h044, 1);
    end
  endtask

  task automatic run_strobe();
    bit swapped;
    longint gap;
    longint first_swap [2];
    longint last_keep [2];
    int table_i [K];
    int table_q [K];
    logic [31:0] values [$];
    int missing;
    power_up_reset();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end

    // A commit before every knot is written is ignored. Each chain leaves out each knot once, then writes it
    // and commits again, and the strobe swaps.
    $display("cycle %0d: commits with one knot not written", cycle);
    for (int round = 0; round < K; round++) begin
      for (int c = 0; c < 4; c++) begin
        random_table(table_i, table_q, 30000);
        missing = (round + 3 * c) % K;
        for (int part = 0; part < 3; part++) begin
          values.delete();
          for (int k = 0; k < K; k++) begin
            if ((part == 0 && k < missing) || (part == 1 && k > missing) || (part == 2 && k == missing)) begin
              values.push_back(32'(table_i[k]));
              values.push_back(32'(table_q[k]));
            end
          end
          if (values.size() > 0) begin
            write_regs(16'h1000 * (c + 1) + 16'(part == 1 ? 2 * (missing + 1) : part == 2 ? 2 * missing : 0),
                       values);
          end
          if (part > 0) begin
            write_reg(16'h1000 * (c + 1) + 16'h040, 32'h1);
            read_regs(16'h1000 * (c + 1) + 16'h044, 1);
          end
        end
      end
      strobe();
    end

    for (int kind = 0; kind < 2; kind++) begin
      first_swap[kind] = 1000;
      last_keep[kind] = -1000;
      $display("cycle %0d: strobe sweep around the last %s", cycle, kind == 0 ? "commit" : "knot write after a commit");
      for (int offset = -1; offset <= 16; offset++) begin
        strobe_trial((offset + 8) % 4, kind == 0, offset, swapped, gap);
        $display("  strobe at gap %0d from the last word: %s", gap, swapped ? "swapped" : "kept");
        if (kind == 0) begin
          if (swapped && gap < first_swap[0]) first_swap[0] = gap;
          if (!swapped && gap > last_keep[0]) last_keep[0] = gap;
          if (swapped && gap < 0) begin
            fail($sformatf("swap on a commit not yet transferred (gap %0d)", gap));
          end
          if (!swapped && gap > 12) begin
            fail($sformatf("commit reported but missed by a strobe at gap %0d", gap));
          end
        end else begin
          if (!swapped && gap < first_swap[1]) first_swap[1] = gap;
          if (swapped && gap > last_keep[1]) last_keep[1] = gap;
          if (!swapped && gap < 0) begin
            fail($sformatf("knot write not yet transferred stopped a swap (gap %0d)", gap));
          end
          if (swapped && gap > 12) begin
            fail($sformatf("swap of a table changed by a reported knot write (gap %0d)", gap));
          end
        end
      end
      if (first_swap[kind] < last_keep[kind]) begin
        fail($sformatf("strobe outcome not monotonic in its gap to the last word (sweep %0d)", kind));
      end
    end
    run_status_sampling();
    run_stale_flags();
    final_status();
  endtask

  // A CHAIN_STATUS read with a strobe offset cycles from the predicted transfer T of its header, into a chain
  // whose shadow is complete. Returns whether the read showed the new bank, and the edge at which the bank
  // select took the swap (the fifth after the strobe's edge), counted from T.
  task automatic status_trial(int chain, int offset, output bit seen, output longint swap_edge);
    int table_i [K];
    int table_q [K];
    int old_epoch;
    int old_parity;
    bit swapped;
    old_epoch = active_epoch[chain];
    old_parity = active_parity[chain];
    random_table(table_i, table_q, 40000);
    load_table(chain, table_i, table_q, 1'b1);

    // Read the bank with the strobe placed around the read
    strobe_ambiguous[chain] = 1'b1;
    strobe_offset = offset;
    strobe_armed = 1'b1;
    tagged_transfer = -1;
    cfg_words.push_back({OP_READ, 4'h0, 8'h01, 16'(16'h1000 * (chain + 1) + 16'h044)});
    cfg_tags.push_back(1);
    wait_idle(4000);
    while (cycle <= strobe_cycle + 2) begin
      cycles(1);
    end
    if (tagged_transfer != tagged_prediction) begin
      fail($sformatf("bench: header taken at cycle %0d, predicted %0d", tagged_transfer, tagged_prediction));
    end
    seen = last_data[0][0] != old_parity[0];
    swap_edge = strobe_cycle + 5 - tagged_transfer;

    // Read it again after the strobe, which must have swapped
    read_regs(16'h1000 * (chain + 1) + 16'h044, 1);
    swapped = last_data[0][0] != old_parity[0];
    if (!swapped) begin
      fail($sformatf("chain %0d kept its tables at a strobe with its shadow complete", chain));
    end
    settle_strobe(chain, swapped, old_epoch, old_parity, table_i, table_q);
    if (swapped) begin
      for (int k = 0; k < K; k++) begin
        shadow_i[chain][k] = epoch_i[chain][old_epoch][k];
        shadow_q[chain][k] = epoch_q[chain][old_epoch][k];
      end
      shadow_complete[chain] = 0;
      shadow_mask[chain] = 0;
      shadow_known[chain] = 1'b1;
    end
    tx_advance(chain);
  endtask

  // CHAIN_STATUS reads against a strobe swept over the edge at which they sample the chain. The chain's status
  // word loads only at edges that are not half edges, so a read shows the bank select as it stood after a half
  // edge, and the last swap that it shows took effect at a half edge (an even distance from T).
  task automatic run_status_sampling();
    bit seen;
    longint swap_edge;
    longint last_seen;
    longint first_unseen;
    $display("cycle %0d: strobe swept over CHAIN_STATUS reads", cycle);
    for (int c = 0; c < 4; c++) begin
      last_seen = -1000;
      first_unseen = 1000;
      for (int offset = STATUS_SWEEP_FIRST; offset <= STATUS_SWEEP_LAST; offset++) begin
        status_trial(c, offset, seen, swap_edge);
        if (seen && swap_edge > last_seen) last_seen = swap_edge;
        if (!seen && swap_edge < first_unseen) first_unseen = swap_edge;
      end
      if (first_unseen < last_seen) begin
        fail($sformatf("chain %0d CHAIN_STATUS shows a swap at T+%0d but not one at T+%0d", c, last_seen,
                       first_unseen));
      end else if (first_unseen != last_seen + 1) begin
        fail($sformatf("bench: chain %0d sweep found no edge between shown and not shown swaps", c));
      end else if (last_seen[0]) begin
        fail($sformatf("chain %0d CHAIN_STATUS shows a swap that took effect at T+%0d, which is not a half edge",
                       c, last_seen));
      end else begin
        $display("  chain %0d: CHAIN_STATUS read shows a swap at T+%0d, not one at T+%0d", c, last_seen,
                 first_unseen);
      end
    end
  endtask

  // Slot strobe at a planned distance from the quarter edge that transfers a WINDOW header
  task automatic flag_trial(int chain, int gap);
    int table_i [K];
    int table_q [K];
    longint transfer;
    longint measured;
    random_table(table_i, table_q, 30000);
    load_table(chain, table_i, table_q, 1'b1);

    // The host launches a queued word at the next quarter edge, and the block takes it one quarter later
    transfer = last_quarter_cycle + 4 * ((56 + (gap < 0 ? -gap : 0)) / 4);
    strobe_cycle = transfer + gap;
    while (cycle < transfer - 8) begin
      cycles(1);
    end
    tagged_transfer = -1;
    cfg_words.push_back({OP_WINDOW, 4'h0, 8'h00, 16'h0000});
    cfg_tags.push_back(1);
    wait_idle(4000);
    expect_status(ST_OK);
    while (cycle <= strobe_cycle + 1) begin
      cycles(1);
    end

    // Check the flag of the chain that swapped
    measured = strobe_cycle - tagged_transfer;
    read_regs(16'h0001, 1);
    if (last_data[0][4 + chain]) begin
      $display("  strobe %0d cycles from the WINDOW header: chain %0d statistics valid", measured, chain);
    end else begin
      $display("  strobe %0d cycles from the WINDOW header: chain %0d statistics not valid", measured, chain);
    end
    if (last_data[0][4 + chain] != (measured < -STROBE_GUARD)) begin
      fail($sformatf("chain %0d statistics valid %0d after a swap %0d cycles from the WINDOW header", chain,
                     last_data[0][4 + chain], measured));
    end
    wait_window_closed();
  endtask

  // Statistics valid flags against swaps before, during and after a window
  task automatic run_stale_flags();
    int gaps [10] = '{-48, -34, -33, -32, -31, -16, -1, 0, 1, 8};
    int table_i [K];
    int table_q [K];
    $display("cycle %0d: strobe around the WINDOW header, statistics valid flags", cycle);
    write_reg(16'h0002, 32'd16);
    foreach (gaps[n]) begin
      flag_trial(n % 4, gaps[n]);
    end

    // A swap inside a window, and one after it
    $display("cycle %0d: swaps inside and after a window", cycle);
    write_reg(16'h0002, 32'd1500);
    cycles(48);
    open_window();
    read_regs(16'h0001, 1);
    random_table(table_i, table_q, 30000);
    load_table(1, table_i, table_q, 1'b1);
    strobe();
    read_regs(16'h0001, 1);
    if (last_data[0][4 + 1] || !last_data[0][4 + 2]) begin
      fail($sformatf("STATUS %02x after chain 1 swapped inside a window", last_data[0][7:0]));
    end
    wait_window_closed();
    random_table(table_i, table_q, 30000);
    load_table(2, table_i, table_q, 1'b1);
    strobe();
    read_regs(16'h0001, 1);
    if (last_data[0][4 + 2]) begin
      fail($sformatf("STATUS %02x after chain 2 swapped after a window", last_data[0][7:0]));
    end
  endtask

  // Tables by chain as the host wrote them: the last one loaded into the shadow, and the one in use
  int written_i [4][K];
  int written_q [4][K];
  int in_use_i [4][K];
  int in_use_q [4][K];
  int bank_uses [4][2];

  // Read a chain's shadow or active table and compare the chosen knots with a table that the host wrote
  task automatic check_table(int chain, bit shadow, int table_i [K], int table_q [K], int knots);
    string which;
    which = shadow ? "shadow" : "active";
    read_regs(16'h1000 * (chain + 1) + (shadow ? 16'h080 : 16'h000), 2 * K);
    if (last_data.size() != 2 * K) begin
      fail($sformatf("chain %0d %s table read returned %0d words", chain, which, last_data.size()));
      return;
    end
    for (int k = 0; k < K; k++) begin
      if ((knots >> k) & 1) begin
        if (last_data[2 * k] != 32'(table_i[k]) || last_data[2 * k + 1] != 32'(table_q[k])) begin
          fail($sformatf("chain %0d %s knot %0d read %08x %08x, written %08x %08x", chain, which, k,
                         last_data[2 * k], last_data[2 * k + 1], 32'(table_i[k]), 32'(table_q[k])));
        end
      end
    end
  endtask

  // Load a full table into a chain's shadow, read it back, then commit it
  task automatic load_checked(int chain);
    int table_i [K];
    int table_q [K];
    random_table(table_i, table_q, 40000);
    load_table(chain, table_i, table_q, 1'b0);
    written_i[chain] = table_i;
    written_q[chain] = table_q;
    check_table(chain, 1'b1, table_i, table_q, (1 << K) - 1);
    write_reg(16'h1000 * (chain + 1) + 16'h040, 32'h1);
  endtask

  // After a strobe: each chain that swapped puts its loaded table in use; read back every status and active table
  task automatic check_in_use(bit swapping [4]);
    for (int c = 0; c < 4; c++) begin
      if (swapping[c]) begin
        in_use_i[c] = written_i[c];
        in_use_q[c] = written_q[c];
        bank_uses[c][active_parity[c]]++;
      end
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
      check_table(c, 1'b0, in_use_i[c], in_use_q[c], (1 << K) - 1);
    end
  endtask

  // Full loads into three chains and a partial one into the fourth, which the strobe leaves as it is
  task automatic swap_round(int round);
    int held;
    int knot;
    string how;
    int table_i [K];
    int table_q [K];
    logic [31:0] values [$];
    bit swapping [4];
    held = round % 4;
    knot = (5 * round + 3) % K;
    how = "a write after the commit to";
    if (round % 2 == 0) begin
      how = "a commit without";
    end
    $display("cycle %0d: round %0d, chain %0d left incomplete by %s knot %0d", cycle, round, held, how, knot);
    for (int c = 0; c < 4; c++) begin
      if (c != held) begin
        load_checked(c);
        continue;
      end

      // Every knot but one, then a commit that is ignored
      if (round % 2 == 0) begin
        random_table(table_i, table_q, 40000);
        for (int part = 0; part < 2; part++) begin
          values.delete();
          for (int k = 0; k < K; k++) begin
            if ((part == 0 && k < knot) || (part == 1 && k > knot)) begin
              values.push_back(32'(table_i[k]));
              values.push_back(32'(table_q[k]));
            end
          end
          if (values.size() > 0) begin
            write_regs(16'h1000 * (c + 1) + 16'(part == 0 ? 0 : 2 * (knot + 1)), values);
          end
        end
        write_reg(16'h1000 * (c + 1) + 16'h040, 32'h1);
        check_table(c, 1'b1, table_i, table_q, ((1 << K) - 1) & ~(1 << knot));
        written_i[c] = table_i;
        written_q[c] = table_q;
        continue;
      end

      // A full table and its commit, then one knot written again
      load_checked(c);
      values.delete();
      written_i[c][knot] = GAIN_UNITY - written_i[c][knot] / 2;
      written_q[c][knot] = -written_q[c][knot];
      values.push_back(32'(written_i[c][knot]));
      values.push_back(32'(written_q[c][knot]));
      write_regs(16'h1000 * (c + 1) + 16'(2 * knot), values);
      check_table(c, 1'b1, written_i[c], written_q[c], (1 << K) - 1);
    end
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
      swapping[c] = shadow_complete[c] == 1;
    end
    strobe();
    check_in_use(swapping);

    // The strobe leaves the incomplete shadow as it was
    read_regs(16'h1000 * (held + 1) + 16'h080, 2 * K);
  endtask

  // The next load of one chain starts as a strobe swaps its complete shadow in, offset cycles from the predicted
  // transfer of its first KNOT_Q word; the other chains swap their complete shadows at the same strobe
  task automatic meeting_step(int target, int offset, output bit swapped, output longint gap);
    int next_i [K];
    int next_q [K];
    int old_epoch;
    int old_parity;
    logic [31:0] words [$];
    bit swapping [4];

    // Complete shadow tables everywhere, read back before the strobe
    for (int c = 0; c < 4; c++) begin
      if (shadow_complete[c] == 1) begin
        check_table(c, 1'b1, written_i[c], written_q[c], (1 << K) - 1);
      end else begin
        load_checked(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
      swapping[c] = c != target;
    end

    // The target's next table and its commit, tagged at the first KNOT_Q word
    old_epoch = active_epoch[target];
    old_parity = active_parity[target];
    random_table(next_i, next_q, 40000);
    words.push_back({OP_WRITE, 4'h0, 8'(2 * K), 16'(16'h1000 * (target + 1))});
    for (int k = 0; k < K; k++) begin
      words.push_back(32'(next_i[k]));
      words.push_back(32'(next_q[k]));
    end
    words.push_back({OP_WRITE, 4'h0, 8'h01, 16'(16'h1000 * (target + 1) + 16'h040)});
    words.push_back(32'h1);
    strobe_ambiguous[target] = 1'b1;
    strobe_offset = offset;
    strobe_armed = 1'b1;
    tagged_transfer = -1;
    foreach (words[n]) begin
      cfg_words.push_back(words[n]);
      cfg_tags.push_back(n == 2);
    end
    wait_idle(4000);
    while (cycle <= strobe_cycle + 2) begin
      cycles(1);
    end
    gap = strobe_cycle - tagged_transfer;

    // Whether or not it swapped, the target's shadow now holds the whole new table and is complete
    read_regs(16'h1000 * (target + 1) + 16'h044, 1);
    swapped = last_data[0][0] != old_parity[0];
    if (!last_data[0][1]) begin
      fail($sformatf("chain %0d shadow not complete after a full load and commit met by a strobe at gap %0d",
                     target, gap));
    end
    settle_strobe(target, swapped, old_epoch, old_parity, written_i[target], written_q[target]);
    tx_advance(target);
    swapping[target] = swapped;
    check_in_use(swapping);
    written_i[target] = next_i;
    written_q[target] = next_q;
    check_table(target, 1'b1, next_i, next_q, (1 << K) - 1);
  endtask

  task automatic run_swap_traffic();
    bit swapped;
    longint gap;
    string outcome;
    longint last_swap [4];
    longint first_keep [4];
    power_up_reset();
    for (int c = 0; c < 4; c++) begin
      settings(c, 0, 16, 32'h4000 + 32'h3000 * c);
      for (int k = 0; k < K; k++) begin
        in_use_i[c][k] = GAIN_UNITY;
        in_use_q[c][k] = 0;
      end
      bank_uses[c] = '{0, 0};
      tx_mode[c] = TX_RANDOM;
    end
    cycles(40);

    for (int round = 0; round < 4; round++) begin
      swap_round(round);
    end

    // Sweep the strobe over the first knot write of the next load. The last gap that still swaps is the cycle
    // in which the write meets the swap, and there the write must reach the new shadow, not the table in use.
    $display("cycle %0d: strobe swept over the first knot write of the next load", cycle);
    for (int c = 0; c < 4; c++) begin
      last_swap[c] = -1000;
      first_keep[c] = 1000;
    end
    for (int offset = 1; offset <= 8; offset++) begin
      for (int c = 0; c < 4; c++) begin
        meeting_step(c, offset, swapped, gap);
        outcome = "kept";
        if (swapped) begin
          outcome = "swapped";
        end
        $display("  chain %0d, strobe at gap %0d from its first KNOT_Q word: %s", c, gap, outcome);
        if (swapped && gap > last_swap[c]) last_swap[c] = gap;
        if (!swapped && gap < first_keep[c]) first_keep[c] = gap;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (first_keep[c] < last_swap[c]) begin
        fail($sformatf("chain %0d strobe outcome not monotonic in its gap to the first knot write", c));
      end else if (first_keep[c] != last_swap[c] + 1) begin
        fail($sformatf("bench: chain %0d sweep found no strobe in the cycle of the first knot write", c));
      end else begin
        $display("  chain %0d: write and swap meet at gap %0d", c, last_swap[c]);
      end
    end

    // One last swap of every table, then the count of swaps into each bank
    for (int c = 0; c < 4; c++) begin
      if (shadow_complete[c] != 1) begin
        load_checked(c);
      end
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
    end
    strobe();
    check_in_use('{1'b1, 1'b1, 1'b1, 1'b1});
    for (int c = 0; c < 4; c++) begin
      $display("chain %0d: bank 0 loaded and put in use %0d times, bank 1 %0d times", c, bank_uses[c][0],
               bank_uses[c][1]);
      if (bank_uses[c][0] < 2 || bank_uses[c][1] < 2) begin
        fail($sformatf("bench: chain %0d put bank 0 in use %0d times and bank 1 %0d times, not twice each", c,
                       bank_uses[c][0], bank_uses[c][1]));
      end
    end
    final_status();
  endtask

  task automatic run_packets();
    logic [31:0] words [$];
    logic [31:0] values [$];
    int table_i [K];
    int table_q [K];
    power_up_reset();
    host_gaps = 1'b1;
    host_backpressure = 1'b1;
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_SPARSE;
      orx_mode[c] = ORX_LOOP;
      loop_gain[c][0] = 30000;
      loop_gain[c][1] = 4000 * c;
    end
    check_registers();

    // Reserved bits and field widths
    $display("cycle %0d: register widths", cycle);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
    end
    cycles(2 * LATENCY);
    write_reg(16'h0002, 32'hFFFF_FFFF);
    values = '{32'h3E4C_CCCD, 32'hBC23_D70A, 32'h4049_0FDB, 32'h0000_0001, 32'hFF80_0000};
    write_regs(16'h0003, values);
    read_regs(16'h0003, 5);
    write_reg(16'h1041, 32'h0000_001F);
    write_reg(16'h2041, 32'h0000_0025);
    write_reg(16'h3042, 32'hFFFF_FFE3);
    write_reg(16'h4043, 32'h1234_5678);
    check_registers();
    values.delete();
    values.push_back(32'd3);
    values.push_back(32'd16);
    values.push_back(32'h8000);
    for (int c = 0; c < 4; c++) begin
      write_regs(16'h1000 * (c + 1) + 16'h041, values);
      orx_delay[c] = 3;
    end
    write_reg(16'h0002, 32'd3000);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_SPARSE;
    end

    // Bad opcodes, count 0 and bad addresses; WRITE data is still taken
    $display("cycle %0d: bad opcodes and addresses", cycle);
    words = '{32'h0000_0000};
    command(words);
    words = '{32'h5003_0001};
    command(words);
    words = '{32'hF000_0002};
    command(words);
    words = '{32'h1000_0002};
    command(words);
    words = '{32'h2000_1041};
    command(words);
    words = '{32'h2001_000A};
    command(words);
    words = '{32'h2003_0008};
    command(words);
    words = '{32'h2001_5000};
    command(words);
    words = '{32'h2001_1045};
    command(words);
    words = '{32'h2001_1000 + 2 * K};
    command(words);
    words = '{32'h1001_6000, 32'h1234_5678};
    command(words);
    words = '{{OP_WRITE, 4'h0, 8'h02, 16'h2045}, 32'h4321, 32'h0};
    command(words);
    read_regs(16'h2043, 1);
    read_regs(16'h0000, 1);

    // Writes to read-only registers are taken and ignored
    $display("cycle %0d: writes to read-only registers", cycle);
    values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    write_regs(16'h0000, values);
    expect_status(ST_OK);
    write_regs(16'h0008, values);
    expect_status(ST_OK);
    write_reg(16'h3044, 32'hFFFF_FFFF);
    expect_status(ST_OK);
    write_regs(16'h2080, values);
    expect_status(ST_OK);
    write_regs(16'h41FE, values);
    expect_status(ST_OK);
    read_regs(16'h0000, 10);
    read_regs(16'h3044, 1);
    read_regs(16'h2080, 2);
    read_regs(16'h41FC, 4);

    // KNOT_I is held in one register for every knot and chain
    $display("cycle %0d: shared KNOT_I register", cycle);
    write_reg(16'h1004, 32'h0001_2345);
    write_reg(16'h300B, 32'h0003_FFF0);
    read_regs(16'h308A, 2);
    write_reg(16'h4000 + 16'(2 * K - 1), 32'h0000_7777);
    read_regs(16'h4080 + 16'(2 * K - 2), 2);

    // A bad WRITE changes nothing, even the knots inside its range
    $display("cycle %0d: bad knot write, then KNOT_I without KNOT_Q", cycle);
    random_table(table_i, table_q, 50000);
    values.delete();
    for (int k = 0; k < K - 1; k++) begin
      values.push_back(32'(table_i[k]));
      values.push_back(32'(table_q[k]));
    end
    write_regs(16'h1000, values);
    values.delete();
    values.push_back(32'(table_i[K - 1]));
    values.push_back(32'(table_q[K - 1]));
    values.push_back(32'h1);
    values.push_back(32'h2);
    write_regs(16'h1000 + 16'(2 * K - 2), values);
    expect_status(ST_BAD_ADDRESS);
    write_reg(16'h1040, 32'h1);
    read_regs(16'h1044, 1);
    strobe();

    // KNOT_I is held until KNOT_Q, across packets and a commit
    write_reg(16'h1000 + 16'(2 * K - 2), 32'h0002_0005);
    write_reg(16'h1040, 32'h1);
    read_regs(16'h1044, 1);
    strobe();
    write_reg(16'h1000 + 16'(2 * K - 2), 32'hABC1_2345);
    write_reg(16'h1000 + 16'(2 * K - 1), 32'hFFFE_0001);
    write_reg(16'h1040, 32'h1);
    read_regs(16'h1044, 1);
    strobe();
    read_regs(16'h1000, 2 * K);
    read_regs(16'h1044, 1);

    // Requests that meet an open window; the count field of REFIT and WINDOW takes no data
    $display("cycle %0d: requests during a window", cycle);
    open_window();
    cycles(100);
    words = '{{OP_REFIT, 4'h0, 8'h00, 16'h000F}};
    command(words);
    expect_status(ST_BUSY);
    words = '{{OP_REFIT, 4'h0, 8'h05, 16'h000F}, {OP_READ, 4'h0, 8'h01, 16'h0000}};
    command(words);
    words = '{{OP_WINDOW, 4'h0, 8'h02, 16'h0000}, {OP_READ, 4'h0, 8'h01, 16'h0002}};
    command(words);
    read_regs(16'h1100, 8);
    expect_status(ST_BUSY);
    read_regs(16'h0001, 1);
    read_regs(16'h0009, 1);
    read_regs(16'h2041, 3);
    read_regs(16'h1044, 1);
    cycles(200);
    open_window();
    cycles(40);
    read_regs(16'h3043, 1);
    expect_status(ST_OK);
    read_regs(16'h41FE, 2);
    expect_status(ST_BUSY);
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
    end
    read_regs(16'h11FF, 1);
    read_regs(16'h2100, 255);
    check_registers();
    final_status();
  endtask

  // Each reset alone in mid-traffic, and the first access after it
  task automatic run_resets();
    int table_i [K];
    int table_q [K];
    logic [31:0] words [$];
    logic [31:0] values [$];
    power_up_reset();
    for (int c = 0; c < 4; c++) begin
      settings(c, 4 + c, 15, 32'h7000 + 32'h1000 * c);
      orx_delay[c] = 4 + c;
      loop_gain[c][0] = 28000;
      loop_gain[c][1] = -6000 + 4000 * c;
      loop_gain[c][2] = -2000;
      random_table(table_i, table_q, 20000);
      load_table(c, table_i, table_q, 1'b1);
    end
    strobe();
    values = '{32'd777, 32'h3E00_0000, 32'h3A00_0000, 32'h3F00_0000, 32'h3500_0000, 32'h3B00_0000};
    write_regs(16'h0002, values);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    cycles(60);

    // clk_dp reset in mid-load of chain 2, at its minimum length
    $display("cycle %0d: rst_dp_n alone, in mid-load and mid-packet", cycle);
    random_table(table_i, table_q, 20000);
    words.delete();
    words.push_back({OP_WRITE, 4'h0, 8'(2 * K), 16'h3000});
    for (int k = 0; k < K; k++) begin
      words.push_back(32'(table_i[k]));
      words.push_back(32'(table_q[k]));
    end
    send(words);
    while (cmd_remaining != 2 * K - 16) begin
      cycles(1);
    end
    pulse_resets(2, 0, 0);
    first_access();
    check_registers();
    read_regs(16'h3044, 1);
    strobe();
    read_regs(16'h3044, 1);
    cycles(40);

    // clk_dp reset in mid-window
    $display("cycle %0d: rst_dp_n alone, in mid-window", cycle);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
    end
    cycles(2 * LATENCY);
    for (int c = 0; c < 4; c++) begin
      settings(c, 4 + c, 15, 32'h7000 + 32'h1000 * c);
      tx_mode[c] = TX_RANDOM;
      orx_mode[c] = ORX_LOOP;
    end
    write_reg(16'h0002, 32'd2000);
    open_window();
    cycles(300);
    pulse_resets(3, 0, 0);
    first_access();
    read_regs(16'h0001, 1);
    check_bins(1);

    // WINDOW as the first command after rst_dp_n, with no strobe near: every flag is set
    $display("cycle %0d: rst_dp_n alone, then WINDOW as the first command", cycle);
    cycles(2 * STROBE_GUARD);
    pulse_resets(2, 0, 0);
    open_window();
    wait_window_closed();
    read_regs(16'h0001, 1);
    if (last_data[0][7:4] != 4'hF) begin
      fail($sformatf("STATUS statistics valid %x after the first window after rst_dp_n, expected f", last_data[0][7:4]));
    end

    // Swaps a few cycles before rst_dp_n: the reset clears the record of them, so WINDOW as the first command
    // sets every flag although the strobe lies within 32 cycles of its header
    $display("cycle %0d: swaps just before rst_dp_n, then WINDOW as the first command", cycle);
    for (int c = 0; c < 4; c++) begin
      random_table(table_i, table_q, 20000);
      load_table(c, table_i, table_q, 1'b1);
    end
    strobe();
    cycles(8);
    pulse_resets(2, 0, 0);
    tagged_transfer = -1;
    cfg_words.push_back({OP_WINDOW, 4'h0, 8'h00, 16'h0000});
    cfg_tags.push_back(1);
    wait_idle(4000);
    expect_status(ST_OK);
    if (tagged_transfer - strobe_cycle > STROBE_GUARD) begin
      fail($sformatf("bench: WINDOW header taken %0d cycles after the strobe", tagged_transfer - strobe_cycle));
    end
    wait_window_closed();
    read_regs(16'h0001, 1);
    if (last_data[0][7:4] != 4'hF) begin
      fail($sformatf("STATUS statistics valid %x after swaps and rst_dp_n, then a window, expected f",
                     last_data[0][7:4]));
    end

    // clk_half reset in mid-window: window closed, bins zero, then a window at once
    $display("cycle %0d: rst_half_n alone, in mid-window", cycle);
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_IDLE;
    end
    cycles(2 * LATENCY);
    for (int c = 0; c < 4; c++) begin
      settings(c, 4 + c, 15, 32'h7000 + 32'h1000 * c);
      tx_mode[c] = TX_RANDOM;
    end
    write_reg(16'h0002, 32'd2000);
    open_window();
    cycles(300);
    rst_half_n = 1'b0;
    cycles(2);
    read_regs(16'h0001, 1);
    words = '{{OP_WINDOW, 4'h0, 8'h00, 16'h0000}};
    command(words);
    expect_status(ST_BUSY);
    read_regs(16'h2100, 4);
    expect_status(ST_BUSY);
    rst_half_n = 1'b1;
    read_regs(16'h1100, 255);
    read_regs(16'h0001, 1);
    write_reg(16'h0002, 32'd40);
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      check_bins(c);
    end

    // clk_qtr reset in mid-packet of a table load
    $display("cycle %0d: rst_qtr_n alone, in mid-packet and mid-load", cycle);
    values = '{32'd555, 32'h3E00_0000};
    write_regs(16'h0002, values);
    random_table(table_i, table_q, 20000);
    words.delete();
    words.push_back({OP_WRITE, 4'h0, 8'(2 * K), 16'h2000});
    for (int k = 0; k < K; k++) begin
      words.push_back(32'(table_i[k]));
      words.push_back(32'(table_q[k]));
    end
    send(words);
    while (cmd_remaining != 2 * K - 10) begin
      cycles(1);
    end
    rst_qtr_n = 1'b0;
    cycles(1);
    words = '{{OP_READ, 4'h0, 8'h01, 16'h0000}};
    send(words);
    cycles(7);
    rst_qtr_n = 1'b1;
    wait_idle(64);
    check_registers();
    read_regs(16'h2044, 1);
    strobe();
    read_regs(16'h2044, 1);
    write_reg(16'h2001, 32'h0000_1234);
    read_regs(16'h2080, 2);
    random_table(table_i, table_q, 20000);
    load_table(1, table_i, table_q, 1'b1);
    strobe();
    read_regs(16'h2000, 2 * K);

    // clk_qtr reset in mid-refit: nothing is handed over
    $display("cycle %0d: rst_qtr_n alone, in mid-refit", cycle);
    write_reg(16'h0002, 32'd400);
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      orx_mode[c] = ORX_IDLE;
    end
    words = '{{OP_REFIT, 4'h0, 8'h00, 16'h000F}};
    send(words);
    while (refit_header_cycle < 0) begin
      cycles(1);
    end
    cycles(160);
    pulse_resets(0, 0, 8);
    first_access();
    check_registers();
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
    end
    strobe();
    cycles(40);

    // clk_half reset while the fitter reads the bins, then later in a refit
    half_reset_in_refit(8, 1'b1);
    half_reset_in_refit(1100, 1'b0);
    half_reset_in_refit(2300, 1'b0);
    half_reset_in_refit(2380, 1'b0);
    half_reset_in_refit(2420, 1'b0);
    cycles(40);
    final_status();
  endtask

  // rst_dp_n taken at a single edge after swaps of every chain, swept over the edges after the strobe. A
  // minimum-length pulse whose ends are taken late and early leaves the synchronizer output low at one edge only,
  // and that edge must reset the block as any longer reset does. A pulse of one cycle gives exactly that here,
  // because the pins change well away from the clk_dp edges. Valid TX samples run throughout, so the samples
  // dropped at each end of the pulse and the swapped and unity tables on either side are checked edge by edge.
  task automatic run_reset_edge();
    int table_i [K];
    int table_q [K];
    longint first;
    power_up_reset();
    for (int c = 0; c < 4; c++) begin
      tx_mode[c] = TX_RANDOM;
    end
    for (int delay = 1; delay <= 11; delay++) begin
      $display("cycle %0d: swaps, then rst_dp_n taken at one edge %0d cycles after the strobe", cycle, delay + 1);
      for (int c = 0; c < 4; c++) begin
        random_table(table_i, table_q, 20000);
        load_table(c, table_i, table_q, 1'b1);
      end
      strobe();
      cycles(delay);
      first = cycle + 1;
      pulse_resets(1, 0, 0);

      // The hold request holds the dividers at E4 and E5, and neither held edge nor the restart edge E6, the
      // first divided edge after them, is marked
      while (cycle < first + 4) begin
        cycles(1);
        if (cycle >= first + 2 && (half_phase || qtr_phase)) begin
          fail({$sformatf("half_phase %0d and qtr_phase %0d after E%0d of rst_dp_n taken at one edge (E1 = cycle %0d), ",
                          half_phase, qtr_phase, cycle - first + 1, first),
                cycle == first + 4 ? "which marks the first divided edge after the restart" :
                                     "which marks an edge at which the dividers are held"});
        end
      end

      // WINDOW as the first command sets every flag, although the strobe lies within 32 cycles of its header
      tagged_transfer = -1;
      cfg_words.push_back({OP_WINDOW, 4'h0, 8'h00, 16'h0000});
      cfg_tags.push_back(1);
      wait_idle(4000);
      expect_status(ST_OK);
      if (tagged_transfer - strobe_cycle > STROBE_GUARD) begin
        fail($sformatf("bench: WINDOW header taken %0d cycles after the strobe", tagged_transfer - strobe_cycle));
      end
      wait_window_closed();
      read_regs(16'h0001, 1);
      if (last_data[0][7:4] != 4'hF) begin
        fail($sformatf("STATUS statistics valid %x after swaps and rst_dp_n taken at one edge, expected f",
                       last_data[0][7:4]));
      end
    end
    final_status();
    run_restart_transfer();
  endtask

  // rst_dp_n at its minimum length, falling in the cycle after a quarter edge at which the stream has a word
  // waiting. cfg_ready and rpt_valid are 0 from E3 of the assertion, which is E1 of the release, until
  // stream_open opens them at E10 of the release, so they are 0 at the restart edge E5, which is not marked, and
  // at the quarter edge E9.
  task automatic restart_trial(bit report);
    longint rise;
    if (cycle != last_quarter_cycle || (report ? !(rpt_valid && rpt_ready) : !(cfg_valid && cfg_ready))) begin
      fail("bench: the reset does not meet a waiting word just after a quarter edge");
    end
    rise = cycle + 3;
    pulse_resets(2, 0, 0);
    while (cycle < rise + 8) begin
      cycles(1);
      if (cycle == rise + 3 && (report ? !rpt_ready : !cfg_valid)) begin
        fail("bench: the host no longer offers its side of the handshake at the restart edge");
      end
      if (cfg_ready || rpt_valid) begin
        fail($sformatf("cfg_ready %0d and rpt_valid %0d after E%0d of the rst_dp_n release (cycle %0d), seen at E%0d, %s",
                       cfg_ready, rpt_valid, cycle - rise + 1, cycle, cycle - rise + 2,
                       "where the clk_qtr domain is in reset (restart edge E5, quarter edge E9)"));
      end
    end
  endtask

  // The restart edge after rst_dp_n meets a knot load in mid-packet, then a READ report in mid-report
  task automatic run_restart_transfer();
    int table_i [K];
    int table_q [K];
    logic [31:0] words [$];
    power_up_reset();

    $display("cycle %0d: rst_dp_n with a data word of a load of chain 1 waiting", cycle);
    random_table(table_i, table_q, 20000);
    words.push_back({OP_WRITE, 4'h0, 8'(2 * K), 16'h2000});
    for (int k = 0; k < K; k++) begin
      words.push_back(32'(table_i[k]));
      words.push_back(32'(table_q[k]));
    end
    send(words);
    while (!(cycle == last_quarter_cycle && cmd_remaining > 0 && cmd_remaining < 2 * K - 4 && cfg_valid
             && cfg_ready)) begin
      cycles(1);
    end
    restart_trial(1'b0);
    first_access();
    read_regs(16'h2044, 1);
    read_regs(16'h2080, 2 * K);

    $display("cycle %0d: rst_dp_n with a READ report word offered and taken", cycle);
    words = '{{OP_READ, 4'h0, 8'(2 * K), 16'h2080}};
    send(words);
    while (!(cycle == last_quarter_cycle && rpt_remaining > 0 && rpt_remaining < 2 * K - 4 && rpt_valid
             && rpt_ready)) begin
      cycles(1);
    end
    restart_trial(1'b1);
    first_access();
    read_regs(16'h0000, 10);
    read_regs(16'h2000, 2 * K);
    final_status();
  endtask

  // rst_half_n at its minimum length, a given count of clk_qtr cycles after the REFIT header
  task automatic half_reset_in_refit(int delay, bit reading_bins);
    int table_i [K];
    int table_q [K];
    logic [31:0] words [$];
    int code;
    $display("cycle %0d: rst_half_n alone, %0d clk_qtr cycles into a refit", cycle, delay);

    // Known, incomplete shadow tables, and a window of valid statistics
    for (int c = 0; c < 4; c++) begin
      random_table(table_i, table_q, 20000);
      load_table(c, table_i, table_q, 1'b0);
      orx_mode[c] = ORX_LOOP;
    end
    write_reg(16'h0002, 32'd400);
    open_window();
    wait_window_closed();
    for (int c = 0; c < 4; c++) begin
      orx_mode[c] = ORX_IDLE;
    end
    read_regs(16'h0001, 1);

    // The reset lands at a point off the clk_dp edges
    words = '{{OP_REFIT, 4'h0, 8'h00, 16'h000F}};
    refit_header_cycle = -1;
    send(words);
    while (refit_header_cycle < 0) begin
      cycles(1);
    end
    while (cycle < refit_header_cycle + 4 * delay) begin
      cycles(1);
    end
    reset_delay_ns = 0.3 - drive_ns;
    pulse_resets(0, 4, 0);
    reset_delay_ns = 0.0;
    wait_idle(40000);
    expect_status(ST_OK);

    // Expect code 0 from chains handed over before the reset, and 5 from the others
    read_regs(16'h0009, 1);
    for (int c = 0; c < 4; c++) begin
      code = int'(last_data[0][4*c +: 4]);
      if (reading_bins && code != 5) begin
        fail($sformatf("chain %0d fit code %0d after rst_half_n while the fitter read the bins, expected 5", c, code));
      end else if (code != 0 && code != 5) begin
        fail($sformatf("chain %0d fit code %0d after rst_half_n in a refit, expected 0 or 5", c, code));
      end
      if (code == 0) begin
        shadow_complete[c] = 1;
        shadow_known[c] = 1'b0;
        shadow_mask[c] = (1 << K) - 1;
      end
    end
    $display("  FIT_STATUS %04x, refit of %0d clk_qtr cycles", last_data[0][15:0], refit_qtr_cycles);
    fit_status_reg = last_data[0][15:0];
    fit_status_known = 1'b1;
    for (int c = 0; c < 4; c++) begin
      read_regs(16'h1000 * (c + 1) + 16'h044, 1);
      read_regs(16'h1000 * (c + 1) + 16'h080, 2 * K);
      read_regs(16'h1000 * (c + 1), 2 * K);
    end
    strobe();
    for (int c = 0; c < 4; c++) begin
      if (!epoch_known[c][active_epoch[c]]) begin
        learn_active_table(c);
      end
    end
  endtask

  // Name an edge by its distance from the header's transfer T
  function automatic string from_transfer(longint distance);
    return distance == 0 ? "T" : $sformatf("T%s%0d", distance < 0 ? "-" : "+", distance < 0 ? -distance : distance);
  endfunction

  // One command whose header transfer is known ahead, with rst_half_n moved offset edges from that transfer
  task automatic half_check_trial(logic [31:0] header, bit falling, int offset);
    longint transfer;
    longint load;
    logic [7:0] expected;
    string name;
    string level;
    name = header[31:28] == OP_WINDOW ? "WINDOW" : "bin READ";

    // Hold the pin low from well before the command when it is to rise
    if (!falling) begin
      rst_half_n = 1'b0;
      cycles(16);
    end

    // Predict the transfer from the launch of the header, and move the pin
    tagged_transfer = -1;
    cfg_words.push_back(header);
    cfg_tags.push_back(1);
    while (!(cfg_valid && cfg_tags.size() > 0 && cfg_tags[0] == 1)) begin
      cycles(1);
    end
    transfer = cycle + 4;
    while (cycle < transfer + offset) begin
      cycles(1);
    end
    rst_half_n = !falling;
    wait_idle(400);
    if (tagged_transfer != transfer) begin
      fail($sformatf("bench: header taken at cycle %0d, predicted %0d", tagged_transfer, transfer));
    end

    // half_rst_n takes the pin at E3, or at E4 when E3 is a half edge, and the check reads it at transfer + 4
    load = transfer + offset + 3;
    if ((load - transfer) % 2 == 0) begin
      load++;
    end
    expected = (falling == (load <= transfer + 3)) ? ST_BUSY : ST_OK;
    $display("cycle %0d: %s taken at T = cycle %0d, rst_half_n %s after %s, half_rst_n follows at %s, status %0d",
             cycle, name, transfer, falling ? "falls" : "rises", from_transfer(offset), from_transfer(load - transfer),
             last_header[15:8]);
    if (last_header[15:8] != expected) begin
      level = expected == ST_BUSY ? "low" : "high";
      fail($sformatf("%s status %0d, expected %0d with half_rst_n %s at the check edge T+4", name, last_header[15:8],
                     expected, level));
    end

    // Release the pin and let any window run out
    rst_half_n = 1'b1;
    cycles(24);
    wait_window_closed();
    read_regs(16'h0001, 1);
  endtask

  // WINDOW and bin READ against a rst_half_n that changes around the check edge
  task automatic run_half_check();
    logic [31:0] headers [2];
    power_up_reset();
    write_reg(16'h0002, 32'd64);
    headers[0] = {OP_WINDOW, 4'h0, 8'h00, 16'h0000};
    headers[1] = {OP_READ, 4'h0, 8'h04, 16'h1100};
    foreach (headers[n]) begin
      for (int falling = 1; falling >= 0; falling--) begin
        for (int offset = -4; offset <= 3; offset++) begin
          half_check_trial(headers[n], falling[0], offset);
        end
      end
    end
    check_bins(0);
    final_status();
  endtask

  // Minimum-length resets, alone and together, swept over a clk_qtr period
  task automatic run_reset_sweep();
    int table_i [K];
    int table_q [K];
    logic [31:0] words [$];
    logic [31:0] values [$];
    int chain;
    int which;
    longint crossing;

    // Power-up from a random state with rst_dp_n alone, at its minimum length
    start_up();
    pulse_resets(2, 0, 0);
    first_access();
    check_registers();
    for (int c = 0; c < 4; c++) begin
      orx_delay[c] = 0;
      loop_gain[c][0] = 25000;
      loop_gain[c][1] = 3000 * c;
    end

    for (int trial = 0; trial < 32; trial++) begin
      which = trial / 8;
      chain = trial % 4;

      // Random state: settings, a partial load, traffic
      for (int c = 0; c < 4; c++) begin
        tx_mode[c] = TX_IDLE;
      end
      cycles(2 * LATENCY);
      settings(chain, 0, 10 + int'(rnd() % 8), 32'h6000 + (rnd() % 32'h4000));
      for (int c = 0; c < 4; c++) begin
        orx_delay[c] = loop_delay_reg[c];
        tx_mode[c] = TX_SPARSE;
        orx_mode[c] = ORX_LOOP;
      end
      values = '{32'(100 + rnd() % 400), 32'(32'h3D00_0000 + rnd() % 32'h0100_0000)};
      write_regs(16'h0002, values);
      random_table(table_i, table_q, 30000);

      // The crossing: a knot write (qtr to dp), or a window start (qtr to half)
      words.delete();
      if (which == 1) begin
        words.push_back({OP_WINDOW, 4'h0, 8'h00, 16'h0000});
      end else begin
        words.push_back({OP_WRITE, 4'h0, 8'h02, 16'(16'h1000 * (chain + 1) + 16'h006)});
        words.push_back(32'(table_i[3]));
        words.push_back(32'(table_q[3]));
      end
      tagged_transfer = -1;
      foreach (words[n]) begin
        cfg_words.push_back(words[n]);
        cfg_tags.push_back(n == words.size() - 1);
      end
      while (tagged_transfer < 0) begin
        cycles(1);
      end
      crossing = tagged_transfer;
      while (cycle < crossing + (trial % 8)) begin
        cycles(1);
      end
      case (which)
        0: pulse_resets(2, 0, 0);
        1: pulse_resets(0, 4, 0);
        2: pulse_resets(0, 0, 8);
        default: pulse_resets(2, 4, 8);
      endcase
      $display("cycle %0d: trial %0d, %s reset %0d cycles after the crossing word", cycle, trial,
               which == 0 ? "clk_dp" : which == 1 ? "clk_half" : which == 2 ? "clk_qtr" : "every",
               trial % 8);
      first_access();

      // What the reset leaves
      if (which != 1 && shadow_complete[chain] == 0) begin
        shadow_known[chain] = 1'b0;
      end
      read_regs(16'h0000, 10);
      read_regs(16'h1000 * (chain + 1) + 16'h041, 4);
      if (which == 1 || which == 3) begin
        check_bins(chain);
      end
      load_table(chain, table_i, table_q, 1'b1);
      strobe();
      read_regs(16'h1000 * (chain + 1), 2 * K);
    end

    // Each reset off the clk_dp edges, in mid-load and mid-report
    for (int trial = 0; trial < 18; trial++) begin
      off_edge_trial(trial / 6, trial % 6, trial % 4, (trial % 2) ? 0.65 : 0.30);
    end
    for (int c = 0; c < 4; c++) begin
      orx_mode[c] = ORX_IDLE;
    end
    final_status();
  endtask

  // One reset pin falls between clk_dp edges during a table load, and the load is whole or not complete
  task automatic off_edge_trial(int which, int point, int chain, real offset_ns);
    int table_i [K];
    int table_q [K];
    logic [31:0] words [$];
    int tag_word [5] = '{3, 2 * K, 2 * K + 1, 2 * K + 2, 2 * K + 2};
    int tag_delay [5] = '{2, 1, 0, 0, 5};
    bit complete;
    string names [3] = '{"rst_dp_n", "rst_half_n", "rst_qtr_n"};

    // Start from a shadow table that is not complete
    read_regs(16'h1000 * (chain + 1) + 16'h044, 1);
    if (last_data[0][1]) begin
      strobe();
    end
    random_table(table_i, table_q, 30000);
    words.push_back({OP_WRITE, 4'h0, 8'(2 * K), 16'(16'h1000 * (chain + 1))});
    for (int k = 0; k < K; k++) begin
      words.push_back(32'(table_i[k]));
      words.push_back(32'(table_q[k]));
    end
    words.push_back({OP_WRITE, 4'h0, 8'h01, 16'(16'h1000 * (chain + 1) + 16'h040)});
    words.push_back(32'h1);
    if (point == 5) begin
      words.push_back({OP_READ, 4'h0, 8'(2 * K), 16'(16'h1000 * (chain + 1))});
    end

    // Wait for the chosen word, or for the middle of the READ report
    tagged_transfer = -1;
    foreach (words[n]) begin
      cfg_words.push_back(words[n]);
      cfg_tags.push_back(point < 5 && n == tag_word[point]);
    end
    if (point < 5) begin
      while (tagged_transfer < 0) begin
        cycles(1);
      end
      while (cycle < tagged_transfer + tag_delay[point]) begin
        cycles(1);
      end
    end else begin
      while (!(rpt_remaining == K && exp_header.size() == 0)) begin
        cycles(1);
      end
    end
    $display("cycle %0d: %s falls %0.2f ns after the edge, %s", cycle, names[which], offset_ns,
             point == 5 ? "in mid-report" : $sformatf("%0d cycles after load word %0d", tag_delay[point],
             tag_word[point]));
    reset_delay_ns = offset_ns - drive_ns;
    case (which)
      0: pulse_resets(2, 0, 0);
      1: pulse_resets(0, 4, 0);
      default: pulse_resets(0, 0, 8);
    endcase
    reset_delay_ns = 0.0;
    wait_idle(4000);
    first_access();

    // Accept a complete shadow table only when it is the whole new one
    if (which == 2) begin
      shadow_complete[chain] = 2;
    end
    read_regs(16'h1000 * (chain + 1) + 16'h044, 1);
    complete = last_data[0][1];
    if (which == 2) begin
      read_regs(16'h1000 * (chain + 1) + 16'h080, 2 * K);
      if (complete) begin
        for (int k = 0; k < K; k++) begin
          if (sext(longint'(last_data[2 * k]), 18) != table_i[k] || sext(longint'(last_data[2 * k + 1]), 18) != table_q[k]) begin
            fail($sformatf("chain %0d shadow complete after %s in mid-load, knot %0d (%0d, %0d) not the loaded (%0d, %0d)",
                           chain, names[which], k, sext(longint'(last_data[2 * k]), 18),
                           sext(longint'(last_data[2 * k + 1]), 18), table_i[k], table_q[k]));
          end
          shadow_i[chain][k] = table_i[k];
          shadow_q[chain][k] = table_q[k];
        end
        shadow_known[chain] = 1'b1;
        shadow_mask[chain] = (1 << K) - 1;
      end
      shadow_complete[chain] = complete;
    end
    strobe();
    read_regs(16'h1000 * (chain + 1), 2 * K);
    read_regs(16'h1000 * (chain + 1) + 16'h044, 1);
  endtask

  // Main sequence
  // Give each run its own process. Verilator compiles a process as one routine, and one routine holding
  // every run took minutes to compile.
  string runs [12] = '{"workload", "fitter", "loop_delay", "accumulators", "strobe", "swap_traffic", "packets", "resets",
                       "reset_sweep", "fit_parameters", "half_check", "reset_edge"};
  bit started = 1'b0;

  initial begin
    int seed;
    for (int c = 0; c < 4; c++) begin
      tx_in_data[c] = '0;
      tx_in_valid[c] = 1'b0;
      orx_data[c] = '0;
      orx_valid[c] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    reset_model_start();
    if ($value$plusargs("seed=%d", seed)) begin
      prng_state = prng_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    if (!(test_name inside {runs})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    $display("run %s starts", test_name);
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fitter") begin
      run_fitter();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "loop_delay") begin
      run_loop_delay();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "accumulators") begin
      run_accumulators();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "strobe") begin
      run_strobe();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "swap_traffic") begin
      run_swap_traffic();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "packets") begin
      run_packets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fit_parameters") begin
      run_fit_parameters();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "half_check") begin
      run_half_check();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_edge") begin
      run_reset_edge();
      finish_run();
    end
  end

endmodule

// Load words at CHAIN_STATUS in the chain

module m99_chain_miter
  import rcal_pkg::*;
#(
  parameter logic [7:0] EXTRA_ADDRESS = LD_STATUS
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slot_strobe,
  input  logic [15:0]             read_level,
  input  logic [NUM_KNOTS-1:0]    readback_select0,
  input  logic [NUM_KNOTS-1:0]    readback_select1,
  input  logic                    original_valid,
  input  logic [7:0]              original_addr,
  input  logic [2*GAIN_BITS-1:0]  original_data,
  input  logic                    mutant_valid,
  input  logic [7:0]              mutant_addr,
  input  logic [2*GAIN_BITS-1:0]  mutant_data
);

  // Copy a of the settings and table takes the original load words, copy b
  // those of the mutant: the same words, and more addressed to CHAIN_STATUS
  // (EXTRA_ADDRESS). Between words the address and data lines of the two may
  // differ, since the loader's registers keep the last word they took.
  logic                          knot_write [2];
  logic [KNOT_BITS-1:0]          knot_select [2];
  logic [2*GAIN_BITS-1:0]        knot_data [2];
  logic                          commit [2];
  logic [4:0]                    loop_delay [2];
  logic [4:0]                    stat_shift [2];
  logic [15:0]                   power_scale [2];
  logic signed [GAIN_BITS-1:0]   base_i [2];
  logic signed [GAIN_BITS-1:0]   base_q [2];
  logic signed [GAIN_BITS-1:0]   upper_i [2];
  logic signed [GAIN_BITS-1:0]   upper_q [2];
  logic [2*GAIN_BITS-1:0]        readback_knot [2];
  logic                          active_bank [2];
  logic                          next_active [2];
  logic                          shadow_complete [2];

  rcal_chain_settings settings_a (
    .clk (clk), .rst_n (rst_n),
    .ld_valid (original_valid), .ld_addr (original_addr), .ld_data (original_data),
    .knot_write (knot_write[0]), .knot_select (knot_select[0]), .knot_data (knot_data[0]), .commit (commit[0]),
    .loop_delay (loop_delay[0]), .stat_shift (stat_shift[0]), .power_scale (power_scale[0])
  );

  rcal_chain_settings settings_b (
    .clk (clk), .rst_n (rst_n),
    .ld_valid (mutant_valid), .ld_addr (mutant_addr), .ld_data (mutant_data),
    .knot_write (knot_write[1]), .knot_select (knot_select[1]), .knot_data (knot_data[1]), .commit (commit[1]),
    .loop_delay (loop_delay[1]), .stat_shift (stat_shift[1]), .power_scale (power_scale[1])
  );

  rcal_knot_table table_a (
    .clk (clk), .rst_n (rst_n), .slot_strobe (slot_strobe),
    .knot_write (knot_write[0]), .knot_select (knot_select[0]), .knot_data (knot_data[0]), .commit (commit[0]),
    .read_level (read_level), .base_i (base_i[0]), .base_q (base_q[0]), .upper_i (upper_i[0]), .upper_q (upper_q[0]),
    .readback_select0 (readback_select0), .readback_select1 (readback_select1), .readback_knot (readback_knot[0]),
    .active_bank (active_bank[0]), .next_active (next_active[0]), .shadow_complete (shadow_complete[0])
  );

  rcal_knot_table table_b (
    .clk (clk), .rst_n (rst_n), .slot_strobe (slot_strobe),
    .knot_write (knot_write[1]), .knot_select (knot_select[1]), .knot_data (knot_data[1]), .commit (commit[1]),
    .read_level (read_level), .base_i (base_i[1]), .base_q (base_q[1]), .upper_i (upper_i[1]), .upper_q (upper_q[1]),
    .readback_select0 (readback_select0), .readback_select1 (readback_select1), .readback_knot (readback_knot[1]),
    .active_bank (active_bank[1]), .next_active (next_active[1]), .shadow_complete (shadow_complete[1])
  );

  // Start both copies with two reset edges, after which the registers that
  // the reset leaves alone hold values taken from reset state.
  logic [1:0] edges = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges == 2'd2;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // relate the load words
  always_comb begin
    if (original_valid) begin
      assume (mutant_valid && mutant_addr == original_addr && mutant_data == original_data);
    end
    if (mutant_valid && !original_valid) begin
      assume (mutant_addr == EXTRA_ADDRESS);
    end
  end

  // The outputs that the rest of the chain reads are equal, and so is the
  // state behind them. A write or a decoded word is the same word in both.
  always_comb begin
    if (started) begin
      assert (loop_delay[0] == loop_delay[1] && stat_shift[0] == stat_shift[1] && power_scale[0] == power_scale[1]);
      assert (base_i[0] == base_i[1] && base_q[0] == base_q[1] && upper_i[0] == upper_i[1] && upper_q[0] == upper_q[1]);
      assert (readback_knot[0] == readback_knot[1]);
      assert (active_bank[0] == active_bank[1] && next_active[0] == next_active[1]
              && shadow_complete[0] == shadow_complete[1]);

      assert (knot_write[0] == knot_write[1] && commit[0] == commit[1]);
      assert (!knot_write[0] || (knot_select[0] == knot_select[1] && knot_data[0] == knot_data[1]));
      assert (!settings_a.load_valid || (settings_b.load_valid && settings_a.load_address == settings_b.load_address
                                         && settings_a.load_data == settings_b.load_data));
      assert (!settings_b.load_valid || settings_a.load_valid || settings_b.load_address == EXTRA_ADDRESS);
      assert (settings_a.write_loop_delay == settings_b.write_loop_delay
              && settings_a.write_stat_shift == settings_b.write_stat_shift
              && settings_a.write_power_scale == settings_b.write_power_scale);
      assert (!(settings_a.write_loop_delay || settings_a.write_stat_shift || settings_a.write_power_scale)
              || knot_data[0] == knot_data[1]);

      assert (table_a.strobe_delay == table_b.strobe_delay && table_a.written == table_b.written);
      assert (table_a.write0 == table_b.write0 && table_a.write1 == table_b.write1);
      assert ((table_a.write0 == '0 && table_a.write1 == '0) || table_a.write_data == table_b.write_data);
      assert (table_a.bank0 == table_b.bank0 && table_a.bank1 == table_b.bank1);
    end
  end

endmodule

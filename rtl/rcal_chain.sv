// Transmit chain partition

module rcal_chain
  import rcal_pkg::*;
(
  input  logic                          clk_dp,
  input  logic                          rst_dp_n,
  input  logic                          rst_half_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [CHAIN_SCAN_CHAINS-1:0]  scan_in,
  output logic [CHAIN_SCAN_CHAINS-1:0]  scan_out,

  input  logic [31:0]                   tx_in_data,
  input  logic                          tx_in_valid,
  output logic [31:0]                   tx_out_data,
  output logic                          tx_out_valid,

  input  logic [31:0]                   orx_data,
  input  logic                          orx_valid,
  input  logic                          slot_strobe,

  output logic                          stat_valid,
  output logic [BIN_BITS-1:0]           stat_bin,
  output logic [CORR_RECORD_BITS-1:0]   stat_corr_re,
  output logic [CORR_RECORD_BITS-1:0]   stat_corr_im,
  output logic [POWER_RECORD_BITS-1:0]  stat_power,

  input  logic                          ld_valid,
  input  logic [7:0]                    ld_addr,
  input  logic [2*GAIN_BITS-1:0]        ld_data,
  input  logic [7:0]                    ld_raddr,

  output logic [2*GAIN_BITS-1:0]        sts_rdata,
  output logic [4:0]                    sts_shift,
  output logic                          sts_active_bank,
  output logic                          sts_shadow_complete,
  output logic                          sts_half_phase
);

  logic                         clk_half;
  logic                         dp_reset_n;
  logic                         half_state;
  logic                         knot_write;
  logic [KNOT_BITS-1:0]         knot_select;
  logic [2*GAIN_BITS-1:0]       knot_data;
  logic                         commit;
  logic [4:0]                   loop_delay;
  logic [4:0]                   stat_shift;
  logic [15:0]                  power_scale;
  logic [15:0]                  level;
  logic [31:0]                  reference_data;
  logic [BIN_BITS-1:0]          reference_bin;
  logic                         reference_valid;
  logic signed [GAIN_BITS-1:0]  base_i;
  logic signed [GAIN_BITS-1:0]  base_q;
  logic signed [GAIN_BITS-1:0]  upper_i;
  logic signed [GAIN_BITS-1:0]  upper_q;
  logic [NUM_KNOTS-1:0]         readback_select0;
  logic [NUM_KNOTS-1:0]         readback_select1;
  logic                         next_active;
  logic [2*GAIN_BITS-1:0]       readback_knot;
  logic                         active_bank;
  logic                         shadow_complete;

  // register the clk_dp reset at the port
  // The top drives rst_dp_n one edge ahead of its own divider reset, so this
  // register and the top's divider reset load the same value on the same edge.
  always_ff @(posedge clk_dp) begin
    dp_reset_n <= rst_dp_n;
  end

  // clocks
  rcal_clock_div2 u_divider (
    .clk_dp      (clk_dp),
    .rst_dp_n    (dp_reset_n),
    .test_mode   (test_mode),
    .clk_half    (clk_half),
    .half_state  (half_state)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

  // load words and settings
  rcal_chain_settings u_settings (
    .clk          (clk_dp),
    .rst_n        (dp_reset_n),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .knot_write   (knot_write),
    .knot_select  (knot_select),
    .knot_data    (knot_data),
    .commit       (commit),
    .loop_delay   (loop_delay),
    .stat_shift   (stat_shift),
    .power_scale  (power_scale)
  );

  assign sts_shift = stat_shift;

  // knot table
  rcal_knot_table u_table (
    .clk              (clk_dp),
    .rst_n            (dp_reset_n),
    .slot_strobe      (slot_strobe),
    .knot_write       (knot_write),
    .knot_select      (knot_select),
    .knot_data        (knot_data),
    .commit           (commit),
    .read_level       (level),
    .base_i           (base_i),
    .base_q           (base_q),
    .upper_i          (upper_i),
    .upper_q          (upper_q),
    .readback_select0 (readback_select0),
    .readback_select1 (readback_select1),
    .readback_knot    (readback_knot),
    .active_bank      (active_bank),
    .next_active      (next_active),
    .shadow_complete  (shadow_complete)
  );

  // TX path
  rcal_tx_path u_tx (
    .clk             (clk_dp),
    .rst_n           (dp_reset_n),
    .tx_in_data      (tx_in_data),
    .tx_in_valid     (tx_in_valid),
    .tx_out_data     (tx_out_data),
    .tx_out_valid    (tx_out_valid),
    .reference_data  (reference_data),
    .reference_bin   (reference_bin),
    .reference_valid (reference_valid),
    .power_scale     (power_scale),
    .level           (level),
    .base_i          (base_i),
    .base_q          (base_q),
    .upper_i         (upper_i),
    .upper_q         (upper_q)
  );

  // statistics
  rcal_stat_front u_stat (
    .clk_dp          (clk_dp),
    .clk_half        (clk_half),
    .rst_dp_n        (dp_reset_n),
    .rst_half_n      (rst_half_n),
    .half_state      (half_state),
    .reference_data  (reference_data),
    .reference_bin   (reference_bin),
    .reference_valid (reference_valid),
    .orx_data        (orx_data),
    .orx_valid       (orx_valid),
    .loop_delay      (loop_delay),
    .stat_shift      (stat_shift),
    .stat_valid      (stat_valid),
    .stat_bin        (stat_bin),
    .stat_corr_re    (stat_corr_re),
    .stat_corr_im    (stat_corr_im),
    .stat_power      (stat_power)
  );

  // status
  rcal_chain_status u_status (
    .clk                  (clk_dp),
    .rst_n                (dp_reset_n),
    .half_state           (half_state),
    .ld_raddr             (ld_raddr),
    .readback_select0     (readback_select0),
    .readback_select1     (readback_select1),
    .readback_knot        (readback_knot),
    .active_bank          (active_bank),
    .next_active          (next_active),
    .shadow_complete      (shadow_complete),
    .loop_delay           (loop_delay),
    .stat_shift           (stat_shift),
    .power_scale          (power_scale),
    .sts_rdata            (sts_rdata),
    .sts_active_bank      (sts_active_bank),
    .sts_shadow_complete  (sts_shadow_complete),
    .sts_half_phase       (sts_half_phase)
  );

endmodule

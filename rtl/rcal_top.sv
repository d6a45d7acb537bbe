// fellbach-rcal top level

module rcal_top
  import rcal_pkg::*;
(
  input  logic                   clk_dp,
  input  logic                   scan_clk,
  input  logic                   rst_dp_n,
  input  logic                   rst_half_n,
  input  logic                   rst_qtr_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out,

  input  logic [31:0]            tx_in0_data,
  input  logic                   tx_in0_valid,
  input  logic [31:0]            tx_in1_data,
  input  logic                   tx_in1_valid,
  input  logic [31:0]            tx_in2_data,
  input  logic                   tx_in2_valid,
  input  logic [31:0]            tx_in3_data,
  input  logic                   tx_in3_valid,

  output logic [31:0]            tx_out0_data,
  output logic                   tx_out0_valid,
  output logic [31:0]            tx_out1_data,
  output logic                   tx_out1_valid,
  output logic [31:0]            tx_out2_data,
  output logic                   tx_out2_valid,
  output logic [31:0]            tx_out3_data,
  output logic                   tx_out3_valid,

  input  logic [31:0]            orx0_data,
  input  logic                   orx0_valid,
  input  logic [31:0]            orx1_data,
  input  logic                   orx1_valid,
  input  logic [31:0]            orx2_data,
  input  logic                   orx2_valid,
  input  logic [31:0]            orx3_data,
  input  logic                   orx3_valid,

  input  logic                   slot_strobe,

  input  logic [31:0]            cfg_data,
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  output logic [31:0]            rpt_data,
  output logic                   rpt_valid,
  input  logic                   rpt_ready,

  output logic                   half_phase,
  output logic                   qtr_phase
);

  // clocks and resets
  logic                               clk_root;
  logic                               clk_half;
  logic                               clk_qtr;
  logic                               half_state;
  logic                               qtr_state;
  logic                               divider_rst_n;
  logic                               chain_rst_dp_n;
  logic                               half_rst_n;
  logic                               qtr_rst_n;
  logic                               stream_enable;
  logic                               stream_open;
  logic                               phase_error;
  logic                               chain_strobe;

  // chain side
  logic [3:0][31:0]                   orx_pin_data;
  logic [3:0]                         orx_pin_valid;
  logic [3:0][31:0]                   orx_data;
  logic [3:0]                         orx_valid;
  logic [3:0]                         stat_valid;
  logic [3:0][BIN_BITS-1:0]           stat_bin;
  logic [3:0][POWER_RECORD_BITS-1:0]  stat_power;
  logic [3:0]                         ld_valid;
  logic [7:0]                         ld_addr;
  logic [2*GAIN_BITS-1:0]             ld_data;
  logic [7:0]                         ld_raddr;
  logic [3:0][2*GAIN_BITS-1:0]        sts_rdata;
  logic [3:0][4:0]                    sts_shift;
  logic [3:0]                         sts_active_bank;
  logic [3:0]                         sts_half_phase;

  // The records' sign bits above the 32-bit sums and the chains' shadow
  // complete bits (read through sts_rdata) are not used. The top's own scan
  // ports are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][CORR_RECORD_BITS-1:0]   stat_corr_re;
  logic [3:0][CORR_RECORD_BITS-1:0]   stat_corr_im;
  logic [3:0]                         sts_shadow_complete;
  logic [TOP_SCAN_CHAINS-1:0]         top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // window and accumulators
  logic                               window_start;
  logic [COUNT_BITS-1:0]              window_length;
  logic                               window_active;
  logic                               window_clear;
  logic                               count_enable;
  logic                               stats_intact;
  logic [3:0]                         recent_swap;
  logic [3:0]                         stats_valid;
  logic                               bin_read_enable;
  logic [BIN_BITS-1:0]                bin_read;
  logic [3:0][127:0]                  bin_data;
  logic [127:0]                       acc_rd_data;

  // packet handler
  logic                               refit_mode;
  logic                               packet_load_valid;
  logic [1:0]                         packet_load_chain;
  logic [7:0]                         packet_load_addr;
  logic [2*GAIN_BITS-1:0]             packet_load_data;
  logic [1:0]                         packet_read_chain;
  logic [7:0]                         packet_read_addr;
  logic                               packet_bin_enable;
  logic [BIN_BITS-1:0]                packet_bin;
  logic [2*GAIN_BITS-1:0]             chain_read_data;

  // fitter
  logic                               fit_start;
  logic [3:0]                         fit_mask;
  logic [31:0]                        lambda;
  logic [31:0]                        mu;
  logic [31:0]                        gain;
  logic [31:0]                        pivot_floor;
  logic [31:0]                        h_floor;
  logic                               fit_busy;
  logic [15:0]                        fit_status;
  logic                               acc_rd_en;
  logic [1:0]                         acc_rd_chain;
  logic [BIN_BITS-1:0]                acc_rd_bin;
  logic [1:0]                         tbl_rd_chain;
  logic [KNOT_BITS-1:0]               tbl_rd_knot;
  logic                               ld_req_valid;
  logic                               ld_req_ready;
  logic [1:0]                         ld_req_chain;
  logic [7:0]                         ld_req_addr;
  logic [2*GAIN_BITS-1:0]             ld_req_data;

  // clocks, resets and phase outputs
  rcal_clock_reset u_clock_reset (
    .clk_dp           (clk_dp),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .rst_dp_n         (rst_dp_n),
    .rst_half_n       (rst_half_n),
    .rst_qtr_n        (rst_qtr_n),
    .chain_half_phase (sts_half_phase),
    .clk_root         (clk_root),
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .half_state       (half_state),
    .qtr_state        (qtr_state),
    .divider_rst_n    (divider_rst_n),
    .chain_rst_dp_n   (chain_rst_dp_n),
    .half_rst_n       (half_rst_n),
    .qtr_rst_n        (qtr_rst_n),
    .stream_enable    (stream_enable),
    .stream_open      (stream_open),
    .half_phase       (half_phase),
    .qtr_phase        (qtr_phase),
    .phase_error      (phase_error)
  );

  // slot strobe and swap tracking
  rcal_strobe_pipe u_strobe_pipe (
    .clk_dp            (clk_root),
    .rst_dp_n          (divider_rst_n),
    .half_state        (half_state),
    .slot_strobe       (slot_strobe),
    .chain_strobe      (chain_strobe),
    .chain_active_bank (sts_active_bank),
    .recent_swap       (recent_swap)
  );

  // scan ports
  assign top_scan_in = scan_in[SCAN_PORTS-1:4*CHAIN_SCAN_CHAINS];
  assign scan_out[SCAN_PORTS-1:4*CHAIN_SCAN_CHAINS] = '0;

  // ORX pins
  assign orx_pin_data = {orx3_data, orx2_data, orx1_data, orx0_data};
  assign orx_pin_valid = {orx3_valid, orx2_valid, orx1_valid, orx0_valid};

  // chain 0
  rcal_orx_capture u_orx_capture0 (
    .clk_half      (clk_half),
    .rst_half_n    (half_rst_n),
    .orx_pin_data  (orx_pin_data[0]),
    .orx_pin_valid (orx_pin_valid[0]),
    .orx_data      (orx_data[0]),
    .orx_valid     (orx_valid[0])
  );

  rcal_chain u_chain0 (
    .clk_dp              (clk_root),
    .rst_dp_n            (chain_rst_dp_n),
    .rst_half_n          (half_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .tx_in_data          (tx_in0_data),
    .tx_in_valid         (tx_in0_valid),
    .tx_out_data         (tx_out0_data),
    .tx_out_valid        (tx_out0_valid),
    .orx_data            (orx_data[0]),
    .orx_valid           (orx_valid[0]),
    .slot_strobe         (chain_strobe),
    .stat_valid          (stat_valid[0]),
    .stat_bin            (stat_bin[0]),
    .stat_corr_re        (stat_corr_re[0]),
    .stat_corr_im        (stat_corr_im[0]),
    .stat_power          (stat_power[0]),
    .ld_valid            (ld_valid[0]),
    .ld_addr             (ld_addr),
    .ld_data             (ld_data),
    .ld_raddr            (ld_raddr),
    .sts_rdata           (sts_rdata[0]),
    .sts_shift           (sts_shift[0]),
    .sts_active_bank     (sts_active_bank[0]),
    .sts_shadow_complete (sts_shadow_complete[0]),
    .sts_half_phase      (sts_half_phase[0])
  );

  rcal_accumulator u_accumulator0 (
    .clk_half     (clk_half),
    .rst_half_n   (half_rst_n),
    .count_enable (count_enable),
    .window_clear (window_clear),
    .stat_valid   (stat_valid[0]),
    .stat_bin     (stat_bin[0]),
    .stat_corr_re (stat_corr_re[0][CORR_SUM_BITS-1:0]),
    .stat_corr_im (stat_corr_im[0][CORR_SUM_BITS-1:0]),
    .stat_power   (stat_power[0]),
    .read_enable  (bin_read_enable),
    .read_bin     (bin_read),
    .bin_data     (bin_data[0])
  );

  // chain 1
  rcal_orx_capture u_orx_capture1 (
    .clk_half      (clk_half),
    .rst_half_n    (half_rst_n),
    .orx_pin_data  (orx_pin_data[1]),
    .orx_pin_valid (orx_pin_valid[1]),
    .orx_data      (orx_data[1]),
    .orx_valid     (orx_valid[1])
  );

  rcal_chain u_chain1 (
    .clk_dp              (clk_root),
    .rst_dp_n            (chain_rst_dp_n),
    .rst_half_n          (half_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .tx_in_data          (tx_in1_data),
    .tx_in_valid         (tx_in1_valid),
    .tx_out_data         (tx_out1_data),
    .tx_out_valid        (tx_out1_valid),
    .orx_data            (orx_data[1]),
    .orx_valid           (orx_valid[1]),
    .slot_strobe         (chain_strobe),
    .stat_valid          (stat_valid[1]),
    .stat_bin            (stat_bin[1]),
    .stat_corr_re        (stat_corr_re[1]),
    .stat_corr_im        (stat_corr_im[1]),
    .stat_power          (stat_power[1]),
    .ld_valid            (ld_valid[1]),
    .ld_addr             (ld_addr),
    .ld_data             (ld_data),
    .ld_raddr            (ld_raddr),
    .sts_rdata           (sts_rdata[1]),
    .sts_shift           (sts_shift[1]),
    .sts_active_bank     (sts_active_bank[1]),
    .sts_shadow_complete (sts_shadow_complete[1]),
    .sts_half_phase      (sts_half_phase[1])
  );

  rcal_accumulator u_accumulator1 (
    .clk_half     (clk_half),
    .rst_half_n   (half_rst_n),
    .count_enable (count_enable),
    .window_clear (window_clear),
    .stat_valid   (stat_valid[1]),
    .stat_bin     (stat_bin[1]),
    .stat_corr_re (stat_corr_re[1][CORR_SUM_BITS-1:0]),
    .stat_corr_im (stat_corr_im[1][CORR_SUM_BITS-1:0]),
    .stat_power   (stat_power[1]),
    .read_enable  (bin_read_enable),
    .read_bin     (bin_read),
    .bin_data     (bin_data[1])
  );

  // chain 2
  rcal_orx_capture u_orx_capture2 (
    .clk_half      (clk_half),
    .rst_half_n    (half_rst_n),
    .orx_pin_data  (orx_pin_data[2]),
    .orx_pin_valid (orx_pin_valid[2]),
    .orx_data      (orx_data[2]),
    .orx_valid     (orx_valid[2])
  );

  rcal_chain u_chain2 (
    .clk_dp              (clk_root),
    .rst_dp_n            (chain_rst_dp_n),
    .rst_half_n          (half_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .tx_in_data          (tx_in2_data),
    .tx_in_valid         (tx_in2_valid),
    .tx_out_data         (tx_out2_data),
    .tx_out_valid        (tx_out2_valid),
    .orx_data            (orx_data[2]),
    .orx_valid           (orx_valid[2]),
    .slot_strobe         (chain_strobe),
    .stat_valid          (stat_valid[2]),
    .stat_bin            (stat_bin[2]),
    .stat_corr_re        (stat_corr_re[2]),
    .stat_corr_im        (stat_corr_im[2]),
    .stat_power          (stat_power[2]),
    .ld_valid            (ld_valid[2]),
    .ld_addr             (ld_addr),
    .ld_data             (ld_data),
    .ld_raddr            (ld_raddr),
    .sts_rdata           (sts_rdata[2]),
    .sts_shift           (sts_shift[2]),
    .sts_active_bank     (sts_active_bank[2]),
    .sts_shadow_complete (sts_shadow_complete[2]),
    .sts_half_phase      (sts_half_phase[2])
  );

  rcal_accumulator u_accumulator2 (
    .clk_half     (clk_half),
    .rst_half_n   (half_rst_n),
    .count_enable (count_enable),
    .window_clear (window_clear),
    .stat_valid   (stat_valid[2]),
    .stat_bin     (stat_bin[2]),
    .stat_corr_re (stat_corr_re[2][CORR_SUM_BITS-1:0]),
    .stat_corr_im (stat_corr_im[2][CORR_SUM_BITS-1:0]),
    .stat_power   (stat_power[2]),
    .read_enable  (bin_read_enable),
    .read_bin     (bin_read),
    .bin_data     (bin_data[2])
  );

  // chain 3
  rcal_orx_capture u_orx_capture3 (
    .clk_half      (clk_half),
    .rst_half_n    (half_rst_n),
    .orx_pin_data  (orx_pin_data[3]),
    .orx_pin_valid (orx_pin_valid[3]),
    .orx_data      (orx_data[3]),
    .orx_valid     (orx_valid[3])
  );

  rcal_chain u_chain3 (
    .clk_dp              (clk_root),
    .rst_dp_n            (chain_rst_dp_n),
    .rst_half_n          (half_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .tx_in_data          (tx_in3_data),
    .tx_in_valid         (tx_in3_valid),
    .tx_out_data         (tx_out3_data),
    .tx_out_valid        (tx_out3_valid),
    .orx_data            (orx_data[3]),
    .orx_valid           (orx_valid[3]),
    .slot_strobe         (chain_strobe),
    .stat_valid          (stat_valid[3]),
    .stat_bin            (stat_bin[3]),
    .stat_corr_re        (stat_corr_re[3]),
    .stat_corr_im        (stat_corr_im[3]),
    .stat_power          (stat_power[3]),
    .ld_valid            (ld_valid[3]),
    .ld_addr             (ld_addr),
    .ld_data             (ld_data),
    .ld_raddr            (ld_raddr),
    .sts_rdata           (sts_rdata[3]),
    .sts_shift           (sts_shift[3]),
    .sts_active_bank     (sts_active_bank[3]),
    .sts_shadow_complete (sts_shadow_complete[3]),
    .sts_half_phase      (sts_half_phase[3])
  );

  rcal_accumulator u_accumulator3 (
    .clk_half     (clk_half),
    .rst_half_n   (half_rst_n),
    .count_enable (count_enable),
    .window_clear (window_clear),
    .stat_valid   (stat_valid[3]),
    .stat_bin     (stat_bin[3]),
    .stat_corr_re (stat_corr_re[3][CORR_SUM_BITS-1:0]),
    .stat_corr_im (stat_corr_im[3][CORR_SUM_BITS-1:0]),
    .stat_power   (stat_power[3]),
    .read_enable  (bin_read_enable),
    .read_bin     (bin_read),
    .bin_data     (bin_data[3])
  );

  // window control
  rcal_window u_window (
    .clk_dp        (clk_root),
    .clk_half      (clk_half),
    .rst_half_n    (half_rst_n),
    .half_state    (half_state),
    .window_start  (window_start),
    .window_length (window_length),
    .chain_shift   (sts_shift),
    .window_active (window_active),
    .window_clear  (window_clear),
    .count_enable  (count_enable),
    .stats_intact  (stats_intact)
  );

  // accumulator reads
  rcal_bin_reader u_bin_reader (
    .clk_qtr       (clk_qtr),
    .refit_mode    (refit_mode),
    .fitter_enable (acc_rd_en),
    .fitter_chain  (acc_rd_chain),
    .fitter_bin    (acc_rd_bin),
    .packet_enable (packet_bin_enable),
    .packet_chain  (packet_read_chain),
    .packet_bin    (packet_bin),
    .read_enable   (bin_read_enable),
    .read_bin      (bin_read),
    .bin_data      (bin_data),
    .read_data     (acc_rd_data)
  );

  // table loader
  rcal_loader u_loader (
    .clk_dp            (clk_root),
    .clk_qtr           (clk_qtr),
    .rst_dp_n          (divider_rst_n),
    .rst_qtr_n         (qtr_rst_n),
    .half_state        (half_state),
    .qtr_state         (qtr_state),
    .refit_mode        (refit_mode),
    .packet_valid      (packet_load_valid),
    .packet_chain      (packet_load_chain),
    .packet_addr       (packet_load_addr),
    .packet_data       (packet_load_data),
    .packet_read_chain (packet_read_chain),
    .packet_read_addr  (packet_read_addr),
    .fitter_valid      (ld_req_valid),
    .fitter_ready      (ld_req_ready),
    .fitter_chain      (ld_req_chain),
    .fitter_addr       (ld_req_addr),
    .fitter_data       (ld_req_data),
    .table_chain       (tbl_rd_chain),
    .table_knot        (tbl_rd_knot),
    .read_data         (chain_read_data),
    .ld_valid          (ld_valid),
    .ld_addr           (ld_addr),
    .ld_data           (ld_data),
    .ld_raddr          (ld_raddr),
    .sts_rdata         (sts_rdata)
  );

  // packet handler and global registers
  rcal_packet u_packet (
    .clk_qtr        (clk_qtr),
    .rst_qtr_n      (qtr_rst_n),
    .stream_enable  (stream_enable),
    .stream_open    (stream_open),
    .cfg_data       (cfg_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .half_running   (half_rst_n),
    .window_active  (window_active),
    .phase_error    (phase_error),
    .window_start   (window_start),
    .window_length  (window_length),
    .recent_swap    (recent_swap),
    .stats_intact   (stats_intact),
    .stats_valid    (stats_valid),
    .refit_mode     (refit_mode),
    .fit_start      (fit_start),
    .fit_mask       (fit_mask),
    .lambda         (lambda),
    .mu             (mu),
    .gain           (gain),
    .pivot_floor    (pivot_floor),
    .h_floor        (h_floor),
    .fit_busy       (fit_busy),
    .fit_status     (fit_status),
    .fit_word_taken (ld_req_valid & ld_req_ready),
    .load_valid     (packet_load_valid),
    .load_chain     (packet_load_chain),
    .load_addr      (packet_load_addr),
    .load_data      (packet_load_data),
    .read_chain     (packet_read_chain),
    .read_addr      (packet_read_addr),
    .read_data      (chain_read_data),
    .bin_enable     (packet_bin_enable),
    .bin_read       (packet_bin),
    .bin_data       (acc_rd_data)
  );

  // fitter
  rcal_fitter u_fitter (
    .clk_qtr      (clk_qtr),
    .rst_qtr_n    (qtr_rst_n),
    .scan_en      (scan_en),
    .start        (fit_start),
    .chain_mask   (fit_mask),
    .stats_valid  (stats_valid),
    .lambda       (lambda),
    .mu           (mu),
    .gain         (gain),
    .pivot_floor  (pivot_floor),
    .h_floor      (h_floor),
    .busy         (fit_busy),
    .fit_status   (fit_status),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_chain (acc_rd_chain),
    .acc_rd_bin   (acc_rd_bin),
    .acc_rd_data  (acc_rd_data),
    .tbl_rd_chain (tbl_rd_chain),
    .tbl_rd_knot  (tbl_rd_knot),
    .tbl_rd_data  (chain_read_data),
    .ld_req_valid (ld_req_valid),
    .ld_req_ready (ld_req_ready),
    .ld_req_chain (ld_req_chain),
    .ld_req_addr  (ld_req_addr),
    .ld_req_data  (ld_req_data)
  );

endmodule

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

endmodule

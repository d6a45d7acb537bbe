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

endmodule

// Four-state reset check of rcal_top

`timescale 1ns/1ps

module rcal_fourstate_tb;

  localparam real PERIOD_NS = 0.8138;

  logic clk_dp = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_qtr_n = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic [31:0] tx_out_data [4];
  logic [3:0] tx_out_valid;
  logic cfg_ready;
  logic [31:0] rpt_data;
  logic rpt_valid;
  logic half_phase;
  logic qtr_phase;
  integer errors = 0;
  integer cycle;

  always #(PERIOD_NS / 2.0) clk_dp = ~clk_dp;

  // Every data input stays unknown through the whole run, so only the
  // resets, clocks and mode pins can bring the control outputs to a
  // known value.
  rcal_top dut (
    .clk_dp        (clk_dp),
    .scan_clk      (scan_clk),
    .rst_dp_n      (rst_dp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_in0_data   ('x),
    .tx_in0_valid  (1'b0),
    .tx_in1_data   ('x),
    .tx_in1_valid  (1'b0),
    .tx_in2_data   ('x),
    .tx_in2_valid  (1'b0),
    .tx_in3_data   ('x),
    .tx_in3_valid  (1'b0),
    .tx_out0_data  (tx_out_data[0]),
    .tx_out0_valid (tx_out_valid[0]),
    .tx_out1_data  (tx_out_data[1]),
    .tx_out1_valid (tx_out_valid[1]),
    .tx_out2_data  (tx_out_data[2]),
    .tx_out2_valid (tx_out_valid[2]),
    .tx_out3_data  (tx_out_data[3]),
    .tx_out3_valid (tx_out_valid[3]),
    .orx0_data     ('x),
    .orx0_valid    (1'b0),
    .orx1_data     ('x),
    .orx1_valid    (1'b0),
    .orx2_data     ('x),
    .orx2_valid    (1'b0),
    .orx3_data     ('x),
    .orx3_valid    (1'b0),
    .slot_strobe   (1'b0),
    .cfg_data      ('x),
    .cfg_valid     (1'b0),
    .cfg_ready     (cfg_ready),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b0),
    .half_phase    (half_phase),
    .qtr_phase     (qtr_phase)
  );

  // check one control output
  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("FAIL cycle %0d: %s is %b", cycle, name, value);
      errors = errors + 1;
    end
  endtask

  // With +no_reset the resets are never asserted, which must fail.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_dp_n = 1'b1;
      rst_half_n = 1'b1;
      rst_qtr_n = 1'b1;
      $display("fourstate: resets held inactive, data inputs unknown");
    end else begin
      $display("fourstate: resets asserted, data inputs unknown");
    end
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      @(posedge clk_dp);
    end

    #0.2;
    rst_dp_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    $display("fourstate: resets released");

    // allow the synchronizers, dividers and reset pipelines to settle
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(posedge clk_dp);
    end

    $display("fourstate: checking control outputs for 64 cycles");
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk_dp);
      check_known("tx_out0_valid", tx_out_valid[0]);
      check_known("tx_out1_valid", tx_out_valid[1]);
      check_known("tx_out2_valid", tx_out_valid[2]);
      check_known("tx_out3_valid", tx_out_valid[3]);
      check_known("cfg_ready", cfg_ready);
      check_known("rpt_valid", rpt_valid);
      check_known("half_phase", half_phase);
      check_known("qtr_phase", qtr_phase);
    end

    if (errors == 0) begin
      $display("fourstate: 1 passed, 0 failed");
    end else begin
      $display("fourstate: 0 passed, 1 failed (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule

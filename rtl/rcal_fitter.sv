// Floating-point table fitter

module rcal_fitter
  import rcal_pkg::*;
  import rcal_fitter_pkg::*;
(
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  // The fitter has no clock gate, so the test enable goes nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         start,
  input  logic [3:0]   chain_mask,
  input  logic [3:0]   stats_valid,
  input  logic [31:0]  lambda,
  input  logic [31:0]  mu,
  input  logic [31:0]  gain,
  input  logic [31:0]  pivot_floor,
  input  logic [31:0]  h_floor,
  output logic         busy,
  output logic [15:0]  fit_status,
  output logic         acc_rd_en,
  output logic [1:0]   acc_rd_chain,
  output logic [5:0]   acc_rd_bin,
  input  logic [127:0] acc_rd_data,
  output logic [1:0]   tbl_rd_chain,
  output logic [4:0]   tbl_rd_knot,
  input  logic [35:0]  tbl_rd_data,
  output logic         ld_req_valid,
  input  logic         ld_req_ready,
  output logic [1:0]   ld_req_chain,
  output logic [7:0]   ld_req_addr,
  output logic [35:0]  ld_req_data
);

  // parameters of a refit, the floors flushed like every operand
  logic        accept;
  logic [31:0] lambda_value;
  logic [31:0] mu_value;
  logic [31:0] gain_value;
  logic [31:0] pivot_value;
  logic [31:0] h_value;

  always_ff @(posedge clk_qtr) begin
    if (accept) begin
      lambda_value <= lambda;
      mu_value <= mu;
      gain_value <= gain;
      pivot_value <= pivot_floor[30:23] == 8'd0 ? {pivot_floor[31], 31'd0} : pivot_floor;
      h_value <= h_floor[30:23] == 8'd0 ? {h_floor[31], 31'd0} : h_floor;
    end
  end

  // sequencer and program
  logic [PC_BITS-1:0]     pc;
  flow_control_t          flow;
  operation_t             operation;
  logic                   running;
  logic                   slot;
  logic [INDEX_BITS-1:0]  index;
  logic [1:0]             chain [2];
  logic [1:0]             present;
  logic [2:0]             code [2];
  logic                   handover_start;
  logic [1:0]             send;
  logic                   handover_done;

  rcal_fitter_sequencer u_sequencer (
    .clk            (clk_qtr),
    .rst_n          (rst_qtr_n),
    .start          (start),
    .chain_mask     (chain_mask),
    .stats_valid    (stats_valid),
    .busy           (busy),
    .accept         (accept),
    .fit_status     (fit_status),
    .pc             (pc),
    .flow           (flow),
    .running        (running),
    .slot           (slot),
    .index          (index),
    .chain          (chain),
    .present        (present),
    .code           (code),
    .handover_start (handover_start),
    .send           (send),
    .handover_done  (handover_done)
  );

  rcal_fitter_program u_program (
    .pc        (pc),
    .flow      (flow),
    .operation (operation)
  );

  // decode
  logic             memory0_read;
  logic             memory1_read;
  logic [5:0]       memory0_address;
  logic [5:0]       memory1_address;
  lane0_operands_t  lane0;
  lane1_operands_t  lane1;
  writeback_t       writeback;
  logic             keep;
  check_t           reciprocal_check;
  logic             clear;
  logic             scale;
  logic             acc_scan;
  acc_field_t       acc_field;
  logic             acc_slot;
  logic             table_valid;
  logic             table_slot;
  logic [NUM_KNOTS-1:0] has_data [2];

  rcal_fitter_issue u_issue (
    .clk             (clk_qtr),
    .rst_n           (rst_qtr_n),
    .running         (running),
    .slot            (slot),
    .slot_chain      (chain[slot]),
    .slot_valid      (present[slot]),
    .index           (index),
    .operation       (operation),
    .has_data        (has_data),
    .memory0_read    (memory0_read),
    .memory1_read    (memory1_read),
    .memory0_address (memory0_address),
    .memory1_address (memory1_address),
    .lane0           (lane0),
    .lane1           (lane1),
    .writeback       (writeback),
    .keep            (keep),
    .reciprocal_check (reciprocal_check),
    .clear           (clear),
    .scale           (scale),
    .acc_rd_en       (acc_rd_en),
    .acc_rd_chain    (acc_rd_chain),
    .acc_rd_bin      (acc_rd_bin),
    .acc_scan        (acc_scan),
    .acc_field       (acc_field),
    .acc_slot        (acc_slot),
    .tbl_rd_chain    (tbl_rd_chain),
    .tbl_rd_knot     (tbl_rd_knot),
    .table_valid     (table_valid),
    .table_slot      (table_slot)
  );

  // bin sums and old knots
  logic [31:0] power [2];
  logic [31:0] corr_re [2];
  logic [31:0] corr_im [2];
  logic [31:0] table_re [2];
  logic [31:0] table_im [2];
  logic [31:0] last_re [2];
  logic [31:0] last_im [2];
  logic        empty;
  logic        empty_slot;

  rcal_fitter_inputs u_inputs (
    .clk          (clk_qtr),
    .rst_n        (rst_qtr_n),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_bin   (acc_rd_bin),
    .acc_scan     (acc_scan),
    .acc_field    (acc_field),
    .acc_slot     (acc_slot),
    .acc_rd_data  (acc_rd_data),
    .table_valid  (table_valid),
    .table_slot   (table_slot),
    .tbl_rd_data  (tbl_rd_data),
    .clear        (clear),
    .scale        (scale),
    .control_slot (writeback.slot),
    .power        (power),
    .corr_re      (corr_re),
    .corr_im      (corr_im),
    .table_re     (table_re),
    .table_im     (table_im),
    .last_re      (last_re),
    .last_im      (last_im),
    .has_data     (has_data),
    .empty        (empty),
    .empty_slot   (empty_slot)
  );

  // lanes
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic        write_enable0;
  logic [5:0]  write_address0;
  logic [63:0] write_data0;
  logic [63:0] write_mask0;
  logic        write_enable1;
  logic [5:0]  write_address1;
  logic [63:0] write_data1;
  logic [63:0] write_mask1;

  rcal_fitter_datapath u_datapath (
    .clk            (clk_qtr),
    .rst_n          (rst_qtr_n),
    .lane0          (lane0),
    .lane1          (lane1),
    .control        (writeback),
    .keep           (keep),
    .reciprocal_check (reciprocal_check),
    .clear          (clear),
    .lambda         (lambda_value),
    .mu             (mu_value),
    .gain           (gain_value),
    .pivot_floor    (pivot_value),
    .h_floor        (h_value),
    .power          (power),
    .corr_re        (corr_re),
    .corr_im        (corr_im),
    .table_re       (table_re),
    .table_im       (table_im),
    .last_re        (last_re),
    .last_im        (last_im),
    .empty          (empty),
    .empty_slot     (empty_slot),
    .read_data0     (read_data0),
    .read_data1     (read_data1),
    .write_enable0  (write_enable0),
    .write_address0 (write_address0),
    .write_data0    (write_data0),
    .write_mask0    (write_mask0),
    .write_enable1  (write_enable1),
    .write_address1 (write_address1),
    .write_data1    (write_data1),
    .write_mask1    (write_mask1),
    .code           (code)
  );

  // hand-over, which reads SRAM 0 only after the program has ended
  logic       handover_read;
  logic [5:0] handover_address;

  rcal_fitter_handover u_handover (
    .clk          (clk_qtr),
    .rst_n        (rst_qtr_n),
    .start        (handover_start),
    .chain        (chain),
    .send         (send),
    .done         (handover_done),
    .read_enable  (handover_read),
    .read_address (handover_address),
    .read_data    (read_data0),
    .ld_req_valid (ld_req_valid),
    .ld_req_ready (ld_req_ready),
    .ld_req_chain (ld_req_chain),
    .ld_req_addr  (ld_req_addr),
    .ld_req_data  (ld_req_data)
  );

  // Working set: knot k of slot 0 has its A0 and A1 in word k of SRAM 0
  // and its r in word k of SRAM 1, slot 1 from word 32 on. The factor, the
  // solution and the new knots take the same words in turn.
  rcal_sram_64x64 u_sram0 (
    .write_clk     (clk_qtr),
    .write_enable  (write_enable0),
    .write_address (write_address0),
    .write_data    (write_data0),
    .write_mask    (write_mask0),
    .read_clk      (clk_qtr),
    .read_enable   (memory0_read || handover_read),
    .read_address  (handover_read ? handover_address : memory0_address),
    .read_data     (read_data0)
  );

  rcal_sram_64x64 u_sram1 (
    .write_clk     (clk_qtr),
    .write_enable  (write_enable1),
    .write_address (write_address1),
    .write_data    (write_data1),
    .write_mask    (write_mask1),
    .read_clk      (clk_qtr),
    .read_enable   (memory1_read),
    .read_address  (memory1_address),
    .read_data     (read_data1)
  );

endmodule

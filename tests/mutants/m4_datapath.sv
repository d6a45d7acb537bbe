// Lane 1 results below the normal range in the fitter's datapath

module m4_datapath_miter
  import rcal_fitter_pkg::*;
#(
  parameter bit MUTANT_ALIKE = 1'b1
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  lane0_operands_t  lane0,
  input  lane1_operands_t  lane1,
  input  writeback_t       control,
  input  logic             keep,
  input  check_t           reciprocal_check,
  input  logic             clear,
  input  logic [31:0]      lambda,
  input  logic [31:0]      mu,
  input  logic [31:0]      gain,
  input  logic [31:0]      pivot_floor,
  input  logic [31:0]      h_floor,
  input  logic [31:0]      power_0,
  input  logic [31:0]      power_1,
  input  logic [31:0]      corr_re_0,
  input  logic [31:0]      corr_re_1,
  input  logic [31:0]      corr_im_0,
  input  logic [31:0]      corr_im_1,
  input  logic [31:0]      table_re_0,
  input  logic [31:0]      table_re_1,
  input  logic [31:0]      table_im_0,
  input  logic [31:0]      table_im_1,
  input  logic [31:0]      last_re_0,
  input  logic [31:0]      last_re_1,
  input  logic [31:0]      last_im_0,
  input  logic [31:0]      last_im_1,
  input  logic             empty,
  input  logic             empty_slot,
  input  logic [63:0]      original_read0,
  input  logic [63:0]      original_read1,
  input  logic [63:0]      mutant_read0,
  input  logic [63:0]      mutant_read1
);

  // Two words are alike when they read as the same value: a word with a
  // zero exponent reads as a zero of its sign.
  function automatic logic [31:0] reading(input logic [31:0] word);
    return word[30:23] == 8'd0 ? {word[31], 31'd0} : word;
  endfunction

  function automatic logic alike(input logic [31:0] first, input logic [31:0] second);
    return reading(first) == reading(second);
  endfunction

  function automatic logic alike_words(input logic [63:0] first, input logic [63:0] second);
    return alike(first[63:32], second[63:32]) && alike(first[31:0], second[31:0]);
  endfunction

  logic [31:0] power [2];
  logic [31:0] corr_re [2];
  logic [31:0] corr_im [2];
  logic [31:0] table_re [2];
  logic [31:0] table_im [2];
  logic [31:0] last_re [2];
  logic [31:0] last_im [2];

  assign power = '{power_0, power_1};
  assign corr_re = '{corr_re_0, corr_re_1};
  assign corr_im = '{corr_im_0, corr_im_1};
  assign table_re = '{table_re_0, table_re_1};
  assign table_im = '{table_im_0, table_im_1};
  assign last_re = '{last_re_0, last_re_1};
  assign last_im = '{last_im_0, last_im_1};

  logic        write_enable0 [2];
  logic [5:0]  write_address0 [2];
  logic [63:0] write_data0 [2];
  logic [63:0] write_mask0 [2];
  logic        write_enable1 [2];
  logic [5:0]  write_address1 [2];
  logic [63:0] write_data1 [2];
  logic [63:0] write_mask1 [2];
  logic [2:0]  code_a [2];
  logic [2:0]  code_b [2];

  rcal_fitter_datapath original (
    .clk (clk), .rst_n (rst_n), .lane0 (lane0), .lane1 (lane1), .control (control), .keep (keep),
    .reciprocal_check (reciprocal_check), .clear (clear), .lambda (lambda), .mu (mu), .gain (gain),
    .pivot_floor (pivot_floor), .h_floor (h_floor), .power (power), .corr_re (corr_re), .corr_im (corr_im),
    .table_re (table_re), .table_im (table_im), .last_re (last_re), .last_im (last_im), .empty (empty),
    .empty_slot (empty_slot), .read_data0 (original_read0), .read_data1 (original_read1),
    .write_enable0 (write_enable0[0]), .write_address0 (write_address0[0]), .write_data0 (write_data0[0]),
    .write_mask0 (write_mask0[0]), .write_enable1 (write_enable1[0]), .write_address1 (write_address1[0]),
    .write_data1 (write_data1[0]), .write_mask1 (write_mask1[0]), .code (code_a)
  );

  rcal_fitter_datapath mutant (
    .clk (clk), .rst_n (rst_n), .lane0 (lane0), .lane1 (lane1), .control (control), .keep (keep),
    .reciprocal_check (reciprocal_check), .clear (clear), .lambda (lambda), .mu (mu), .gain (gain),
    .pivot_floor (pivot_floor), .h_floor (h_floor), .power (power), .corr_re (corr_re), .corr_im (corr_im),
    .table_re (table_re), .table_im (table_im), .last_re (last_re), .last_im (last_im), .empty (empty),
    .empty_slot (empty_slot), .read_data0 (mutant_read0), .read_data1 (mutant_read1),
    .write_enable0 (write_enable0[1]), .write_address0 (write_address0[1]), .write_data0 (write_data0[1]),
    .write_mask0 (write_mask0[1]), .write_enable1 (write_enable1[1]), .write_address1 (write_address1[1]),
    .write_data1 (write_data1[1]), .write_mask1 (write_mask1[1]), .code (code_b)
  );

  // Both copies start from zeros (setundef -init in the proof script).
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The SRAMs hold alike words where they were written alike.
  always_comb begin
    assume (alike_words(original_read0, mutant_read0) && alike_words(original_read1, mutant_read1));
  end

  // The lanes and the reciprocal are cut out. Alike operands give equal
  // results, and the mutant's lane 1 gives a zero that reads as one where
  // the original gives a zero (m4_fma).
  always_comb begin
    assume (original.result0 == mutant.result0 && original.result_r == mutant.result_r);
    if (MUTANT_ALIKE) begin
      assume (original.result1 == mutant.result1
              || (original.result1[30:0] == '0 && mutant.result1[31] == original.result1[31]
                  && mutant.result1[30:23] == 8'd0));
    end else begin
      assume (original.result1 == mutant.result1
              || (original.result1[30:0] == '0 && mutant.result1[31] == original.result1[31]
                  && mutant.result1[30:23] == 8'd1));
    end
  end

  // The codes, the SRAM controls and the reciprocal's operand are equal,
  // and every word on the way to a lane or an SRAM is alike.
  always_comb begin
    if (started) begin
      assert (code_a[0] == code_b[0] && code_a[1] == code_b[1]);
      assert (write_enable0[0] == write_enable0[1] && write_address0[0] == write_address0[1]
              && write_mask0[0] == write_mask0[1]);
      assert (write_enable1[0] == write_enable1[1] && write_address1[0] == write_address1[1]
              && write_mask1[0] == write_mask1[1]);
      assert (alike_words(write_data0[0], write_data0[1]) && alike_words(write_data1[0], write_data1[1]));
      assert (original.operand_r == mutant.operand_r);
      assert (original.front[3] == mutant.front[3] && original.back[3] == mutant.back[3]);
      assert (alike(original.operand_a0, mutant.operand_a0) && alike(original.operand_b0, mutant.operand_b0)
              && alike(original.operand_c0, mutant.operand_c0));
      assert (alike(original.operand_a1, mutant.operand_a1) && alike(original.operand_b1, mutant.operand_b1)
              && alike(original.operand_c1, mutant.operand_c1));
      assert (original.control_1 == mutant.control_1 && original.control_2 == mutant.control_2
              && original.control_3 == mutant.control_3 && original.check_kind == mutant.check_kind
              && original.check_code_2 == mutant.check_code_2 && original.check_code_3 == mutant.check_code_3);
      assert (original.bypass_valid0 == mutant.bypass_valid0 && original.bypass_valid1 == mutant.bypass_valid1
              && original.bypass_address0 == mutant.bypass_address0 && original.bypass_address1 == mutant.bypass_address1
              && original.bypass_halves0 == mutant.bypass_halves0 && original.bypass_halves1 == mutant.bypass_halves1);
      assert (alike_words(original.bypass_data0, mutant.bypass_data0)
              && alike_words(original.bypass_data1, mutant.bypass_data1));
    end
    for (int row = 0; row < ROWS; row++) begin
      if (started) begin
        assert (alike(original.front[row], mutant.front[row]) && alike(original.back[row], mutant.back[row]));
      end
    end
  end

endmodule

// Fitter lanes, registers and checks

module rcal_fitter_datapath
  import rcal_fitter_pkg::*;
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

  input  logic [31:0]      power [2],
  input  logic [31:0]      corr_re [2],
  input  logic [31:0]      corr_im [2],
  input  logic [31:0]      table_re [2],
  input  logic [31:0]      table_im [2],
  input  logic [31:0]      last_re [2],
  input  logic [31:0]      last_im [2],
  input  logic             empty,
  input  logic             empty_slot,

  input  logic [63:0]      read_data0,
  input  logic [63:0]      read_data1,
  output logic             write_enable0,
  output logic [5:0]       write_address0,
  output logic [63:0]      write_data0,
  output logic [63:0]      write_mask0,
  output logic             write_enable1,
  output logic [5:0]       write_address1,
  output logic [63:0]      write_data1,
  output logic [63:0]      write_mask1,

  output logic [2:0]       code [2]
);

  // rows written by each lane, the reciprocal writes row 2
  localparam logic [ROWS-1:0] LANE0_ROWS = 16'b0100_1111_1111_1011;
  localparam logic [ROWS-1:0] LANE1_ROWS = 16'b1011_0011_1110_0011;

  // The rows of the two slots swap places every cycle, so that the front
  // rows always belong to the slot whose operands are being selected. A
  // result is written on an edge after which its own slot is in front
  // again, four cycles after its decode, so it goes into the front row.
  // Packed arrays: synthesis keeps them as registers, where an unpacked
  // back was inferred as a memory whose bits the rtl check then paired
  // with the wrong RTL registers.
  logic [ROWS-1:0][31:0] front;
  logic [ROWS-1:0][31:0] back;
  logic [ROWS-1:0][31:0] view;
  logic        slot;

  assign slot = control.slot;
  assign view = front;

  // A result reaches the SRAM on the same edge that latches a read two
  // steps later, and that read returns the old word. Merge the write of
  // that edge into the word.
  logic        bypass_valid0;
  logic        bypass_valid1;
  logic [5:0]  bypass_address0;
  logic [5:0]  bypass_address1;
  logic [63:0] bypass_data0;
  logic [63:0] bypass_data1;
  logic [1:0]  bypass_halves0;
  logic [1:0]  bypass_halves1;
  logic [63:0] word0;
  logic [63:0] word1;

  always_comb begin
    word0 = read_data0;
    if (bypass_valid0 && bypass_address0 == control.address0) begin
      if (bypass_halves0[1]) begin
        word0[63:32] = bypass_data0[63:32];
      end
      if (bypass_halves0[0]) begin
        word0[31:0] = bypass_data0[31:0];
      end
    end
    word1 = read_data1;
    if (bypass_valid1 && bypass_address1 == control.address1) begin
      if (bypass_halves1[1]) begin
        word1[63:32] = bypass_data1[63:32];
      end
      if (bypass_halves1[0]) begin
        word1[31:0] = bypass_data1[31:0];
      end
    end
  end

  // lane 0 operands
  logic [31:0] a0;
  logic [31:0] b0;
  logic [31:0] c0;

  always_comb begin
    case (lane0.a)
      L0A_R0: a0 = view[0];
      L0A_R1: a0 = view[1];
      L0A_R2: a0 = view[2];
      L0A_R4: a0 = view[4];
      L0A_R6: a0 = view[6];
      L0A_R7: a0 = view[7];
      L0A_R8: a0 = view[8];
      L0A_R9: a0 = view[9];
      L0A_LAMBDA: a0 = lambda;
      L0A_MU: a0 = mu;
      L0A_P: a0 = power[slot];
      L0A_CR: a0 = corr_re[slot];
      L0A_M0_HIGH: a0 = word0[63:32];
      L0A_M0_LOW: a0 = word0[31:0];
      L0A_M1_HIGH: a0 = word1[63:32];
      default: a0 = word1[31:0];
    endcase
    case (lane0.b)
      L0B_R0: b0 = view[0];
      L0B_R2: b0 = view[2];
      L0B_R3: b0 = view[3];
      L0B_R5: b0 = view[5];
      L0B_R6: b0 = view[6];
      L0B_R7: b0 = view[7];
      L0B_R10: b0 = view[10];
      L0B_R11: b0 = view[11];
      L0B_IMM: b0 = lane0.immediate;
      L0B_GAIN: b0 = gain;
      L0B_TABLE_RE: b0 = table_re[slot];
      L0B_TABLE_IM: b0 = table_im[slot];
      L0B_M1_HIGH: b0 = word1[63:32];
      default: b0 = word1[31:0];
    endcase
    case (lane0.c)
      L0C_MU: c0 = mu;
      L0C_M0_HIGH: c0 = word0[63:32];
      L0C_M1_HIGH: c0 = word1[63:32];
      L0C_R0: c0 = view[0];
      L0C_R4: c0 = view[4];
      L0C_R5: c0 = view[5];
      L0C_R14: c0 = view[14];
      default: c0 = FP_MINUS_ZERO;
    endcase
  end

  // lane 1 operands
  logic [31:0] a1;
  logic [31:0] b1;
  logic [31:0] c1;

  always_comb begin
    case (lane1.a)
      L1A_R0: a1 = view[0];
      L1A_R1: a1 = view[1];
      L1A_R2: a1 = view[2];
      L1A_R6: a1 = view[6];
      L1A_R7: a1 = view[7];
      L1A_R8: a1 = view[8];
      L1A_R9: a1 = view[9];
      L1A_LAMBDA: a1 = lambda;
      L1A_P: a1 = power[slot];
      L1A_CI: a1 = corr_im[slot];
      L1A_GAIN: a1 = gain;
      L1A_M0_HIGH: a1 = word0[63:32];
      L1A_M0_LOW: a1 = word0[31:0];
      L1A_M1_HIGH: a1 = word1[63:32];
      default: a1 = word1[31:0];
    endcase
    case (lane1.b)
      L1B_R0: b1 = view[0];
      L1B_R2: b1 = view[2];
      L1B_R3: b1 = view[3];
      L1B_R5: b1 = view[5];
      L1B_R12: b1 = view[12];
      L1B_R13: b1 = view[13];
      L1B_IMM: b1 = lane1.immediate;
      L1B_TABLE_RE: b1 = table_re[slot];
      default: b1 = table_im[slot];
    endcase
    case (lane1.c)
      L1C_PLUS_ZERO: c1 = FP_PLUS_ZERO;
      L1C_M0_HIGH: c1 = word0[63:32];
      L1C_M0_LOW: c1 = word0[31:0];
      L1C_M1_LOW: c1 = word1[31:0];
      L1C_R1: c1 = view[1];
      L1C_R15: c1 = view[15];
      default: c1 = FP_MINUS_ZERO;
    endcase
  end

  // Zero the operands of an absent term, then apply the signs. A zeroed
  // product is then -0 when negated, and adding -0 leaves the addend as it
  // was, so the term is absent bit for bit. A kept knot is its old value
  // times one plus -0, which is that value exactly.
  logic [31:0] operand_a0;
  logic [31:0] operand_b0;
  logic [31:0] operand_c0;
  logic [31:0] operand_a1;
  logic [31:0] operand_b1;
  logic [31:0] operand_c1;
  logic [31:0] operand_r;

  always_ff @(posedge clk) begin
    if (keep) begin
      operand_a0 <= last_re[slot];
      operand_b0 <= FP_ONE;
      operand_c0 <= FP_MINUS_ZERO;
      operand_a1 <= last_im[slot];
      operand_b1 <= FP_ONE;
      operand_c1 <= FP_MINUS_ZERO;
    end else begin
      operand_a0 <= lane0.a_zero ? FP_PLUS_ZERO : {a0[31] ^ lane0.negate_product, a0[30:0]};
      operand_b0 <= lane0.b_zero ? FP_PLUS_ZERO : b0;
      operand_c0 <= {c0[31] ^ lane0.negate_c, c0[30:0]};
      operand_a1 <= lane1.a_zero ? FP_PLUS_ZERO : {a1[31] ^ lane1.negate_product, a1[30:0]};
      operand_b1 <= lane1.b_zero ? FP_PLUS_ZERO : b1;
      operand_c1 <= {c1[31] ^ lane1.negate_c, c1[30:0]};
    end
    operand_r <= view[3];
  end

  // lanes and reciprocal
  logic [31:0] result0;
  logic [31:0] result1;
  logic [31:0] result_r;

  rcal_fp_fma u_lane0 (
    .clk    (clk),
    .a      (operand_a0),
    .b      (operand_b0),
    .c      (operand_c0),
    .result (result0)
  );

  rcal_fp_fma u_lane1 (
    .clk    (clk),
    .a      (operand_a1),
    .b      (operand_b1),
    .c      (operand_c1),
    .result (result1)
  );

  rcal_fp_recip u_reciprocal (
    .clk     (clk),
    .operand (operand_r),
    .result  (result_r)
  );

  // write-back controls, one stage per lane stage
  writeback_t control_1;
  writeback_t control_2;
  writeback_t control_3;
  check_t     check_kind;
  logic [2:0] check_code_2;
  logic [2:0] check_code_3;

  // check the reciprocal operand against its floor
  logic [31:0] floor;
  logic        finite;
  logic        below;
  logic [2:0]  check_code;

  assign floor = check_kind == CHECK_PIVOT ? pivot_floor : h_floor;
  assign finite = operand_r[30:23] != 8'hFF;

  rcal_fp_less u_below (
    .a    (operand_r),
    .b    (floor),
    .less (below)
  );

  always_comb begin
    if (check_kind == CHECK_NONE) begin
      check_code = 3'd0;
    end else if (!finite) begin
      check_code = 3'd4;
    end else if (!below) begin
      check_code = 3'd0;
    end else if (check_kind == CHECK_PIVOT) begin
      check_code = 3'd2;
    end else begin
      check_code = 3'd3;
    end
  end

  // advance the write-back controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_1 <= '0;
      check_kind <= CHECK_NONE;
      control_2 <= '0;
      control_3 <= '0;
      check_code_2 <= '0;
      check_code_3 <= '0;
    end else begin
      control_1 <= control;
      check_kind <= reciprocal_check;
      control_2 <= control_1;
      control_3 <= control_2;
      check_code_2 <= check_code;
      check_code_3 <= check_code_2;
    end
  end

  // write the rows and swap the slots
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      back[row] <= front[row];
      if (control_3.lane0.write && control_3.lane0.row == 4'(row) && LANE0_ROWS[row]) begin
        front[row] <= result0;
      end else if (control_3.lane1.write && control_3.lane1.row == 4'(row) && LANE1_ROWS[row]) begin
        front[row] <= result1;
      end else if (control_3.reciprocal && row == 2) begin
        front[row] <= result_r;
      end else begin
        front[row] <= back[row];
      end
    end
  end

  // write the SRAMs, lane 1 owns the low halves
  logic high0_lane0;
  logic high0_lane1;
  logic low0;
  logic high1_lane0;
  logic high1_lane1;
  logic low1;

  assign high0_lane0 = control_3.lane0.store == STORE_M0_HIGH;
  assign high0_lane1 = control_3.lane1.store == STORE_M0_HIGH;
  assign low0 = control_3.lane1.store == STORE_M0_LOW;
  assign high1_lane0 = control_3.lane0.store == STORE_M1_HIGH;
  assign high1_lane1 = control_3.lane1.store == STORE_M1_HIGH;
  assign low1 = control_3.lane1.store == STORE_M1_LOW;

  assign write_enable0 = high0_lane0 || high0_lane1 || low0;
  assign write_address0 = control_3.address0;
  assign write_data0 = {high0_lane0 ? result0 : result1, result1};
  assign write_mask0 = {{32{high0_lane0 || high0_lane1}}, {32{low0}}};
  assign write_enable1 = high1_lane0 || high1_lane1 || low1;
  assign write_address1 = control_3.address1;
  assign write_data1 = {high1_lane0 ? result0 : result1, result1};
  assign write_mask1 = {{32{high1_lane0 || high1_lane1}}, {32{low1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid0 <= 1'b0;
      bypass_valid1 <= 1'b0;
    end else begin
      bypass_valid0 <= write_enable0;
      bypass_valid1 <= write_enable1;
    end
  end

  always_ff @(posedge clk) begin
    bypass_address0 <= write_address0;
    bypass_data0 <= write_data0;
    bypass_halves0 <= {write_mask0[63], write_mask0[0]};
    bypass_address1 <= write_address1;
    bypass_data1 <= write_data1;
    bypass_halves1 <= {write_mask1[63], write_mask1[0]};
  end

  // first failure of each slot; a lane check of a step wins over the
  // reciprocal check of the same step, which belongs to the next knot
  logic lane_failed;

  assign lane_failed = (control_3.lane0.check && result0[30:23] == 8'hFF)
                       || (control_3.lane1.check && result1[30:23] == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code[0] <= '0;
      code[1] <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (clear && slot == 1'(index)) begin
          code[index] <= '0;
        end else if (code[index] == '0) begin
          if (empty && empty_slot == 1'(index)) begin
            code[index] <= 3'd1;
          end else if (lane_failed && control_3.slot == 1'(index)) begin
            code[index] <= 3'd4;
          end else if (control_3.slot == 1'(index)) begin
            code[index] <= check_code_3;
          end
        end
      end
    end
  end

endmodule

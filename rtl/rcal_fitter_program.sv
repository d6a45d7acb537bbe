// Fitter micro-program

// One instruction is one step: it issues for the first chain slot in one
// clk_qtr cycle and for the second slot in the next. A result can be used
// two steps after the step that computes it. Rotated rows alternate with
// the parity of the loop index, so a value of iteration i-1 or i-2 keeps
// its row while iteration i writes the other one.
module rcal_fitter_program
  import rcal_pkg::*;
  import rcal_fitter_pkg::*;
(
  input  logic [PC_BITS-1:0]  pc,
  output flow_control_t       flow,
  output operation_t          operation
);

  localparam logic [INDEX_BITS-1:0] LAST_KNOT = INDEX_BITS'(NUM_KNOTS - 1);
  localparam logic [INDEX_BITS-1:0] KNOT_DRAIN = INDEX_BITS'(NUM_KNOTS);
  localparam logic [INDEX_BITS-1:0] LAST_BIN_PAIR = INDEX_BITS'(NUM_BINS / 2 - 1);

  // program layout
  localparam logic [PC_BITS-1:0] PC_PAIR = 6'd0;
  localparam logic [PC_BITS-1:0] PC_SCAN = 6'd1;
  localparam logic [PC_BITS-1:0] PC_SCAN_GAP = 6'd3;
  localparam logic [PC_BITS-1:0] PC_SCALE = 6'd4;
  localparam logic [PC_BITS-1:0] PC_BINS_RE = 6'd5;
  localparam logic [PC_BITS-1:0] PC_BINS_IM = 6'd6;
  localparam logic [PC_BITS-1:0] PC_BINS = 6'd7;
  localparam logic [PC_BITS-1:0] PC_FACTOR = 6'd16;
  localparam logic [PC_BITS-1:0] PC_FACTOR_TAIL = 6'd26;
  localparam logic [PC_BITS-1:0] PC_SOLVE_GAP = 6'd27;
  localparam logic [PC_BITS-1:0] PC_SOLVE = 6'd28;
  localparam logic [PC_BITS-1:0] PC_KNOTS_READ = 6'd32;
  localparam logic [PC_BITS-1:0] PC_KNOTS = 6'd33;
  localparam logic [PC_BITS-1:0] PC_TAIL = 6'd38;
  localparam logic [PC_BITS-1:0] PC_END = 6'd39;

  always_comb begin
    flow = '0;
    operation = '0;
    case (pc)

      // clear the scale search and the codes
      PC_PAIR: begin
        operation.clear = 1'b1;
        flow.index_load = 1'b1;
        flow.index_value = '0;
      end

      // find the largest power, and load A0 and A1 of knot i
      PC_SCAN: begin
        operation.acc_read = ACC_SCAN_LOW;
        operation.memory0.source = INDEX_LOOP;
        operation.lane0.a = L0A_LAMBDA;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_COEFFICIENT;
        operation.lane0.c = L0C_MU;
        operation.lane0.store = STORE_M0_HIGH;
        operation.lane1.a = L1A_LAMBDA;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_COEFFICIENT;
        operation.lane1.store = STORE_M0_LOW;
      end

      // load r of knot i as mu * gain and +0
      PC_SCAN + 6'd1: begin
        operation.acc_read = ACC_SCAN_HIGH;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_MU;
        operation.lane0.b = L0B_GAIN;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a_zero = ZERO_ALWAYS;
        operation.lane1.b_zero = ZERO_ALWAYS;
        operation.lane1.c = L1C_PLUS_ZERO;
        operation.lane1.store = STORE_M1_LOW;
        flow.kind = FLOW_LOOP;
        flow.loop_target = PC_SCAN;
        flow.loop_last = LAST_BIN_PAIR;
        flow.index_load = 1'b1;
        flow.index_value = '0;
      end

      PC_SCAN_GAP: begin
      end

      // fix the scale and read bin 0, one sum at a time
      PC_SCALE: begin
        operation.scale = 1'b1;
        operation.acc_read = ACC_BIN_EVEN;
      end

      PC_BINS_RE: begin
        operation.acc_read = ACC_BIN_EVEN;
        operation.acc_field = FIELD_RE;
      end

      PC_BINS_IM: begin
        operation.acc_read = ACC_BIN_EVEN;
        operation.acc_field = FIELD_IM;
      end

      // bins 2i and 2i+1: t0 and t1 of the even bin
      PC_BINS: begin
        operation.lane0.a = L0A_P;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W0_EVEN;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd0;
        operation.lane1.a = L1A_P;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W1_EVEN;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd1;
      end

      // r[k] of the even bin
      PC_BINS + 6'd1: begin
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_KNOT_EVEN;
        operation.lane0.a = L0A_CR;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W0_EVEN;
        operation.lane0.c = L0C_M1_HIGH;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_CI;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W0_EVEN;
        operation.lane1.c = L1C_M1_LOW;
        operation.lane1.store = STORE_M1_LOW;
      end

      // r[k+1] of the even bin, and read the odd power
      PC_BINS + 6'd2: begin
        operation.acc_read = ACC_BIN_ODD;
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_KNOT_EVEN;
        operation.memory1.offset = OFFSET_PLUS_ONE;
        operation.lane0.a = L0A_CR;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W1_EVEN;
        operation.lane0.c = L0C_M1_HIGH;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_CI;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W1_EVEN;
        operation.lane1.c = L1C_M1_LOW;
        operation.lane1.store = STORE_M1_LOW;
      end

      // A0[k] and A1[k] of the even bin, and read the odd r_im
      PC_BINS + 6'd3: begin
        operation.acc_read = ACC_BIN_ODD;
        operation.acc_field = FIELD_IM;
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_KNOT_EVEN;
        operation.lane0.a = L0A_R0;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W0_EVEN;
        operation.lane0.c = L0C_M0_HIGH;
        operation.lane0.store = STORE_M0_HIGH;
        operation.lane1.a = L1A_R0;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W1_EVEN;
        operation.lane1.c = L1C_M0_LOW;
        operation.lane1.store = STORE_M0_LOW;
      end

      // A0[k+1] of the even bin, t0 of the odd bin
      PC_BINS + 6'd4: begin
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_KNOT_EVEN;
        operation.memory0.offset = OFFSET_PLUS_ONE;
        operation.lane0.a = L0A_R1;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W1_EVEN;
        operation.lane0.c = L0C_M0_HIGH;
        operation.lane0.store = STORE_M0_HIGH;
        operation.lane1.a = L1A_P;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W0_ODD;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd0;
      end

      // t1 and r_im[k] of the odd bin, and read its r_re
      PC_BINS + 6'd5: begin
        operation.acc_read = ACC_BIN_ODD;
        operation.acc_field = FIELD_RE;
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_KNOT_ODD;
        operation.lane0.a = L0A_P;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W1_ODD;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd1;
        operation.lane1.a = L1A_CI;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W0_ODD;
        operation.lane1.c = L1C_M1_LOW;
        operation.lane1.store = STORE_M1_LOW;
      end

      // A0[k] and A1[k] of the odd bin, and read the next power
      PC_BINS + 6'd6: begin
        operation.acc_read = ACC_BIN_NEXT;
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_KNOT_ODD;
        operation.lane0.a = L0A_R0;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W0_ODD;
        operation.lane0.c = L0C_M0_HIGH;
        operation.lane0.store = STORE_M0_HIGH;
        operation.lane1.a = L1A_R0;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W1_ODD;
        operation.lane1.c = L1C_M0_LOW;
        operation.lane1.store = STORE_M0_LOW;
      end

      // r_re[k] and A0[k+1] of the odd bin, and read the next r_im
      PC_BINS + 6'd7: begin
        operation.acc_read = ACC_BIN_NEXT;
        operation.acc_field = FIELD_IM;
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_KNOT_ODD;
        operation.memory0.offset = OFFSET_PLUS_ONE;
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_KNOT_ODD;
        operation.lane0.a = L0A_CR;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W0_ODD;
        operation.lane0.c = L0C_M1_HIGH;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_R1;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W1_ODD;
        operation.lane1.c = L1C_M0_HIGH;
        operation.lane1.store = STORE_M0_HIGH;
      end

      // r[k+1] of the odd bin, and read the next r_re
      PC_BINS + 6'd8: begin
        operation.acc_read = ACC_BIN_NEXT;
        operation.acc_field = FIELD_RE;
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_KNOT_ODD;
        operation.memory1.offset = OFFSET_PLUS_ONE;
        operation.lane0.a = L0A_CR;
        operation.lane0.b = L0B_IMM;
        operation.lane0.immediate = IMM_W1_ODD;
        operation.lane0.c = L0C_M1_HIGH;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_CI;
        operation.lane1.b = L1B_IMM;
        operation.lane1.immediate = IMM_W1_ODD;
        operation.lane1.c = L1C_M1_LOW;
        operation.lane1.store = STORE_M1_LOW;
        flow.kind = FLOW_LOOP;
        flow.loop_target = PC_BINS;
        flow.loop_last = LAST_BIN_PAIR;
        flow.index_load = 1'b1;
        flow.index_value = '0;
      end

      // pivot i: g[i+1] = lambda * rd[i-1] and e[i] = tmp * rd[i-1]
      PC_FACTOR: begin
        operation.memory0.source = INDEX_LOOP;
        operation.memory0.offset = OFFSET_MINUS_ONE;
        operation.lane0.a = L0A_LAMBDA;
        operation.lane0.b = L0B_R2;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd7;
        operation.lane0.row_rotate = 1'b1;
        operation.lane0.store = STORE_M0_HIGH;
        operation.lane1.a = L1A_R1;
        operation.lane1.b = L1B_R2;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd0;
        operation.lane1.store = STORE_M0_LOW;
      end

      // y[i-1] = z[i-1] * rd[i-1]
      PC_FACTOR + 6'd1: begin
        operation.memory1.source = INDEX_LOOP;
        operation.memory1.offset = OFFSET_MINUS_ONE;
        operation.lane0.a = L0A_R2;
        operation.lane0.b = L0B_R11;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_R2;
        operation.lane1.b = L1B_R13;
        operation.lane1.b_rotate = 1'b1;
        operation.lane1.store = STORE_M1_LOW;
      end

      // ed = e[i] * d[i-1] and gd[i+1] = g[i+1] * d[i-1]
      PC_FACTOR + 6'd2: begin
        operation.lane0.a = L0A_R0;
        operation.lane0.b = L0B_R3;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd4;
        operation.lane1.a = L1A_R7;
        operation.lane1.a_rotate = 1'b1;
        operation.lane1.b = L1B_R3;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd9;
        operation.lane1.row_rotate = 1'b1;
      end

      // forward step over z[i-1]
      PC_FACTOR + 6'd3: begin
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_R0;
        operation.lane0.a_zero = ZERO_BELOW_1;
        operation.lane0.b = L0B_R11;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.b_zero = ZERO_BELOW_1;
        operation.lane0.negate_product = 1'b1;
        operation.lane0.c = L0C_M1_HIGH;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd14;
        operation.lane1.a = L1A_R0;
        operation.lane1.a_zero = ZERO_BELOW_1;
        operation.lane1.b = L1B_R13;
        operation.lane1.b_rotate = 1'b1;
        operation.lane1.b_zero = ZERO_BELOW_1;
        operation.lane1.negate_product = 1'b1;
        operation.lane1.c = L1C_M1_LOW;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd15;
      end

      // pivot part fma(-ed, e[i], A0[i]) and tmp[i+1] = fma(-gd[i+1], e[i], A1[i])
      PC_FACTOR + 6'd4: begin
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_LOOP;
        operation.lane0.a = L0A_R4;
        operation.lane0.a_zero = ZERO_BELOW_1;
        operation.lane0.b = L0B_R0;
        operation.lane0.b_zero = ZERO_BELOW_1;
        operation.lane0.negate_product = 1'b1;
        operation.lane0.c = L0C_M0_HIGH;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd5;
        operation.lane1.a = L1A_R9;
        operation.lane1.a_rotate = 1'b1;
        operation.lane1.a_zero = ZERO_BELOW_1;
        operation.lane1.b = L1B_R0;
        operation.lane1.b_zero = ZERO_BELOW_1;
        operation.lane1.negate_product = 1'b1;
        operation.lane1.c = L1C_M0_LOW;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd1;
      end

      // forward step over z[i-2]
      PC_FACTOR + 6'd5: begin
        operation.lane0.a = L0A_R6;
        operation.lane0.a_rotate = 1'b1;
        operation.lane0.a_zero = ZERO_BELOW_2;
        operation.lane0.b = L0B_R10;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.b_zero = ZERO_BELOW_2;
        operation.lane0.negate_product = 1'b1;
        operation.lane0.c = L0C_R14;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd10;
        operation.lane0.row_rotate = 1'b1;
        operation.lane1.a = L1A_R6;
        operation.lane1.a_rotate = 1'b1;
        operation.lane1.a_zero = ZERO_BELOW_2;
        operation.lane1.b = L1B_R12;
        operation.lane1.b_rotate = 1'b1;
        operation.lane1.b_zero = ZERO_BELOW_2;
        operation.lane1.negate_product = 1'b1;
        operation.lane1.c = L1C_R15;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd12;
        operation.lane1.row_rotate = 1'b1;
      end

      // d[i] = fma(-gd[i], g[i], part)
      PC_FACTOR + 6'd6: begin
        operation.lane0.a = L0A_R8;
        operation.lane0.a_rotate = 1'b1;
        operation.lane0.a_zero = ZERO_BELOW_2;
        operation.lane0.b = L0B_R6;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.b_zero = ZERO_BELOW_2;
        operation.lane0.negate_product = 1'b1;
        operation.lane0.c = L0C_R5;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd3;
      end

      PC_FACTOR + 6'd7: begin
      end

      // check d[i] and take rd[i]
      PC_FACTOR + 6'd8: begin
        operation.reciprocal = 1'b1;
        operation.reciprocal_check = CHECK_PIVOT;
      end

      PC_FACTOR + 6'd9: begin
        flow.kind = FLOW_LOOP;
        flow.loop_target = PC_FACTOR;
        flow.loop_last = LAST_KNOT;
      end

      // y of the last knot
      PC_FACTOR_TAIL: begin
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_R2;
        operation.lane0.b = L0B_R10;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_R2;
        operation.lane1.b = L1B_R12;
        operation.lane1.b_rotate = 1'b1;
        operation.lane1.store = STORE_M1_LOW;
      end

      PC_SOLVE_GAP: begin
      end

      // back step over h[i+1], from the last knot down
      PC_SOLVE: begin
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_LOOP;
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_M0_LOW;
        operation.lane0.a_zero = ZERO_FROM_LAST;
        operation.lane0.b = L0B_R11;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.b_zero = ZERO_FROM_LAST;
        operation.lane0.negate_product = 1'b1;
        operation.lane0.c = L0C_M1_HIGH;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd0;
        operation.lane1.a = L1A_M0_LOW;
        operation.lane1.a_zero = ZERO_FROM_LAST;
        operation.lane1.b = L1B_R13;
        operation.lane1.b_rotate = 1'b1;
        operation.lane1.b_zero = ZERO_FROM_LAST;
        operation.lane1.negate_product = 1'b1;
        operation.lane1.c = L1C_M1_LOW;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd1;
      end

      PC_SOLVE + 6'd1: begin
      end

      // back step over h[i+2], giving h[i]
      PC_SOLVE + 6'd2: begin
        operation.memory0.read = 1'b1;
        operation.memory0.source = INDEX_LOOP;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_M0_HIGH;
        operation.lane0.a_zero = ZERO_FROM_SECOND_LAST;
        operation.lane0.b = L0B_R10;
        operation.lane0.b_rotate = 1'b1;
        operation.lane0.b_zero = ZERO_FROM_SECOND_LAST;
        operation.lane0.negate_product = 1'b1;
        operation.lane0.c = L0C_R0;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd10;
        operation.lane0.row_rotate = 1'b1;
        operation.lane0.store = STORE_M1_HIGH;
        operation.lane1.a = L1A_M0_HIGH;
        operation.lane1.a_zero = ZERO_FROM_SECOND_LAST;
        operation.lane1.b = L1B_R12;
        operation.lane1.b_rotate = 1'b1;
        operation.lane1.b_zero = ZERO_FROM_SECOND_LAST;
        operation.lane1.negate_product = 1'b1;
        operation.lane1.c = L1C_R1;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd12;
        operation.lane1.row_rotate = 1'b1;
        operation.lane1.store = STORE_M1_LOW;
      end

      PC_SOLVE + 6'd3: begin
        flow.kind = FLOW_LOOP;
        flow.loop_target = PC_SOLVE;
        flow.loop_last = '0;
        flow.loop_down = 1'b1;
      end

      // read the old knot 0
      PC_KNOTS_READ: begin
        operation.table_read = TABLE_INDEX;
      end

      // knot k: h_im * h_im and T_im * h_im
      PC_KNOTS: begin
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_M1_LOW;
        operation.lane0.b = L0B_M1_LOW;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd0;
        operation.lane1.a = L1A_M1_LOW;
        operation.lane1.b = L1B_TABLE_IM;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd1;
      end

      // T_re * h_im, and q of knot k-1
      PC_KNOTS + 6'd1: begin
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_M1_LOW;
        operation.lane0.b = L0B_TABLE_RE;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd4;
        operation.lane1.a = L1A_GAIN;
        operation.lane1.b = L1B_R2;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd5;
      end

      // m and t_re
      PC_KNOTS + 6'd2: begin
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_M1_HIGH;
        operation.lane0.b = L0B_M1_HIGH;
        operation.lane0.c = L0C_R0;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd3;
        operation.lane1.a = L1A_M1_HIGH;
        operation.lane1.b = L1B_TABLE_RE;
        operation.lane1.c = L1C_R1;
        operation.lane1.write = 1'b1;
        operation.lane1.row = 4'd6;
        operation.lane1.row_rotate = 1'b1;
      end

      // t_im
      PC_KNOTS + 6'd3: begin
        operation.memory1.read = 1'b1;
        operation.memory1.source = INDEX_LOOP;
        operation.lane0.a = L0A_M1_HIGH;
        operation.lane0.b = L0B_TABLE_IM;
        operation.lane0.c = L0C_R4;
        operation.lane0.negate_c = 1'b1;
        operation.lane0.write = 1'b1;
        operation.lane0.row = 4'd8;
        operation.lane0.row_rotate = 1'b1;
      end

      // check m, take its reciprocal, store knot k-1 (its old value if it
      // has no data) and read the next old knot
      PC_KNOTS + 6'd4: begin
        operation.reciprocal = 1'b1;
        operation.reciprocal_check = CHECK_H_FLOOR;
        operation.keep = 1'b1;
        operation.table_read = TABLE_NEXT;
        operation.memory0.source = INDEX_LOOP;
        operation.memory0.offset = OFFSET_MINUS_ONE;
        operation.lane0.a = L0A_R7;
        operation.lane0.a_rotate = 1'b1;
        operation.lane0.b = L0B_R5;
        operation.lane0.store = STORE_M0_HIGH;
        operation.lane0.check = 1'b1;
        operation.lane1.a = L1A_R9;
        operation.lane1.a_rotate = 1'b1;
        operation.lane1.b = L1B_R5;
        operation.lane1.store = STORE_M0_LOW;
        operation.lane1.check = 1'b1;
        flow.kind = FLOW_LOOP;
        flow.loop_target = PC_KNOTS;
        flow.loop_last = KNOT_DRAIN;
      end

      PC_TAIL: begin
      end

      PC_END: begin
        flow.kind = FLOW_END;
      end

      default: begin
      end

    endcase
  end

endmodule

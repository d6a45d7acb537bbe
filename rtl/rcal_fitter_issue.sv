// Fitter instruction decode

module rcal_fitter_issue
  import rcal_pkg::*;
  import rcal_fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic                   slot,
  input  logic [1:0]             slot_chain,
  input  logic                   slot_valid,
  input  logic [INDEX_BITS-1:0]  index,
  input  operation_t             operation,
  input  logic [NUM_KNOTS-1:0] has_data [2],

  output logic                   memory0_read,
  output logic                   memory1_read,
  output logic [5:0]             memory0_address,
  output logic [5:0]             memory1_address,

  output lane0_operands_t        lane0,
  output lane1_operands_t        lane1,
  output writeback_t             writeback,
  output logic                   keep,
  output check_t                 reciprocal_check,
  output logic                   clear,
  output logic                   scale,

  output logic                   acc_rd_en,
  output logic [1:0]             acc_rd_chain,
  output logic [5:0]             acc_rd_bin,
  output logic                   acc_scan,
  output acc_field_t             acc_field,
  output logic                   acc_slot,

  output logic [1:0]             tbl_rd_chain,
  output logic [4:0]             tbl_rd_knot,
  output logic                   table_valid,
  output logic                   table_slot
);

  localparam int LAST_KNOT = NUM_KNOTS - 1;

  // single-precision value of numerator / 128, exact
  function automatic logic [31:0] share_of_128(input logic [7:0] numerator);
    logic [31:0] value;
    value = 32'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (numerator[bit_index]) begin
        value = {1'b0, 8'(120 + bit_index), 23'({numerator, 23'd0} >> bit_index)};
      end
    end
    return value;
  endfunction

  function automatic logic zero_test(input zero_t condition, input logic [INDEX_BITS-1:0] position);
    case (condition)
      ZERO_ALWAYS: return 1'b1;
      ZERO_BELOW_1: return position == '0;
      ZERO_BELOW_2: return position <= INDEX_BITS'(1);
      ZERO_FROM_LAST: return position >= INDEX_BITS'(LAST_KNOT);
      ZERO_FROM_SECOND_LAST: return position >= INDEX_BITS'(LAST_KNOT - 1);
      default: return 1'b0;
    endcase
  endfunction

  logic parity;

  assign parity = index[0];

  // knot intervals and weights of bins 2i and 2i+1
  logic [11:0] position_even;
  logic [11:0] position_odd;
  logic [4:0]  knot_even;
  logic [4:0]  knot_odd;
  logic [31:0] w0_even;
  logic [31:0] w1_even;
  logic [31:0] w0_odd;
  logic [31:0] w1_odd;

  assign position_even = 12'({index, 2'b01}) * 12'(NUM_KNOTS - 1);
  assign position_odd = 12'({index, 2'b11}) * 12'(NUM_KNOTS - 1);
  assign knot_even = position_even[11:7];
  assign knot_odd = position_odd[11:7];
  assign w0_even = share_of_128(8'd128 - {1'b0, position_even[6:0]});
  assign w1_even = share_of_128({1'b0, position_even[6:0]});
  assign w0_odd = share_of_128(8'd128 - {1'b0, position_odd[6:0]});
  assign w1_odd = share_of_128({1'b0, position_odd[6:0]});

  // coefficients of lambda in A0 and A1
  logic [31:0] coefficient0;
  logic [31:0] coefficient1;

  always_comb begin
    if (index == '0 || index == INDEX_BITS'(LAST_KNOT)) begin
      coefficient0 = 32'h3F80_0000;
    end else if (index == INDEX_BITS'(1) || index == INDEX_BITS'(LAST_KNOT - 1)) begin
      coefficient0 = 32'h40A0_0000;
    end else begin
      coefficient0 = 32'h40C0_0000;
    end
    if (index == '0 || index == INDEX_BITS'(LAST_KNOT - 1)) begin
      coefficient1 = 32'hC000_0000;
    end else begin
      coefficient1 = 32'hC080_0000;
    end
  end

  logic [31:0] immediate0;
  logic [31:0] immediate1;

  always_comb begin
    case (operation.lane0.immediate)
      IMM_W0_EVEN: immediate0 = w0_even;
      IMM_W1_EVEN: immediate0 = w1_even;
      IMM_W0_ODD: immediate0 = w0_odd;
      IMM_W1_ODD: immediate0 = w1_odd;
      default: immediate0 = coefficient0;
    endcase
    case (operation.lane1.immediate)
      IMM_W0_EVEN: immediate1 = w0_even;
      IMM_W1_EVEN: immediate1 = w1_even;
      IMM_W0_ODD: immediate1 = w0_odd;
      IMM_W1_ODD: immediate1 = w1_odd;
      default: immediate1 = coefficient1;
    endcase
  end

  // SRAM word of an access, and whether it is a knot of this system
  function automatic logic [6:0] memory_index(input index_source_t source, input offset_t offset,
                                              input logic [4:0] even, input logic [4:0] odd,
                                              input logic [INDEX_BITS-1:0] position);
    logic [6:0] base;
    case (source)
      INDEX_KNOT_EVEN: base = 7'(even);
      INDEX_KNOT_ODD: base = 7'(odd);
      default: base = 7'(position);
    endcase
    case (offset)
      OFFSET_PLUS_ONE: return base + 7'd1;
      OFFSET_MINUS_ONE: return base - 7'd1;
      default: return base;
    endcase
  endfunction

  logic [6:0] index0;
  logic [6:0] index1;
  logic       inside0;
  logic       inside1;

  assign index0 = memory_index(operation.memory0.source, operation.memory0.offset, knot_even, knot_odd, index);
  assign index1 = memory_index(operation.memory1.source, operation.memory1.offset, knot_even, knot_odd, index);
  assign inside0 = !index0[6] && index0 <= 7'(LAST_KNOT);
  assign inside1 = !index1[6] && index1 <= 7'(LAST_KNOT);

  assign memory0_read = running && operation.memory0.read;
  assign memory1_read = running && operation.memory1.read;
  assign memory0_address = {slot, index0[4:0]};
  assign memory1_address = {slot, index1[4:0]};

  // Look up whether knot i and knot i-1 have data. An index outside the
  // knots counts as having data, so that nothing changes there.
  logic [NUM_KNOTS-1:0] slot_data;
  logic                 data_here;
  logic                 data_before;
  logic                 keep_next;

  assign slot_data = slot ? has_data[1] : has_data[0];

  always_comb begin
    data_here = 1'b1;
    data_before = 1'b1;
    for (int knot = 0; knot < NUM_KNOTS; knot++) begin
      if (index == INDEX_BITS'(knot)) begin
        data_here = slot_data[knot];
      end
      if (index == INDEX_BITS'(knot + 1)) begin
        data_before = slot_data[knot];
      end
    end
  end

  // store the old knot i-1 and skip its check where it has no data
  assign keep_next = operation.keep && !data_before;

  // stores outside the system's knots are dropped
  function automatic store_t store_gate(input store_t store, input logic enable, input logic inside_m0,
                                       input logic inside_m1);
    store_t gated;
    gated = STORE_NONE;
    if (enable) begin
      case (store)
        STORE_M0_HIGH, STORE_M0_LOW: begin
          if (inside_m0) begin
            gated = store;
          end
        end
        STORE_M1_HIGH, STORE_M1_LOW: begin
          if (inside_m1) begin
            gated = store;
          end
        end
        default: begin
        end
      endcase
    end
    return gated;
  endfunction

  // operand and write-back controls
  lane0_operands_t  lane0_next;
  lane1_operands_t  lane1_next;
  writeback_t       writeback_next;

  always_comb begin
    lane0_next.a = lane0_a_t'(operation.lane0.a ^ 4'(operation.lane0.a_rotate & parity));
    lane0_next.a_zero = zero_test(operation.lane0.a_zero, index);
    lane0_next.b = lane0_b_t'(operation.lane0.b ^ 4'(operation.lane0.b_rotate & parity));
    lane0_next.b_zero = zero_test(operation.lane0.b_zero, index);
    lane0_next.c = operation.lane0.c;
    lane0_next.negate_product = operation.lane0.negate_product;
    lane0_next.negate_c = operation.lane0.negate_c;
    lane0_next.immediate = immediate0;

    lane1_next.a = lane1_a_t'(operation.lane1.a ^ 4'(operation.lane1.a_rotate & parity));
    lane1_next.a_zero = zero_test(operation.lane1.a_zero, index);
    lane1_next.b = lane1_b_t'(operation.lane1.b ^ 4'(operation.lane1.b_rotate & parity));
    lane1_next.b_zero = zero_test(operation.lane1.b_zero, index);
    lane1_next.c = operation.lane1.c;
    lane1_next.negate_product = operation.lane1.negate_product;
    lane1_next.negate_c = operation.lane1.negate_c;
    lane1_next.immediate = immediate1;

    writeback_next.slot = slot;
    writeback_next.lane0.write = running && operation.lane0.write;
    writeback_next.lane0.row = operation.lane0.row ^ 4'(operation.lane0.row_rotate & parity);
    writeback_next.lane0.store = store_gate(operation.lane0.store, running, inside0, inside1);
    writeback_next.lane0.check = operation.lane0.check && !keep_next
                                 && store_gate(operation.lane0.store, running, inside0, inside1) != STORE_NONE;
    writeback_next.lane1.write = running && operation.lane1.write;
    writeback_next.lane1.row = operation.lane1.row ^ 4'(operation.lane1.row_rotate & parity);
    writeback_next.lane1.store = store_gate(operation.lane1.store, running, inside0, inside1);
    writeback_next.lane1.check = operation.lane1.check && !keep_next
                                 && store_gate(operation.lane1.store, running, inside0, inside1) != STORE_NONE;
    writeback_next.address0 = memory0_address;
    writeback_next.address1 = memory1_address;
    writeback_next.reciprocal = running && operation.reciprocal;
  end

  always_ff @(posedge clk) begin
    lane0 <= lane0_next;
    lane1 <= lane1_next;
    keep <= keep_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback <= '0;
      reciprocal_check <= CHECK_NONE;
      clear <= 1'b0;
      scale <= 1'b0;
    end else begin
      writeback <= writeback_next;
      if (running && index <= INDEX_BITS'(LAST_KNOT)
          && (operation.reciprocal_check != CHECK_H_FLOOR || data_here)) begin
        reciprocal_check <= operation.reciprocal_check;
      end else begin
        reciprocal_check <= CHECK_NONE;
      end
      clear <= running && operation.clear;
      scale <= running && operation.scale;
    end
  end

  // accumulator bin reads
  logic [5:0] bin;

  always_comb begin
    case (operation.acc_read)
      ACC_SCAN_HIGH: bin = {1'b1, index[4:0]};
      ACC_BIN_EVEN: bin = {index[4:0], 1'b0};
      ACC_BIN_ODD: bin = {index[4:0], 1'b1};
      ACC_BIN_NEXT: bin = {index[4:0] + 5'd1, 1'b0};
      default: bin = {1'b0, index[4:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_rd_en <= 1'b0;
      acc_rd_chain <= '0;
      acc_rd_bin <= '0;
      acc_scan <= 1'b0;
      acc_field <= FIELD_POWER;
      acc_slot <= 1'b0;
    end else begin
      acc_rd_en <= running && slot_valid && operation.acc_read != ACC_NONE;
      acc_rd_chain <= slot_chain;
      acc_rd_bin <= bin;
      acc_scan <= operation.acc_read == ACC_SCAN_LOW || operation.acc_read == ACC_SCAN_HIGH;
      acc_field <= operation.acc_field;
      acc_slot <= slot;
    end
  end

  // Read the old knots. The read after the last knot takes the last one
  // again, so that the knot before the current one moves on there too.
  logic [5:0] knot;

  assign knot = operation.table_read == TABLE_NEXT ? index + 6'd1 : index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rd_chain <= '0;
      tbl_rd_knot <= '0;
      table_valid <= 1'b0;
      table_slot <= 1'b0;
    end else begin
      tbl_rd_chain <= slot_chain;
      tbl_rd_knot <= knot <= 6'(LAST_KNOT) ? knot[4:0] : 5'(LAST_KNOT);
      table_valid <= running && slot_valid && operation.table_read != TABLE_NONE;
      table_slot <= slot;
    end
  end

endmodule

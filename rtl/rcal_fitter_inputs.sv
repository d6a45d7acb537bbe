// Fitter bin and knot inputs

// The program reads a bin once for each sum it needs, so that one
// converter serves all three.
module rcal_fitter_inputs
  import rcal_pkg::*;
  import rcal_fitter_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          acc_rd_en,
  input  logic [5:0]    acc_rd_bin,
  input  logic          acc_scan,
  input  acc_field_t    acc_field,
  input  logic          acc_slot,
  // the count field is not used by the fit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  acc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          table_valid,
  input  logic          table_slot,
  input  logic [35:0]   tbl_rd_data,

  input  logic          clear,
  input  logic          scale,
  input  logic          control_slot,

  output logic [31:0]   power [2],
  output logic [31:0]   corr_re [2],
  output logic [31:0]   corr_im [2],
  output logic [31:0]   table_re [2],
  output logic [31:0]   table_im [2],
  output logic [31:0]   last_re [2],
  output logic [31:0]   last_im [2],
  output logic [NUM_KNOTS-1:0] has_data [2],
  output logic          empty,
  output logic          empty_slot
);

  // follow each read to its data
  logic       pending;
  logic       pending_scan;
  acc_field_t pending_field;
  logic       pending_slot;
  logic [5:0] pending_bin;
  logic       arrived;
  logic       arrived_scan;
  acc_field_t arrived_field;
  logic       arrived_slot;
  logic [5:0] arrived_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      arrived <= 1'b0;
    end else begin
      pending <= acc_rd_en;
      arrived <= pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_scan <= acc_scan;
    pending_field <= acc_field;
    pending_slot <= acc_slot;
    pending_bin <= acc_rd_bin;
    arrived_scan <= pending_scan;
    arrived_field <= pending_field;
    arrived_slot <= pending_slot;
    arrived_bin <= pending_bin;
  end

  // capture the requested sum
  logic signed [40:0] sum;

  always_ff @(posedge clk) begin
    if (pending) begin
      case (pending_field)
        FIELD_RE: sum <= 41'(signed'(acc_rd_data[127:96]));
        FIELD_IM: sum <= 41'(signed'(acc_rd_data[95:64]));
        default: sum <= {1'b0, acc_rd_data[63:24]};
      endcase
    end
  end

  // largest power sum of each slot
  logic [39:0] largest [2];

  always_ff @(posedge clk) begin
    if (clear) begin
      largest[control_slot] <= '0;
    end else if (arrived && arrived_scan && sum[39:0] > largest[arrived_slot]) begin
      largest[arrived_slot] <= sum[39:0];
    end
  end

  // Mark both knots of each scanned bin with a power sum. A knot left
  // unmarked keeps its old value.
  logic [4:0] bin_knot;
  logic       counted;

  assign bin_knot = 5'((12'({arrived_bin, 1'b1}) * 12'(NUM_KNOTS - 1)) >> 7);
  assign counted = arrived && arrived_scan && sum[39:0] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_data[0] <= '0;
      has_data[1] <= '0;
    end else begin
      for (int position = 0; position < 2; position++) begin
        for (int knot = 0; knot < NUM_KNOTS; knot++) begin
          if (clear && control_slot == 1'(position)) begin
            has_data[position][knot] <= 1'b0;
          end else if (counted && arrived_slot == 1'(position)
                       && (bin_knot == 5'(knot) || bin_knot + 5'd1 == 5'(knot))) begin
            has_data[position][knot] <= 1'b1;
          end
        end
      end
    end
  end

  // scale from the leading one of the largest sum
  logic [5:0] leading_one;
  logic [5:0] exponent [2];

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (largest[control_slot][bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale) begin
      exponent[control_slot] <= leading_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b0;
    end else begin
      empty <= scale && largest[control_slot] == '0;
    end
  end

  always_ff @(posedge clk) begin
    empty_slot <= control_slot;
  end

  // convert the sum
  logic [31:0] value;

  rcal_fp_from_int #(.WIDTH(40)) u_sum (
    .magnitude (sum[40] ? 40'(-sum) : sum[39:0]),
    .sign      (sum[40]),
    .scale     (exponent[arrived_slot]),
    .result    (value)
  );

  always_ff @(posedge clk) begin
    if (arrived && !arrived_scan) begin
      case (arrived_field)
        FIELD_RE: corr_re[arrived_slot] <= value;
        FIELD_IM: corr_im[arrived_slot] <= value;
        default: power[arrived_slot] <= value;
      endcase
    end
  end

  // old knots, Q2.16
  logic        knot_arrived;
  logic        knot_slot;
  logic [35:0] knot;
  logic [31:0] knot_re;
  logic [31:0] knot_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      knot_arrived <= 1'b0;
    end else begin
      knot_arrived <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      knot <= tbl_rd_data;
      knot_slot <= table_slot;
    end
  end

  rcal_fp_from_int #(.WIDTH(18)) u_knot_re (
    .magnitude (knot[35] ? 18'(-knot[35:18]) : knot[35:18]),
    .sign      (knot[35]),
    .scale     (6'd16),
    .result    (knot_re)
  );

  rcal_fp_from_int #(.WIDTH(18)) u_knot_im (
    .magnitude (knot[17] ? 18'(-knot[17:0]) : knot[17:0]),
    .sign      (knot[17]),
    .scale     (6'd16),
    .result    (knot_im)
  );

  // keep the knot before the current one for a knot without data
  always_ff @(posedge clk) begin
    if (knot_arrived) begin
      table_re[knot_slot] <= knot_re;
      table_im[knot_slot] <= knot_im;
      last_re[knot_slot] <= table_re[knot_slot];
      last_im[knot_slot] <= table_im[knot_slot];
    end
  end

endmodule

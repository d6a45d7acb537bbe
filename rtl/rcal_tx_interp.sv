// TX gain interpolation

module rcal_tx_interp
  import rcal_pkg::*;
(
  input  logic                         clk,
  input  logic signed [GAIN_BITS-1:0]  base_i,
  input  logic signed [GAIN_BITS-1:0]  base_q,
  input  logic signed [GAIN_BITS-1:0]  upper_i,
  input  logic signed [GAIN_BITS-1:0]  upper_q,
  input  logic [15:0]                  fraction,
  output logic signed [GAIN_BITS-1:0]  gain_i,
  output logic signed [GAIN_BITS-1:0]  gain_q
);

  // The sum base * 2^16 + fraction * (upper - base) is formed modulo
  // 2^WIDTH, which keeps every bit of the gain. It equals
  // fraction * upper + (2^16 - fraction) * base, and with
  // 2^16 - fraction = ~fraction + 1 that is the sum over the fraction bits j
  // of 2^j * (fraction[j] ? upper : base), plus base. So each row selects a
  // knot, and no step T[k+1] - T[k] is formed before the rows.
  localparam int WIDTH = GAIN_BITS + 16;
  localparam int ROWS = 18;
  localparam int KEPT_ROWS = 4;

  typedef logic [WIDTH-1:0] row_t;

  logic [1:0][GAIN_BITS-1:0]            upper;
  logic [1:0][GAIN_BITS-1:0]            base;
  logic [1:0][ROWS-1:0][WIDTH-1:0]      rows;
  logic [1:0][11:0][WIDTH-1:0]          level1;
  logic [1:0][7:0][WIDTH-1:0]           level2;
  logic [1:0][5:0][WIDTH-1:0]           level3;
  logic [1:0][KEPT_ROWS-1:0][WIDTH-1:0] level4;
  logic [1:0][KEPT_ROWS-1:0][WIDTH-1:0] kept;
  logic [1:0][2:0][WIDTH-1:0]           level5;
  logic [1:0][1:0][WIDTH-1:0]           level6;
  logic [1:0][WIDTH-1:0]                total;

  // add three rows without carry propagation, carry row first
  function automatic logic [1:0][WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Add two rows with a Kogge-Stone carry tree, six levels deep. The default
  // Brent-Kung adder takes eleven, which left this stage short after placement.
  function automatic row_t prefix_add(input row_t a, input row_t b);
    row_t carry_generate;
    row_t carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int bit_index = WIDTH - 1; bit_index >= distance; bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - distance]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - distance];
      end
    end
    return a ^ b ^ (carry_generate << 1);
  endfunction

  assign upper[0] = upper_i;
  assign upper[1] = upper_q;
  assign base[0] = base_i;
  assign base[1] = base_q;

  // Form one row per fraction bit, the base row and a constant row. Each
  // knot row and the base row carry their sign bit inverted: the sign's
  // weight is -2^(17+j) in row j and -2^17 in the base row, and the sum of
  // those corrections, -2^33 + 2^17 - 2^17, is 2^33 modulo 2^WIDTH, which
  // the constant row adds. So no row needs sign extension.
  for (genvar p = 0; p < 2; p++) begin : g_part
    for (genvar j = 0; j < 16; j++) begin : g_product
      logic [GAIN_BITS-1:0] knot;
      assign knot = fraction[j] ? upper[p] : base[p];
      assign rows[p][j] = row_t'({~knot[GAIN_BITS-1], knot[GAIN_BITS-2:0]}) << j;
    end
    assign rows[p][16] = row_t'({~base[p][GAIN_BITS-1], base[p][GAIN_BITS-2:0]});
    assign rows[p][17] = row_t'(1) << (WIDTH - 1);

    // reduce the 18 rows to 4 in carry-save form
    for (genvar g = 0; g < 6; g++) begin : g_level1
      assign level1[p][2*g +: 2] = compress(rows[p][3*g], rows[p][3*g+1], rows[p][3*g+2]);
    end

    for (genvar g = 0; g < 4; g++) begin : g_level2
      assign level2[p][2*g +: 2] = compress(level1[p][3*g], level1[p][3*g+1], level1[p][3*g+2]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_level3
      assign level3[p][2*g +: 2] = compress(level2[p][3*g], level2[p][3*g+1], level2[p][3*g+2]);
    end
    assign level3[p][5:4] = level2[p][7:6];

    for (genvar g = 0; g < 2; g++) begin : g_level4
      assign level4[p][2*g +: 2] = compress(level3[p][3*g], level3[p][3*g+1], level3[p][3*g+2]);
    end
  end

  always_ff @(posedge clk) begin
    kept <= level4;
  end

  // reduce the kept rows to 2 and add them
  for (genvar p = 0; p < 2; p++) begin : g_sum
    assign level5[p][1:0] = compress(kept[p][0], kept[p][1], kept[p][2]);
    assign level5[p][2] = kept[p][3];
    assign level6[p] = compress(level5[p][0], level5[p][1], level5[p][2]);
    assign total[p] = prefix_add(level6[p][0], level6[p][1]);
  end

  // drop the 16 fraction bits
  always_ff @(posedge clk) begin
    gain_i <= total[0][WIDTH-1:16];
    gain_q <= total[1][WIDTH-1:16];
  end

endmodule

// Knot table with active and shadow banks

module rcal_knot_table
  import rcal_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         slot_strobe,
  input  logic                         knot_write,
  input  logic [KNOT_BITS-1:0]         knot_select,
  input  logic [2*GAIN_BITS-1:0]       knot_data,
  input  logic                         commit,

  input  logic [15:0]                  read_level,
  output logic signed [GAIN_BITS-1:0]  base_i,
  output logic signed [GAIN_BITS-1:0]  base_q,
  output logic signed [GAIN_BITS-1:0]  upper_i,
  output logic signed [GAIN_BITS-1:0]  upper_q,

  input  logic [NUM_KNOTS-1:0]         readback_select0,
  input  logic [NUM_KNOTS-1:0]         readback_select1,
  output logic [2*GAIN_BITS-1:0]       readback_knot,

  output logic                         active_bank,
  output logic                         next_active,
  output logic                         shadow_complete
);

  localparam logic [2*GAIN_BITS-1:0] UNITY = {GAIN_BITS'(GAIN_UNITY), GAIN_BITS'(0)};

  logic [1:0]                                   strobe_delay;
  logic [2*GAIN_BITS-1:0]                       bank0 [NUM_KNOTS];
  logic [2*GAIN_BITS-1:0]                       bank1 [NUM_KNOTS];
  logic [NUM_KNOTS-1:0]                         written;
  logic [NUM_KNOTS-1:0]                         written_next;
  logic                                         swap;
  logic [2*GAIN_BITS-1:0]                       low_knot0;
  logic [2*GAIN_BITS-1:0]                       high_knot0;
  logic [2*GAIN_BITS-1:0]                       low_knot1;
  logic [2*GAIN_BITS-1:0]                       high_knot1;
  logic [NUM_KNOTS-1:0]                         above;
  logic [2*GAIN_BITS-1:0]                       low_knot;
  logic [2*GAIN_BITS-1:0]                       high_knot;
  logic signed [GAIN_BITS-1:0]                  low_i;
  logic signed [GAIN_BITS-1:0]                  low_q;
  logic signed [GAIN_BITS-1:0]                  high_i;
  logic signed [GAIN_BITS-1:0]                  high_q;
  logic [NUM_KNOTS-1:0]                         write0;
  logic [NUM_KNOTS-1:0]                         write1;
  logic [2*GAIN_BITS-1:0]                       write_data;

  // Delay the strobe by the two stages that the load words take, so that a
  // strobe and a load word of the same port cycle meet here together, and the
  // bank select turns on the edge that loads stage 6 with the first sample
  // behind the strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[0], slot_strobe};
    end
  end

  // swap on the state before this cycle's load word
  assign swap = strobe_delay[1] & shadow_complete;
  assign next_active = active_bank ^ swap;

  // track the knots written since the last swap
  always_comb begin
    written_next = swap ? '0 : written;
    for (int j = 0; j < NUM_KNOTS; j++) begin
      if (knot_write && knot_select == KNOT_BITS'(j)) begin
        written_next[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      shadow_complete <= 1'b0;
      written <= '0;
    end else begin
      active_bank <= next_active;
      written <= written_next;
      if (swap || knot_write) begin
        shadow_complete <= 1'b0;
      end else if (commit && written == '1) begin
        shadow_complete <= 1'b1;
      end
    end
  end

  // Register the write: one enable per knot and bank, and the data
  // The bank select reaches every knot register through these enables, so
  // that active_bank drives 24 flip-flops, not the select of each bank bit.
  // A write lands one cycle after its load word, into the bank that is the
  // shadow after any swap of the load word's cycle. No swap can follow in
  // the next cycle, since a load word clears shadow_complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0 <= '0;
      write1 <= '0;
    end else begin
      for (int j = 0; j < NUM_KNOTS; j++) begin
        write0[j] <= knot_write && knot_select == KNOT_BITS'(j) && next_active;
        write1[j] <= knot_write && knot_select == KNOT_BITS'(j) && !next_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= knot_data;
  end

  // write the bank that is the shadow
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_KNOTS; j++) begin
      if (!rst_n) begin
        bank0[j] <= UNITY;
        bank1[j] <= UNITY;
      end else begin
        if (write0[j]) begin
          bank0[j] <= write_data;
        end
        if (write1[j]) begin
          bank1[j] <= write_data;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // A registered write never lands in the active bank, and at most one
  // knot of one bank is written in a cycle.
  // The check starts after the first reset edge, because the netlist
  // simulations start every register at one or at random, and rst_n can be
  // high before the reset synchronizer has first pulled it low.
  // The flag starts at zero by its declaration in every simulation, random
  // starts included, so the lint rule against that is waived here.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // $onehot0 reads a variable, not the concatenation: Icarus Verilog 13.0
  // counts stale bits of an operand whose width is not a multiple of 32 in
  // its bit-counting functions (steveicarus/iverilog issue 1411), and the
  // four-state run printed false errors on all-zero and one-hot values.
  logic [2*NUM_KNOTS-1:0] registered_writes;
  assign registered_writes = {write0, write1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert ((write0 & {NUM_KNOTS{!active_bank}}) == '0 && (write1 & {NUM_KNOTS{active_bank}}) == '0)
        else $error("knot table: registered write into the active bank (write0 %b, write1 %b, active %b)",
                    write0, write1, active_bank);
      assert ($onehot0(registered_writes))
        else $error("knot table: more than one registered knot write (write0 %b, write1 %b)", write0, write1);
    end
  end
`endif

  // lowest drive level that places a sample at or above knot j
  function automatic logic [15:0] knot_level(input int j);
    return 16'((j * 65536 + NUM_KNOTS - 2) / (NUM_KNOTS - 1));
  endfunction

  // Find knot k = floor(level * (K - 1) / 2^16) by comparing the level with
  // the knot boundaries, which keeps the multiply by K - 1 off this path.
  always_comb begin
    above[0] = 1'b1;
    for (int j = 1; j < NUM_KNOTS; j++) begin
      above[j] = (j < NUM_KNOTS - 1) && read_level >= knot_level(j);
    end
  end

  // Read knots k and k + 1 of each bank, then take the active bank's pair
  // The bank is chosen after the knots, so that active_bank selects the 72
  // bits of the two knots read and not each of the 432 bank bits: chosen
  // first, it drove every bank bit's select through ten buffers, 180 ps of
  // the stage (chain-13 after routing).
  always_comb begin
    low_knot0 = '0;
    high_knot0 = '0;
    low_knot1 = '0;
    high_knot1 = '0;
    for (int j = 0; j < NUM_KNOTS - 1; j++) begin
      if (above[j] && !above[j+1]) begin
        low_knot0 = bank0[j];
        high_knot0 = bank0[j+1];
        low_knot1 = bank1[j];
        high_knot1 = bank1[j+1];
      end
    end
  end

  assign low_knot = active_bank ? low_knot1 : low_knot0;
  assign high_knot = active_bank ? high_knot1 : high_knot0;

  assign low_i = low_knot[2*GAIN_BITS-1:GAIN_BITS];
  assign low_q = low_knot[GAIN_BITS-1:0];
  assign high_i = high_knot[2*GAIN_BITS-1:GAIN_BITS];
  assign high_q = high_knot[GAIN_BITS-1:0];

  // Register the lower and the upper knot
  // The interpolation weighs the two knots by the fraction and its
  // complement, so no step T[k+1] - T[k] is formed here: its 19-bit subtract
  // ended the stage that missed setup by 17.8 ps at SS (chain-15).
  always_ff @(posedge clk) begin
    base_i <= low_i;
    base_q <= low_q;
    upper_i <= high_i;
    upper_q <= high_q;
  end

  // Read one knot of either bank for the status port. The status block
  // registers a one-hot select per knot and bank, so this is an AND-OR of
  // the bank registers with no index compare.
  always_comb begin
    readback_knot = '0;
    for (int j = 0; j < NUM_KNOTS; j++) begin
      readback_knot = readback_knot
                    | ({2*GAIN_BITS{readback_select0[j]}} & bank0[j])
                    | ({2*GAIN_BITS{readback_select1[j]}} & bank1[j]);
    end
  end

endmodule

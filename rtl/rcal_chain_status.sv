// Chain status and readback

module rcal_chain_status
  import rcal_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    half_state,

  input  logic [7:0]              ld_raddr,
  output logic [NUM_KNOTS-1:0]    readback_select0,
  output logic [NUM_KNOTS-1:0]    readback_select1,
  input  logic [2*GAIN_BITS-1:0]  readback_knot,

  input  logic                    active_bank,
  input  logic                    next_active,
  input  logic                    shadow_complete,
  input  logic [4:0]              loop_delay,
  input  logic [4:0]              stat_shift,
  input  logic [15:0]             power_scale,

  output logic [2*GAIN_BITS-1:0]  sts_rdata,
  output logic                    sts_active_bank,
  output logic                    sts_shadow_complete,
  output logic                    sts_half_phase
);

  logic [7:0]              read_address;
  logic [7:0]              select_address;
  logic [7:0]              active_offset;
  logic [7:0]              shadow_offset;
  logic                    knot_address;
  logic                    shadow_address;
  logic [KNOT_BITS-1:0]    knot_index;
  logic                    knot_bank;
  logic                    read_knot;
  logic                    readback_shadow;
  logic [KNOT_BITS-1:0]    readback_index;
  logic                    readback_bank;
  logic [2*GAIN_BITS-1:0]  read_data;

  // capture the read address
  always_ff @(posedge clk) begin
    read_address <= ld_raddr;
  end

  // Decode it in a stage of its own. The address is static, and the word
  // still reaches sts_rdata on the third clk_dp edge after the address
  // changes, one edge before the top samples it.
  assign active_offset = read_address - LD_KNOT_BASE;
  assign shadow_offset = read_address - LD_SHADOW_BASE;
  assign knot_address = active_offset < 8'(NUM_KNOTS) || shadow_offset < 8'(NUM_KNOTS);
  assign shadow_address = shadow_offset < 8'(NUM_KNOTS);
  assign knot_index = shadow_address ? KNOT_BITS'(shadow_offset) : KNOT_BITS'(active_offset);

  // Select the bank that the readback reads. active_bank loads next_active, or
  // zero in reset, at the same edge, so readback_bank always equals
  // active_bank ^ readback_shadow.
  assign knot_bank = (rst_n & next_active) ^ shadow_address;

  always_ff @(posedge clk) begin
    select_address <= read_address;
    read_knot <= knot_address;
    readback_shadow <= shadow_address;
    readback_index <= knot_index;
    readback_bank <= knot_bank;
  end

  // Register the readback select one-hot, a bit per knot and bank, all zero
  // outside the knot addresses. The knot table reads with an AND-OR of its
  // bank registers, so no index compare or bank XOR lies between these
  // registers and sts_rdata (chain-11 sign-off, setup at SS: -39.1 ps
  // through the index decode). readback_index and readback_bank remain
  // only for the assertions.
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM_KNOTS; j++) begin
      readback_select0[j] <= knot_address && knot_index == KNOT_BITS'(j) && !knot_bank;
      readback_select1[j] <= knot_address && knot_index == KNOT_BITS'(j) && knot_bank;
    end
  end

`ifndef SYNTHESIS
  // The select registers, the bank register and the decode they stand for
  // agree after the first reset edge (the netlist simulations start
  // registers at one or at random).
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // $onehot0 reads a variable, not the concatenation: Icarus Verilog 13.0
  // counts stale bits of an operand whose width is not a multiple of 32 in
  // its bit-counting functions (steveicarus/iverilog issue 1411), and the
  // four-state run printed false errors on all-zero and one-hot values.
  logic [2*NUM_KNOTS-1:0] readback_selects;
  assign readback_selects = {readback_select1, readback_select0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    // Check the bank and the selects only for a known decoded read address.
    // It comes from word_address and read_addr in the packet handler, which
    // have no reset and stay X in four-state simulation until the first
    // command; an X bank or select bit still fails once the address is known.
    if (reset_seen && !$isunknown({read_knot, readback_shadow, readback_index})) begin
      assert (readback_bank == (active_bank ^ readback_shadow))
        else $error("chain status: readback bank %b differs from active bank %b xor shadow %b",
                    readback_bank, active_bank, readback_shadow);
      assert (readback_select0 == ({NUM_KNOTS{read_knot && !readback_bank}} & (NUM_KNOTS'(1) << readback_index))
              && readback_select1 == ({NUM_KNOTS{read_knot && readback_bank}} & (NUM_KNOTS'(1) << readback_index)))
        else $error("chain status: readback select %b/%b (bank 1/bank 0) differs from knot %0d of bank %b (knot address %b)",
                    readback_select1, readback_select0, readback_index, readback_bank, read_knot);
    end
    if (reset_seen) begin
      assert ($onehot0(readback_selects))
        else $error("chain status: more than one readback select bit (bank 1 %b, bank 0 %b)",
                    readback_select1, readback_select0);
    end
  end
`endif

  // select the word
  always_comb begin
    if (read_knot) begin
      read_data = readback_knot;
    end else begin
      case (select_address)
        LD_LOOP_DELAY:  read_data = (2*GAIN_BITS)'(loop_delay);
        LD_STAT_SHIFT:  read_data = (2*GAIN_BITS)'(stat_shift);
        LD_POWER_SCALE: read_data = (2*GAIN_BITS)'(power_scale);
        LD_STATUS:      read_data = (2*GAIN_BITS)'({shadow_complete, active_bank});
        default:        read_data = '0;
      endcase
    end
  end

  // The top reads these outputs with clk_half and clk_qtr registers, so they
  // load only in the cycle that ends at a falling edge of clk_half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_rdata <= '0;
      sts_active_bank <= 1'b0;
      sts_shadow_complete <= 1'b0;
    end else if (half_state) begin
      sts_rdata <= read_data;
      sts_active_bank <= active_bank;
      sts_shadow_complete <= shadow_complete;
    end
  end

  // copy the divider state for the phase check
  always_ff @(posedge clk) begin
    sts_half_phase <= half_state;
  end

endmodule

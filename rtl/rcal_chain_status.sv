// Chain status and readback

module rcal_chain_status
  import rcal_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    half_state,

  input  logic [7:0]              ld_raddr,
  output logic [KNOT_BITS-1:0]    readback_index,
  output logic                    readback_bank,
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
  logic                    read_knot;
  logic                    readback_shadow;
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

  always_ff @(posedge clk) begin
    select_address <= read_address;
    read_knot <= active_offset < 8'(NUM_KNOTS) || shadow_offset < 8'(NUM_KNOTS);
    readback_shadow <= shadow_offset < 8'(NUM_KNOTS);
    readback_index <= (shadow_offset < 8'(NUM_KNOTS)) ? KNOT_BITS'(shadow_offset) : KNOT_BITS'(active_offset);
  end

  // Register the readback's bank select. active_bank loads next_active, or
  // zero in reset, at the same edge, so this register always equals
  // active_bank ^ readback_shadow. The select reaches the 288 bank bits of the
  // readback mux from its own register, instead of through active_bank's
  // wire and an XOR (chain-10 sign-off, setup at SS: -20.0 ps on this path).
  always_ff @(posedge clk) begin
    readback_bank <= (rst_n & next_active) ^ (shadow_offset < 8'(NUM_KNOTS));
  end

`ifndef SYNTHESIS
  // The register and the bank it stands for agree after the first reset
  // edge (the netlist simulations start registers at one or at random).
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      assert (readback_bank == (active_bank ^ readback_shadow))
        else $error("chain status: readback bank %b differs from active bank %b xor shadow %b",
                    readback_bank, active_bank, readback_shadow);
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

// Chain load words and settings

module rcal_chain_settings
  import rcal_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ld_valid,
  input  logic [7:0]              ld_addr,
  input  logic [2*GAIN_BITS-1:0]  ld_data,

  output logic                    knot_write,
  output logic [KNOT_BITS-1:0]    knot_select,
  output logic [2*GAIN_BITS-1:0]  knot_data,
  output logic                    commit,

  output logic [4:0]              loop_delay,
  output logic [4:0]              stat_shift,
  output logic [15:0]             power_scale
);

  localparam logic [4:0] STAT_SHIFT_RESET = 5'd16;
  localparam logic [15:0] POWER_SCALE_RESET = 16'h8000;

  logic                    load_valid;
  logic [7:0]              load_address;
  logic [2*GAIN_BITS-1:0]  load_data;
  logic [7:0]              knot_offset;
  logic                    write_loop_delay;
  logic                    write_stat_shift;
  logic                    write_power_scale;

  // capture the load word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_address <= ld_addr;
    load_data <= ld_data;
  end

  // decode it
  assign knot_offset = load_address - LD_KNOT_BASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      knot_write <= 1'b0;
      commit <= 1'b0;
      write_loop_delay <= 1'b0;
      write_stat_shift <= 1'b0;
      write_power_scale <= 1'b0;
    end else begin
      knot_write <= load_valid && knot_offset < 8'(NUM_KNOTS);
      commit <= load_valid && load_address == LD_COMMIT;
      write_loop_delay <= load_valid && load_address == LD_LOOP_DELAY;
      write_stat_shift <= load_valid && load_address == LD_STAT_SHIFT;
      write_power_scale <= load_valid && load_address == LD_POWER_SCALE;
    end
  end

  always_ff @(posedge clk) begin
    knot_select <= KNOT_BITS'(knot_offset);
    knot_data <= load_data;
  end

  // Write the settings one stage behind the decode. The top raises ld_valid
  // in a cycle that ends at a falling edge of clk_half, so these registers,
  // which clk_half registers read, change only at such edges too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_delay <= '0;
      stat_shift <= STAT_SHIFT_RESET;
      power_scale <= POWER_SCALE_RESET;
    end else begin
      if (write_loop_delay) begin
        loop_delay <= (knot_data[4:0] > 5'(LOOP_DELAY_MAX)) ? 5'(LOOP_DELAY_MAX) : knot_data[4:0];
      end
      if (write_stat_shift) begin
        stat_shift <= knot_data[4:0];
      end
      if (write_power_scale) begin
        power_scale <= knot_data[15:0];
      end
    end
  end

endmodule

// Chain stand-in for the top unit bench

module rcal_chain
  import rcal_pkg::*;
(
  input  logic                          clk_dp,
  input  logic                          rst_dp_n,
  input  logic                          rst_half_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [CHAIN_SCAN_CHAINS-1:0]  scan_in,
  output logic [CHAIN_SCAN_CHAINS-1:0]  scan_out,

  input  logic [31:0]                   tx_in_data,
  input  logic                          tx_in_valid,
  output logic [31:0]                   tx_out_data,
  output logic                          tx_out_valid,

  input  logic [31:0]                   orx_data,
  input  logic                          orx_valid,
  input  logic                          slot_strobe,

  output logic                          stat_valid,
  output logic [BIN_BITS-1:0]           stat_bin,
  output logic [CORR_RECORD_BITS-1:0]   stat_corr_re,
  output logic [CORR_RECORD_BITS-1:0]   stat_corr_im,
  output logic [POWER_RECORD_BITS-1:0]  stat_power,

  input  logic                          ld_valid,
  input  logic [7:0]                    ld_addr,
  input  logic [2*GAIN_BITS-1:0]        ld_data,
  input  logic [7:0]                    ld_raddr,

  output logic [2*GAIN_BITS-1:0]        sts_rdata,
  output logic [4:0]                    sts_shift,
  output logic                          sts_active_bank,
  output logic                          sts_shadow_complete,
  output logic                          sts_half_phase
);

  logic                         dp_reset_n;

  // register the port reset as the chain does
  always_ff @(posedge clk_dp) begin
    dp_reset_n <= rst_dp_n;
  end

  localparam logic [2*GAIN_BITS-1:0] UNITY = {GAIN_BITS'(GAIN_UNITY), GAIN_BITS'(0)};

  logic                         clk_half;
  logic                         half_state;
  logic [2*GAIN_BITS-1:0]       active_table [NUM_KNOTS];
  logic [2*GAIN_BITS-1:0]       shadow_table [NUM_KNOTS];
  logic [NUM_KNOTS-1:0]         written;
  logic                         complete;
  logic                         bank;
  logic [4:0]                   loop_delay;
  logic [4:0]                   stat_shift;
  logic [15:0]                  power_scale;
  logic [32:0]                  stage_word [3];
  logic [23:0]                  magnitude;
  logic [1:0]                   strobe_delay;
  logic                         swap;

  assign scan_out = scan_in & {CHAIN_SCAN_CHAINS{scan_en & test_mode}};

  rcal_clock_div2 u_divider (
    .clk_dp     (clk_dp),
    .rst_dp_n   (dp_reset_n),
    .test_mode  (test_mode),
    .clk_half   (clk_half),
    .half_state (half_state)
  );

  always_ff @(posedge clk_dp) begin
    sts_half_phase <= half_state;
    tx_out_data <= tx_in_data;
    tx_out_valid <= tx_in_valid;
  end

  // Delay the strobe by two edges, as the chain does, so that the bank
  // changes five edges after the strobe is presented. The swap acts first,
  // so that a load goes to the shadow table after the swap.
  always_ff @(posedge clk_dp) begin
    if (!dp_reset_n) begin
      strobe_delay <= 2'd0;
    end else begin
      strobe_delay <= {strobe_delay[0], slot_strobe};
    end
  end

  assign swap = strobe_delay[1] & complete;

  always_ff @(posedge clk_dp) begin
    if (!dp_reset_n) begin
      for (int j = 0; j < NUM_KNOTS; j++) begin
        active_table[j] <= UNITY;
        shadow_table[j] <= UNITY;
      end
      written <= '0;
      complete <= 1'b0;
      bank <= 1'b0;
      loop_delay <= 5'd0;
      stat_shift <= 5'd16;
      power_scale <= 16'h8000;
    end else begin
      if (swap) begin
        for (int j = 0; j < NUM_KNOTS; j++) begin
          active_table[j] <= shadow_table[j];
          shadow_table[j] <= active_table[j];
        end
        bank <= ~bank;
        complete <= 1'b0;
        written <= '0;
      end
      if (ld_valid) begin
        if (ld_addr < 8'(NUM_KNOTS)) begin
          if (swap) begin
            shadow_table[ld_addr] <= ld_data;
            written <= NUM_KNOTS'(1) << ld_addr;
          end else begin
            shadow_table[ld_addr] <= ld_data;
            written[ld_addr] <= 1'b1;
          end
          complete <= 1'b0;
        end else if (ld_addr == LD_COMMIT) begin
          if (&written && !swap) begin
            complete <= 1'b1;
          end
        end else if (ld_addr == LD_LOOP_DELAY) begin
          loop_delay <= (ld_data[4:0] > 5'd16) ? 5'd16 : ld_data[4:0];
        end else if (ld_addr == LD_STAT_SHIFT) begin
          stat_shift <= ld_data[4:0];
        end else if (ld_addr == LD_POWER_SCALE) begin
          power_scale <= ld_data[15:0];
        end
      end
    end
  end

  // readback
  // The settings and the table state change only at edges that are not half
  // edges, as in the chain.
  assign sts_shift = stat_shift;

  always_ff @(posedge clk_dp) begin
    if (!dp_reset_n) begin
      sts_active_bank <= 1'b0;
      sts_shadow_complete <= 1'b0;
    end else if (half_state) begin
      sts_active_bank <= bank;
      sts_shadow_complete <= complete;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (ld_raddr < 8'(NUM_KNOTS)) begin
      sts_rdata <= active_table[ld_raddr];
    end else if (ld_raddr >= LD_SHADOW_BASE && ld_raddr < LD_SHADOW_BASE + 8'(NUM_KNOTS)) begin
      sts_rdata <= shadow_table[ld_raddr - LD_SHADOW_BASE];
    end else if (ld_raddr == LD_LOOP_DELAY) begin
      sts_rdata <= 36'(loop_delay);
    end else if (ld_raddr == LD_STAT_SHIFT) begin
      sts_rdata <= 36'(stat_shift);
    end else if (ld_raddr == LD_POWER_SCALE) begin
      sts_rdata <= 36'(power_scale);
    end else if (ld_raddr == LD_STATUS) begin
      sts_rdata <= {34'd0, complete, bank};
    end else begin
      sts_rdata <= '0;
    end
  end

  // records three clk_half stages behind the orx port
  // Each ORX word becomes a record directly. Bits 31:8 are the magnitude
  // (the power), bits 7:6 choose the correlation and bits 5:0 are the bin.
  always_ff @(posedge clk_half) begin
    stage_word[0] <= {orx_valid & rst_half_n, orx_data};
    stage_word[1] <= stage_word[0];
    stage_word[2] <= stage_word[1];
  end

  assign magnitude = stage_word[2][31:8];

  // re-sample on clk_dp at the edge after each half edge
  always_ff @(posedge clk_dp) begin
    if (half_state) begin
      stat_valid <= stage_word[2][32];
      stat_bin <= stage_word[2][5:0];
      stat_power <= 32'(magnitude);
      case (stage_word[2][7:6])
        2'd0: begin
          stat_corr_re <= 33'(magnitude);
          stat_corr_im <= 33'd0;
        end
        2'd1: begin
          stat_corr_re <= -33'(magnitude);
          stat_corr_im <= 33'(magnitude >> 1);
        end
        2'd2: begin
          stat_corr_re <= 33'(magnitude);
          stat_corr_im <= -33'(magnitude >> 1);
        end
        default: begin
          stat_corr_re <= -33'(magnitude >> 2);
          stat_corr_im <= -33'(magnitude);
        end
      endcase
    end
  end

endmodule

// Slot strobe pipeline and swap tracking

module rcal_strobe_pipe (
  input  logic       clk_dp,
  input  logic       rst_dp_n,
  input  logic       half_state,
  input  logic       slot_strobe,
  output logic       chain_strobe,
  input  logic [3:0] chain_active_bank,
  output logic [3:0] recent_swap
);

  // The count starts 10 or 11 edges after the strobe is presented and runs
  // for 26 edges. A WINDOW command samples recent_swap at the quarter edge
  // after its header transfer, where it is then set exactly for the strobes
  // presented in the 32 cycles before that transfer.
  localparam logic [3:0] SWAP_HOLD = 4'd13;

  logic       strobe_pin;
  logic [3:0] bank_seen;
  logic [3:0] bank_last;
  logic [3:0] swap_count [4];

  // pin register, then one distribution register to every chain
  always_ff @(posedge clk_dp) begin
    strobe_pin <= slot_strobe;
    chain_strobe <= strobe_pin;
  end

  // track each chain's active bank
  // The chains' status registers change only at edges that are not half
  // edges, and these registers, which clk_qtr registers read, load only there
  // too. So the count steps once every two clk_dp cycles.
  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      bank_seen <= '0;
      bank_last <= '0;
    end else if (half_state) begin
      bank_seen <= chain_active_bank;
      bank_last <= bank_seen;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_swap
    always_ff @(posedge clk_dp) begin
      if (!rst_dp_n) begin
        swap_count[k] <= '0;
      end else if (half_state) begin
        if (bank_seen[k] != bank_last[k]) begin
          swap_count[k] <= SWAP_HOLD;
        end else if (swap_count[k] != '0) begin
          swap_count[k] <= swap_count[k] - 4'd1;
        end
      end
    end

    assign recent_swap[k] = (swap_count[k] != '0);
  end

endmodule

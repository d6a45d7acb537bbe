// Fitter sequencer after an empty-mask refit

module m90_sequencer_miter
  import rcal_fitter_pkg::*;
#(
  parameter bit CHAIN_ALWAYS = 1'b0
)
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic [3:0]     chain_mask,
  input  logic [3:0]     stats_valid,
  input  flow_control_t  flow,
  input  logic [2:0]     code_0,
  input  logic [2:0]     code_1,
  input  logic           handover_done
);

  logic                   busy [2];
  logic                   accept [2];
  logic [15:0]            fit_status [2];
  logic [PC_BITS-1:0]     pc [2];
  logic                   running [2];
  logic                   slot [2];
  logic [INDEX_BITS-1:0]  index [2];
  logic [1:0]             chain_a [2];
  logic [1:0]             chain_b [2];
  logic [1:0]             present [2];
  logic                   handover_start [2];
  logic [1:0]             send [2];
  logic [2:0]             code [2];

  assign code[0] = code_0;
  assign code[1] = code_1;

  rcal_fitter_sequencer original (
    .clk (clk), .rst_n (rst_n), .start (start), .chain_mask (chain_mask), .stats_valid (stats_valid),
    .busy (busy[0]), .accept (accept[0]), .fit_status (fit_status[0]), .pc (pc[0]), .flow (flow),
    .running (running[0]), .slot (slot[0]), .index (index[0]), .chain (chain_a), .present (present[0]),
    .code (code), .handover_start (handover_start[0]), .send (send[0]), .handover_done (handover_done)
  );

  rcal_fitter_sequencer_m90 mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .chain_mask (chain_mask), .stats_valid (stats_valid),
    .busy (busy[1]), .accept (accept[1]), .fit_status (fit_status[1]), .pc (pc[1]), .flow (flow),
    .running (running[1]), .slot (slot[1]), .index (index[1]), .chain (chain_b), .present (present[1]),
    .code (code), .handover_start (handover_start[1]), .send (send[1]), .handover_done (handover_done)
  );

  // start both copies from a clk_qtr reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Every output but the chain numbers is equal in every cycle. The chain
  // numbers are equal while a pair is fitted, checked and handed over, which
  // is when the issue stage and the hand-over read them.
  always_comb begin
    if (started) begin
      assert (busy[0] == busy[1] && accept[0] == accept[1] && fit_status[0] == fit_status[1]);
      assert (pc[0] == pc[1] && running[0] == running[1] && slot[0] == slot[1] && index[0] == index[1]);
      assert (present[0] == present[1] && handover_start[0] == handover_start[1] && send[0] == send[1]);
      assert (original.state == mutant.state && original.pending == mutant.pending);
      if (CHAIN_ALWAYS || !(original.state inside {3'd0, 3'd1})) begin
        assert (chain_a[0] == chain_b[0] && chain_a[1] == chain_b[1]);
      end
    end
  end

endmodule

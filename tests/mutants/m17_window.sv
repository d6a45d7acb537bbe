// Window shift bound taken at a start

module m17_window_miter
  import rcal_pkg::*;
#(
  parameter bit STABLE_SHIFTS = 1'b1
)
(
  input  logic                   clk,
  input  logic                   rst_half_n,
  input  logic                   window_start,
  input  logic [COUNT_BITS-1:0]  window_length,
  input  logic [3:0][4:0]        chain_shift
);

  logic window_active [2];
  logic window_clear [2];
  logic count_enable [2];
  logic stats_intact [2];

  // Both clock pins take one clock and half_state stays high. The only
  // clk_dp register of the window, its copy of the chains' shifts, then
  // loads at every edge, and the clk_half registers still see any sequence
  // of shifts.
  rcal_window original (
    .clk_dp (clk), .clk_half (clk), .rst_half_n (rst_half_n), .half_state (1'b1),
    .window_start (window_start), .window_length (window_length), .chain_shift (chain_shift),
    .window_active (window_active[0]), .window_clear (window_clear[0]), .count_enable (count_enable[0]),
    .stats_intact (stats_intact[0])
  );

  rcal_window_m17 mutant (
    .clk_dp (clk), .clk_half (clk), .rst_half_n (rst_half_n), .half_state (1'b1),
    .window_start (window_start), .window_length (window_length), .chain_shift (chain_shift),
    .window_active (window_active[1]), .window_clear (window_clear[1]), .count_enable (count_enable[1]),
    .stats_intact (stats_intact[1])
  );

  // start both copies from a clk_half reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_half_n);
    end
  end

  // Hold the chains' shifts from the cycle before a window start is seen
  // through the second cycle after it. No STAT_SHIFT write can land there:
  // the configuration stream takes the WINDOW command alone, between the
  // report of the write before it and that of the command itself.
  logic [3:0][4:0] last_shift;
  logic [2:0]      recent_starts = 3'd0;

  always_ff @(posedge clk) begin
    last_shift <= chain_shift;
    recent_starts <= {recent_starts[1:0], original.start_edge};
  end

  always_comb begin
    if (STABLE_SHIFTS && started && (original.start_edge || recent_starts != '0)) begin
      assume (chain_shift == last_shift);
    end
  end

  // The outputs are equal, and so is the bound at the edge that uses it.
  // The length is taken at each start, and read only after one.
  always_comb begin
    if (started) begin
      assert (window_active[0] == window_active[1] && window_clear[0] == window_clear[1]);
      assert (count_enable[0] == count_enable[1] && stats_intact[0] == stats_intact[1]);
      assert (original.phase == mutant.phase && original.timer == mutant.timer
              && original.start_seen == mutant.start_seen && original.records_left == mutant.records_left);
      if (original.phase != 2'd0) begin
        assert (original.length_taken == mutant.length_taken);
      end
      if (original.phase == 2'd1 && original.timer == 2'd0) begin
        assert (original.window_records == mutant.window_records);
      end
    end
  end

endmodule

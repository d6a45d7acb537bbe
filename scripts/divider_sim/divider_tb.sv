// Divider phase testbench

`timescale 1ps/100fs

module divider_tb;

  localparam real PERIOD = 813.8;
  localparam int EVENTS = 12;
  localparam int CHAINS = 4;

  // Edges after a change of rst_dp_n, counted from the first edge that
  // samples it (block specification, Resets). After the fall the dividers
  // stop at the fourth edge and the phase outputs are low from the third.
  // After the rise both divided clocks restart at the fifth.
  localparam int STOP_EDGE = 4;
  localparam int MARKS_LOW_EDGE = 3;
  localparam int RESTART_EDGE = 5;

  logic        clk_dp = 1'b0;
  logic        rst_dp_n = 1'b1;
  logic        rst_half_n = 1'b1;
  logic        rst_qtr_n = 1'b1;
  logic        half_phase;
  logic        qtr_phase;
  logic [23:0] scan_out;

  always #(PERIOD / 2) clk_dp = ~clk_dp;

  rcal_top dut (
    .clk_dp        (clk_dp),
    .scan_clk      (1'b0),
    .rst_dp_n      (rst_dp_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .tx_in0_data   ('0),
    .tx_in0_valid  (1'b0),
    .tx_in1_data   ('0),
    .tx_in1_valid  (1'b0),
    .tx_in2_data   ('0),
    .tx_in2_valid  (1'b0),
    .tx_in3_data   ('0),
    .tx_in3_valid  (1'b0),
    .tx_out0_data  (),
    .tx_out0_valid (),
    .tx_out1_data  (),
    .tx_out1_valid (),
    .tx_out2_data  (),
    .tx_out2_valid (),
    .tx_out3_data  (),
    .tx_out3_valid (),
    .orx0_data     ('0),
    .orx0_valid    (1'b0),
    .orx1_data     ('0),
    .orx1_valid    (1'b0),
    .orx2_data     ('0),
    .orx2_valid    (1'b0),
    .orx3_data     ('0),
    .orx3_valid    (1'b0),
    .slot_strobe   (1'b0),
    .cfg_data      ('0),
    .cfg_valid     (1'b0),
    .cfg_ready     (),
    .rpt_data      (),
    .rpt_valid     (),
    .rpt_ready     (1'b0),
    .half_phase    (half_phase),
    .qtr_phase     (qtr_phase)
  );

  // Divider outputs
  // The outputs of the dividers' bypass muxes, which the constraints also
  // name as the generated clocks' sources.
  wire             top_half = dut.\u_clock_reset.u_half_divider.u_bypass.u_mux .Y;
  wire             top_qtr = dut.\u_clock_reset.u_qtr_divider.u_bypass.u_mux .Y;
  wire [CHAINS-1:0] chain_half = {dut.u_chain3.\u_divider.u_bypass.u_mux .Y,
                                 dut.u_chain2.\u_divider.u_bypass.u_mux .Y,
                                 dut.u_chain1.\u_divider.u_bypass.u_mux .Y,
                                 dut.u_chain0.\u_divider.u_bypass.u_mux .Y};

  // Edge count and reset schedule
  // Edge n is the n-th rising edge of clk_dp. A pin that changes between
  // edges n and n + 1 is first seen at edge n + 1.
  int   edge_count = 0;
  int   hold_from = 1 << 30;
  int   restart_edge = 1 << 30;
  int   last_run_edge = 1 << 30;
  int   marks_low_from = 1 << 30;
  int   check_from = 1 << 30;
  int   errors = 0;
  int   checked = 0;

  always @(posedge clk_dp) begin
    edge_count <= edge_count + 1;
  end

  // Check every cycle
  // Values are taken half a period after each edge, when the zero-delay
  // netlist has settled. State "running" means the dividers toggle at every
  // edge: up to the edge before they stop, and again from the restart.
  logic last_half;
  logic last_qtr;
  logic last_half_phase;
  logic last_qtr_phase;

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("divider_tb: edge %0d: %s", edge_count, message);
    end
  endtask

  always @(negedge clk_dp) begin
    logic half_rise;
    logic qtr_rise;
    logic running;
    logic held;
    half_rise = !last_half && top_half;
    qtr_rise = !last_qtr && top_qtr;
    running = edge_count <= last_run_edge || edge_count >= restart_edge;
    held = edge_count >= hold_from && edge_count < restart_edge;
    if (edge_count >= check_from) begin
      checked++;
      if (chain_half != {CHAINS{top_half}}) begin
        report($sformatf("clk_half differs: top %b, chains 3 to 0 %b", top_half, chain_half));
      end
      if (qtr_rise && !half_rise) begin
        report("clk_qtr rises without clk_half");
      end
      if (last_half_phase && !half_rise) begin
        report("half_phase was high, but clk_half does not rise");
      end
      if (last_qtr_phase && !qtr_rise) begin
        report("qtr_phase was high, but clk_qtr does not rise");
      end
      if (half_rise && !last_half_phase && edge_count != restart_edge) begin
        report("clk_half rises unmarked, and not at the restart");
      end
      if (qtr_rise && !last_qtr_phase && edge_count != restart_edge) begin
        report("clk_qtr rises unmarked, and not at the restart");
      end
      if (running && top_half == last_half) begin
        report("clk_half does not toggle");
      end
      if (running && (top_qtr != last_qtr) != half_rise) begin
        report("clk_qtr does not change exactly at the rising edges of clk_half");
      end
      if (held && (top_half || top_qtr)) begin
        report("a divider is not held low in reset");
      end
      if (edge_count >= marks_low_from && edge_count < restart_edge && (half_phase || qtr_phase)) begin
        report("a phase output is high in reset");
      end
    end
    last_half = top_half;
    last_qtr = top_qtr;
    last_half_phase = half_phase;
    last_qtr_phase = qtr_phase;
  end

  // Wait a number of cycles, then a random part of the next one
  // Pins change in the first or second half of a cycle, at least 5% away
  // from both clock edges. A pin that changed at the falling edge would
  // race the checker, which Verilator then skipped in one such cycle.
  task automatic wait_cycles(int cycles);
    real fraction;
    repeat (cycles) @(posedge clk_dp);
    fraction = 0.05 + 0.4 * real'($urandom_range(1000)) / 1000.0;
    if ($urandom_range(1) == 1) begin
      fraction += 0.5;
    end
    #(PERIOD * fraction);
  endtask

  // Pulse one or more reset pins
  task automatic pulse(string name, bit dp, bit half, bit qtr, int cycles);
    $display("divider_tb: edge %0d: %s low for %0d clk_dp cycles", edge_count, name, cycles);
    if (dp) begin
      last_run_edge = edge_count + STOP_EDGE - 1;
      hold_from = edge_count + STOP_EDGE;
      marks_low_from = edge_count + MARKS_LOW_EDGE;
      restart_edge = 1 << 30;
      check_from = check_from < hold_from ? check_from : hold_from;
    end
    rst_dp_n = rst_dp_n & !dp;
    rst_half_n = rst_half_n & !half;
    rst_qtr_n = rst_qtr_n & !qtr;
    wait_cycles(cycles);
    if (dp) begin
      restart_edge = edge_count + RESTART_EDGE;
    end
    rst_dp_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
  endtask

  initial begin
    int seed;
    int choice;
    string phase;
    // The schedule's random numbers follow the simulator's seed
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("divider_tb: seed %0d, clk_dp period %.1f ps", seed, PERIOD);

    // Start from the random state of every flip-flop
    wait_cycles(2 + $urandom_range(7));
    phase = "in phase";
    if (chain_half != {CHAINS{top_half}}) begin
      phase = "out of phase";
    end
    $display("divider_tb: edge %0d: before any reset, clk_half %b, chains 3 to 0 %b, %s", edge_count,
             top_half, chain_half, phase);

    // First reset
    if (seed % 2 == 1) begin
      pulse("rst_dp_n alone", 1, 0, 0, 2 + $urandom_range(4));
    end else begin
      pulse("all three resets", 1, 1, 1, 8 + $urandom_range(8));
    end
    wait_cycles(12 + $urandom_range(28));

    // Further resets in random order, lengths and phases
    // Each is at least its interface minimum: 2 clk_dp cycles, 2 clk_half
    // cycles (4) and 2 clk_qtr cycles (8).
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      choice = $urandom_range(3);
      case (choice)
        0: pulse("rst_dp_n alone", 1, 0, 0, 2 + $urandom_range(4));
        1: pulse("rst_half_n alone", 0, 1, 0, 4 + $urandom_range(6));
        2: pulse("rst_qtr_n alone", 0, 0, 1, 8 + $urandom_range(8));
        default: pulse("all three resets", 1, 1, 1, 8 + $urandom_range(8));
      endcase
      wait_cycles(12 + $urandom_range(28));
    end
    wait_cycles(40);

    $display("divider_tb: %0d cycles checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 20000);
    $display("divider_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule

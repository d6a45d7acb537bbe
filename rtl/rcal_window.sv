// Statistics window control

module rcal_window
  import rcal_pkg::*;
(
  input  logic                  clk_dp,
  input  logic                  clk_half,
  input  logic                  rst_half_n,
  input  logic                  half_state,
  input  logic                  window_start,
  input  logic [COUNT_BITS-1:0] window_length,
  input  logic [3:0][4:0]       chain_shift,
  output logic                  window_active,
  output logic                  window_clear,
  output logic                  count_enable,
  output logic                  stats_intact
);

  typedef enum logic [1:0] {
    IDLE,
    DELAY,
    COUNT,
    DRAIN
  } phase_t;

  phase_t                phase;
  logic                  start_seen;
  logic                  start_edge;
  logic [1:0]            timer;
  logic [3:0][4:0]       stat_shift;
  logic [4:0]            shift_low;
  logic [4:0]            shift_high;
  logic [4:0]            shift_min;
  logic [4:0]            shift_taken;
  logic [COUNT_BITS-1:0] length_taken;
  logic [COUNT_BITS-1:0] length_limit;
  logic [COUNT_BITS-1:0] window_records;
  logic [COUNT_BITS-1:0] records_left;
  logic                  shift_lowered;
  logic                  shift_seen_low;

  // take the chains' shifts at edges that are not half edges
  // The chains' settings change only at such edges, and this boundary
  // register keeps the minimum below out of the path from the chains.
  always_ff @(posedge clk_dp) begin
    if (half_state) begin
      stat_shift <= chain_shift;
    end
  end

  // find the smallest shift of the four chains
  assign shift_low = (stat_shift[0] < stat_shift[1]) ? stat_shift[0] : stat_shift[1];
  assign shift_high = (stat_shift[2] < stat_shift[3]) ? stat_shift[2] : stat_shift[3];
  assign shift_min = (shift_low < shift_high) ? shift_low : shift_high;

  // clamp the length to 2^s - 1 records
  always_comb begin
    for (int i = 0; i < COUNT_BITS; i++) begin
      length_limit[i] = (5'(i) < shift_taken);
    end
  end

  assign window_records = (length_taken < length_limit) ? length_taken : length_limit;

  // end the window on a lower shift
  // The length bound holds only for records shifted by at least the shift
  // taken when the window opened, and each chain shifts a record by its
  // STAT_SHIFT as it is when the record's ORX sample is captured. A chain
  // whose STAT_SHIFT falls below the taken shift after the window has
  // opened therefore ends it. The copy above sees the change two clk_dp
  // edges after the chain, and counting stops at the next half edge, just
  // before the first record with the lower shift reaches the accumulators.
  // The flag holds until the next window start, so a shift that is lowered
  // and raised again within the delay still ends the window.
  assign shift_lowered = (phase == DELAY || phase == COUNT) && (shift_min < shift_taken);

  // The start request is a clk_qtr register seen at two half edges, so take
  // its rising edge only.
  assign start_edge = window_start & ~start_seen;

  // take the settings when the window opens
  always_ff @(posedge clk_half) begin
    if (start_edge) begin
      shift_taken <= shift_min;
      length_taken <= window_length;
    end
  end

  // mark the statistics of the last window intact
  // A clk_half reset clears the flag, and only the next window start sets it
  // again, so the statistics valid flags can tell an interrupted window.
  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      if (start_edge) begin
        stats_intact <= 1'b1;
      end
    end else begin
      stats_intact <= 1'b0;
    end
  end

  // sequence the window
  // The clear and the first counted record fall on the fourth half edge
  // after the request is seen, which is the seventh after the quarter edge
  // that transfers the header.
  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      start_seen <= window_start;
      window_clear <= 1'b0;
      if (start_edge) begin
        phase <= DELAY;
        timer <= 2'd2;
        window_active <= 1'b1;
        count_enable <= 1'b0;
        shift_seen_low <= 1'b0;
      end else begin
        if (shift_lowered) begin
          shift_seen_low <= 1'b1;
        end
        case (phase)
          DELAY: begin
            if (timer == 2'd0) begin
              phase <= COUNT;
              window_clear <= 1'b1;
              count_enable <= (window_records != '0) && !shift_lowered && !shift_seen_low;
              records_left <= window_records;
            end else begin
              timer <= timer - 2'd1;
            end
          end
          COUNT: begin
            if (count_enable) begin
              records_left <= records_left - 1'b1;
              count_enable <= (records_left != COUNT_BITS'(1)) && !shift_lowered;
            end else begin
              phase <= DRAIN;
            end
          end
          DRAIN: begin
            phase <= IDLE;
            window_active <= 1'b0;
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end else begin
      phase <= IDLE;
      start_seen <= 1'b1;
      timer <= 2'd0;
      window_active <= 1'b0;
      window_clear <= 1'b0;
      count_enable <= 1'b0;
      records_left <= '0;
      shift_seen_low <= 1'b0;
    end
  end

endmodule

// Setting writes that the packet handler sends

module m99_packet_check
  import rcal_pkg::*;
#(
  parameter logic [7:0] ONLY_OFFSET = 8'h44
)
(
  input  logic                    clk_qtr,
  input  logic                    rst_qtr_n,
  input  logic                    stream_enable,
  input  logic                    stream_open,
  input  logic [31:0]             cfg_data,
  input  logic                    cfg_valid,
  input  logic                    rpt_ready,
  input  logic                    half_running,
  input  logic                    window_active,
  input  logic                    phase_error,
  input  logic [3:0]              recent_swap,
  input  logic                    stats_intact,
  input  logic                    fit_busy,
  input  logic [15:0]             fit_status,
  input  logic                    fit_word_taken,
  input  logic [2*GAIN_BITS-1:0]  read_data,
  input  logic [127:0]            bin_data
);

  rcal_packet packet (
    .clk_qtr (clk_qtr), .rst_qtr_n (rst_qtr_n), .stream_enable (stream_enable), .stream_open (stream_open),
    .cfg_data (cfg_data), .cfg_valid (cfg_valid), .cfg_ready (), .rpt_data (), .rpt_valid (), .rpt_ready (rpt_ready),
    .half_running (half_running), .window_active (window_active), .phase_error (phase_error),
    .window_start (), .window_length (), .recent_swap (recent_swap), .stats_intact (stats_intact),
    .stats_valid (), .refit_mode (), .fit_start (), .fit_mask (), .lambda (), .mu (), .gain (),
    .pivot_floor (), .h_floor (), .fit_busy (fit_busy), .fit_status (fit_status), .fit_word_taken (fit_word_taken),
    .load_valid (), .load_chain (), .load_addr (), .load_data (), .read_chain (), .read_addr (),
    .read_data (read_data), .bin_enable (), .bin_read (), .bin_data (bin_data)
  );

  // start from a clk_qtr reset
  logic started = 1'b0;

  always_ff @(posedge clk_qtr) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_qtr_n);
    end
  end

  // Check the words still to come as the header was checked: within one
  // block of the map.
  function automatic logic range_fits(input logic [15:0] address, input logic [7:0] count);
    logic [16:0] last;
    logic [11:0] first_offset;
    logic [11:0] last_offset;
    last = {1'b0, address} + 17'(count) - 17'd1;
    first_offset = address[11:0];
    last_offset = last[11:0];
    if (last[16] || last[15:12] != address[15:12] || address[15:12] > 4'd4) begin
      return 1'b0;
    end
    if (address[15:12] == 4'd0) begin
      return last_offset <= 12'h009;
    end
    return last_offset <= 12'(2 * NUM_KNOTS - 1)
           || (first_offset >= 12'h040 && last_offset <= 12'h044)
           || (first_offset >= 12'h080 && last_offset <= 12'h080 + 12'(2 * NUM_KNOTS - 1))
           || (first_offset >= 12'h100 && last_offset <= 12'h1FF);
  endfunction

  always_comb begin
    if (started) begin
      assert (packet.state <= 4'd9);
    end
    if (started && packet.state == 4'd2) begin
      assert (packet.words_left != 8'd0);
      assert (!packet.write_ok || range_fits(packet.word_address, packet.words_left));
    end
  end

  // A chain setting word with offset bit 2 set that passes the address
  // check is a CHAIN_STATUS word: the one the mutant sends on.
  always_comb begin
    if (started && packet.state == 4'd2 && packet.cfg_take && packet.write_ok && packet.word_region != 4'd0
        && packet.word_setting && packet.word_offset[2]) begin
      assert (packet.word_offset[7:0] == ONLY_OFFSET);
    end
  end

endmodule

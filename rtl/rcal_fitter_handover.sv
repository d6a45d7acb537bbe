// Fitter hand-over to the table loader

// Sends the knots of each passed slot, then its commit. The SRAM output
// register is the first stage and holds while the loader stalls, the
// request registers are the second, so one word moves every cycle while
// ld_req_ready is high.
module rcal_fitter_handover
  import rcal_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic [1:0]    chain [2],
  input  logic [1:0]    send,
  output logic          done,

  output logic          read_enable,
  output logic [5:0]    read_address,
  input  logic [63:0]   read_data,

  output logic          ld_req_valid,
  input  logic          ld_req_ready,
  output logic [1:0]    ld_req_chain,
  output logic [7:0]    ld_req_addr,
  output logic [35:0]   ld_req_data
);

  localparam logic [4:0] COMMIT_WORD = 5'(NUM_KNOTS);

  logic       advance;
  logic       active;
  logic       slot;
  logic [4:0] word;
  logic       last;

  assign advance = !ld_req_valid || ld_req_ready;
  assign last = word == COMMIT_WORD && (slot || !send[1]);
  assign read_enable = advance && active && word != COMMIT_WORD;
  assign read_address = {slot, word};

  // walk the words of each slot that passed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 1'b0;
      word <= '0;
    end else if (start) begin
      active <= send != '0;
      slot <= !send[0];
      word <= '0;
    end else if (advance && active) begin
      if (word != COMMIT_WORD) begin
        word <= word + 5'd1;
      end else if (last) begin
        active <= 1'b0;
      end else begin
        slot <= 1'b1;
        word <= '0;
      end
    end
  end

  // SRAM stage
  logic       staged;
  logic       staged_slot;
  logic [4:0] staged_word;
  logic       staged_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_slot <= 1'b0;
      staged_word <= '0;
      staged_last <= 1'b0;
    end else if (advance) begin
      staged <= active;
      staged_slot <= slot;
      staged_word <= word;
      staged_last <= last;
    end
  end

  // convert the stored knot
  logic [17:0] knot_re;
  logic [17:0] knot_im;

  rcal_fp_to_fixed u_re (
    .value (read_data[63:32]),
    .fixed (knot_re)
  );

  rcal_fp_to_fixed u_im (
    .value (read_data[31:0]),
    .fixed (knot_im)
  );

  // request stage
  logic request_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_req_valid <= 1'b0;
      ld_req_chain <= '0;
      ld_req_addr <= '0;
      ld_req_data <= '0;
      request_last <= 1'b0;
    end else if (advance) begin
      ld_req_valid <= staged;
      request_last <= staged_last;
      if (staged) begin
        ld_req_chain <= chain[staged_slot];
        if (staged_word == COMMIT_WORD) begin
          ld_req_addr <= LD_COMMIT;
          ld_req_data <= '0;
        end else begin
          ld_req_addr <= LD_KNOT_BASE + 8'(staged_word);
          ld_req_data <= {knot_re, knot_im};
        end
      end
    end
  end

  // finish after the last commit, or one cycle after a start with nothing to send
  logic nothing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nothing <= 1'b0;
    end else begin
      nothing <= start && send == '0;
    end
  end

  assign done = nothing || (ld_req_valid && ld_req_ready && request_last);

endmodule

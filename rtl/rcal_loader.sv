// Table and settings loader

module rcal_loader
  import rcal_pkg::*;
(
  input  logic                       clk_dp,
  input  logic                       clk_qtr,
  input  logic                       rst_dp_n,
  input  logic                       rst_qtr_n,
  input  logic                       half_state,
  input  logic                       qtr_state,
  input  logic                       refit_mode,

  // packet handler
  input  logic                       packet_valid,
  input  logic [1:0]                 packet_chain,
  input  logic [7:0]                 packet_addr,
  input  logic [2*GAIN_BITS-1:0]     packet_data,
  input  logic [1:0]                 packet_read_chain,
  input  logic [7:0]                 packet_read_addr,

  // fitter
  input  logic                       fitter_valid,
  output logic                       fitter_ready,
  input  logic [1:0]                 fitter_chain,
  input  logic [7:0]                 fitter_addr,
  input  logic [2*GAIN_BITS-1:0]     fitter_data,
  input  logic [1:0]                 table_chain,
  input  logic [KNOT_BITS-1:0]       table_knot,

  // readback of the selected chain
  output logic [2*GAIN_BITS-1:0]     read_data,

  // chains
  output logic [3:0]                 ld_valid,
  output logic [7:0]                 ld_addr,
  output logic [2*GAIN_BITS-1:0]     ld_data,
  output logic [7:0]                 ld_raddr,
  input  logic [3:0][2*GAIN_BITS-1:0] sts_rdata
);

  logic       word_valid;
  logic [1:0] word_chain;
  logic [3:0] pending;
  logic       pulse_edge;
  logic [1:0] read_chain;

  // The loader takes one word in every clk_qtr cycle.
  assign fitter_ready = 1'b1;

  // take words from the fitter during a refit, else from the packet handler
  assign word_valid = refit_mode ? fitter_valid : packet_valid;
  assign word_chain = refit_mode ? fitter_chain : packet_chain;

  always_ff @(posedge clk_qtr) begin
    if (word_valid) begin
      ld_addr <= refit_mode ? fitter_addr : packet_addr;
      ld_data <= refit_mode ? fitter_data : packet_data;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n && word_valid) begin
      pending <= 4'd1 << word_chain;
    end else begin
      pending <= 4'd0;
    end
  end

  // Pulse ld_valid for one clk_dp cycle from the half edge in the middle of
  // the clk_qtr cycle, so that a chain sees each word once and ld_addr and
  // ld_data are stable around it. The pulse leaves this register ungated: a
  // clk_qtr reset clears pending only at a quarter edge, so it never cuts a
  // pulse short.
  assign pulse_edge = ~half_state & qtr_state;

  always_ff @(posedge clk_dp) begin
    if (!rst_dp_n) begin
      ld_valid <= 4'd0;
    end else begin
      ld_valid <= pending & {4{pulse_edge}};
    end
  end

  // The read address stays combinational from the fitter's table address, so
  // that its knot returns one quarter edge later.
  assign ld_raddr = refit_mode ? (LD_KNOT_BASE + 8'(table_knot)) : packet_read_addr;
  assign read_chain = refit_mode ? table_chain : packet_read_chain;
  assign read_data = sts_rdata[read_chain];

endmodule

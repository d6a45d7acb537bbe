// Accumulator read port

module rcal_bin_reader
  import rcal_pkg::*;
(
  input  logic                      clk_qtr,
  input  logic                      refit_mode,

  input  logic                      fitter_enable,
  input  logic [1:0]                fitter_chain,
  input  logic [BIN_BITS-1:0]       fitter_bin,
  input  logic                      packet_enable,
  input  logic [1:0]                packet_chain,
  input  logic [BIN_BITS-1:0]       packet_bin,

  output logic                      read_enable,
  output logic [BIN_BITS-1:0]       read_bin,
  input  logic [3:0][127:0]         bin_data,
  output logic [127:0]              read_data
);

  logic [1:0] read_chain;
  logic [1:0] data_chain;

  // address every accumulator from the fitter during a refit
  assign read_enable = refit_mode ? fitter_enable : packet_enable;
  assign read_bin = refit_mode ? fitter_bin : packet_bin;
  assign read_chain = refit_mode ? fitter_chain : packet_chain;

  // The data of an address arrives two quarter edges after it, so the chain
  // select follows one cycle behind.
  always_ff @(posedge clk_qtr) begin
    data_chain <= read_chain;
  end

  assign read_data = bin_data[data_chain];

endmodule

// fellbach-rcal shared constants

package rcal_pkg;

  // knot table size, set after the first synthesis
  localparam int NUM_KNOTS = 12;
  localparam int KNOT_BITS = 5;

  // gain words are signed Q2.16, so unity is 2^16
  localparam int GAIN_BITS = 18;
  localparam int GAIN_UNITY = 65536;

  // samples and statistics records
  localparam int SAMPLE_BITS = 16;
  localparam int BIN_BITS = 6;
  localparam int NUM_BINS = 64;
  localparam int CORR_RECORD_BITS = 33;
  localparam int POWER_RECORD_BITS = 32;

  // accumulator words
  localparam int CORR_SUM_BITS = 32;
  localparam int POWER_SUM_BITS = 40;
  localparam int COUNT_BITS = 24;

  // TX path latency from tx_in pins to tx_out pins, in clk_dp cycles
  localparam int TX_LATENCY = 12;

  // longest outside loop from tx_out pins to orx pins, in samples
  localparam int LOOP_DELAY_MAX = 16;

  // scan chains per level
  localparam int CHAIN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_PORTS = 4 * CHAIN_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // chain load and readback addresses
  localparam logic [7:0] LD_KNOT_BASE = 8'h00;
  localparam logic [7:0] LD_SHADOW_BASE = 8'h20;
  localparam logic [7:0] LD_COMMIT = 8'h40;
  localparam logic [7:0] LD_LOOP_DELAY = 8'h41;
  localparam logic [7:0] LD_STAT_SHIFT = 8'h42;
  localparam logic [7:0] LD_POWER_SCALE = 8'h43;
  localparam logic [7:0] LD_STATUS = 8'h44;

endpackage

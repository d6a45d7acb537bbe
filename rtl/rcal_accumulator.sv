// Statistics accumulator of one chain

module rcal_accumulator
  import rcal_pkg::*;
(
  input  logic                         clk_half,
  input  logic                         rst_half_n,
  input  logic                         count_enable,
  input  logic                         window_clear,

  input  logic                         stat_valid,
  input  logic [BIN_BITS-1:0]          stat_bin,
  input  logic [CORR_SUM_BITS-1:0]     stat_corr_re,
  input  logic [CORR_SUM_BITS-1:0]     stat_corr_im,
  input  logic [POWER_RECORD_BITS-1:0] stat_power,

  input  logic                         read_enable,
  input  logic [BIN_BITS-1:0]          read_bin,
  output logic [127:0]                 bin_data
);

  localparam int CORR_WORD_BITS = 2 * CORR_SUM_BITS;
  localparam int POWER_WORD_BITS = POWER_SUM_BITS + COUNT_BITS;

  // record register
  logic                         record_valid;
  logic                         record_read;
  logic [BIN_BITS-1:0]          record_bin;
  logic [CORR_SUM_BITS-1:0]     record_re;
  logic [CORR_SUM_BITS-1:0]     record_im;
  logic [POWER_RECORD_BITS-1:0] record_power;

  // update stage
  logic                         update_valid;
  logic [BIN_BITS-1:0]          update_bin;
  logic [CORR_SUM_BITS-1:0]     update_re;
  logic [CORR_SUM_BITS-1:0]     update_im;
  logic [POWER_RECORD_BITS-1:0] update_power;
  logic                         read_written;
  logic [NUM_BINS-1:0]          bin_written;

  // SRAM words
  logic [CORR_WORD_BITS-1:0]    corr_word;
  logic [POWER_WORD_BITS-1:0]   power_word;
  logic [CORR_SUM_BITS-1:0]     stored_re;
  logic [CORR_SUM_BITS-1:0]     stored_im;
  logic [POWER_SUM_BITS-1:0]    stored_power;
  logic [COUNT_BITS-1:0]        stored_count;

  // sums
  logic                         bypass;
  logic [CORR_SUM_BITS-1:0]     base_re;
  logic [CORR_SUM_BITS-1:0]     base_im;
  logic [POWER_SUM_BITS-1:0]    base_power;
  logic [COUNT_BITS-1:0]        base_count;
  logic [CORR_SUM_BITS-1:0]     next_re;
  logic [CORR_SUM_BITS-1:0]     next_im;
  logic [POWER_SUM_BITS-1:0]    next_power;
  logic [COUNT_BITS-1:0]        next_count;
  logic                         sum_valid;
  logic [BIN_BITS-1:0]          sum_bin;
  logic [CORR_SUM_BITS-1:0]     sum_re;
  logic [CORR_SUM_BITS-1:0]     sum_im;
  logic [POWER_SUM_BITS-1:0]    sum_power;
  logic [COUNT_BITS-1:0]        sum_count;

  // take a record, or the read address outside a window
  // The reset branch comes last, so that an unknown reset from a
  // synchronizer that saw no edge yet resets in four-state simulation.
  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      record_valid <= stat_valid & count_enable;
      record_read <= count_enable ? stat_valid : read_enable;
    end else begin
      record_valid <= 1'b0;
      record_read <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    record_bin <= count_enable ? stat_bin : read_bin;
    record_re <= stat_corr_re;
    record_im <= stat_corr_im;
    record_power <= stat_power;
  end

  // pass the record on while the SRAMs read its bin
  // count_enable is low for the three half edges before each window clear,
  // so no counted record reads a bin before the clear and writes it after.
  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      update_valid <= record_valid;
    end else begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    update_bin <= record_bin;
    update_re <= record_re;
    update_im <= record_im;
    update_power <= record_power;
  end

  // track written bins
  // The window clear empties every bin at once.
  always_ff @(posedge clk_half) begin
    if (rst_half_n && !window_clear) begin
      if (update_valid) begin
        bin_written[update_bin] <= 1'b1;
      end
    end else begin
      bin_written <= '0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      if (record_read) begin
        read_written <= bin_written[record_bin];
      end
    end else begin
      read_written <= 1'b0;
    end
  end

  // bin memories
  rcal_sram_64x64 u_corr_sram (
    .write_clk     (clk_half),
    .write_enable  (update_valid),
    .write_address (update_bin),
    .write_data    ({next_re, next_im}),
    .write_mask    ({CORR_WORD_BITS{1'b1}}),
    .read_clk      (clk_half),
    .read_enable   (record_read),
    .read_address  (record_bin),
    .read_data     (corr_word)
  );

  rcal_sram_64x64 u_power_sram (
    .write_clk     (clk_half),
    .write_enable  (update_valid),
    .write_address (update_bin),
    .write_data    ({next_power, next_count}),
    .write_mask    ({POWER_WORD_BITS{1'b1}}),
    .read_clk      (clk_half),
    .read_enable   (record_read),
    .read_address  (record_bin),
    .read_data     (power_word)
  );

  // read an unwritten bin as zero
  assign {stored_re, stored_im} = read_written ? corr_word : '0;
  assign {stored_power, stored_count} = read_written ? power_word : '0;
  assign bin_data = {stored_re, stored_im, stored_power, stored_count};

  // A record to the bin written one cycle earlier reads the SRAM in the edge
  // of that write and gets the old word, so it takes the sum register.
  assign bypass = sum_valid && (sum_bin == update_bin);
  assign base_re = bypass ? sum_re : stored_re;
  assign base_im = bypass ? sum_im : stored_im;
  assign base_power = bypass ? sum_power : stored_power;
  assign base_count = bypass ? sum_count : stored_count;

  // add the record
  assign next_re = base_re + update_re;
  assign next_im = base_im + update_im;
  assign next_power = base_power + POWER_SUM_BITS'(update_power);
  assign next_count = base_count + 1'b1;

  always_ff @(posedge clk_half) begin
    if (rst_half_n) begin
      sum_valid <= update_valid;
    end else begin
      sum_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    sum_bin <= update_bin;
    sum_re <= next_re;
    sum_im <= next_im;
    sum_power <= next_power;
    sum_count <= next_count;
  end

endmodule

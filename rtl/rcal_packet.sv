// Packet handler and global registers

module rcal_packet
  import rcal_pkg::*;
(
  input  logic                       clk_qtr,
  input  logic                       rst_qtr_n,
  input  logic                       stream_enable,
  input  logic                       stream_open,

  // configuration and report streams
  input  logic [31:0]                cfg_data,
  input  logic                       cfg_valid,
  output logic                       cfg_ready,
  output logic [31:0]                rpt_data,
  output logic                       rpt_valid,
  input  logic                       rpt_ready,

  // window and status
  input  logic                       half_running,
  input  logic                       window_active,
  input  logic                       phase_error,
  output logic                       window_start,
  output logic [COUNT_BITS-1:0]      window_length,

  // statistics validity
  input  logic [3:0]                 recent_swap,
  input  logic                       stats_intact,
  output logic [3:0]                 stats_valid,

  // fitter
  output logic                       refit_mode,
  output logic                       fit_start,
  output logic [3:0]                 fit_mask,
  output logic [31:0]                lambda,
  output logic [31:0]                mu,
  output logic [31:0]                gain,
  output logic [31:0]                pivot_floor,
  output logic [31:0]                h_floor,
  input  logic                       fit_busy,
  input  logic [15:0]                fit_status,
  input  logic                       fit_word_taken,

  // chain writes and reads
  output logic                       load_valid,
  output logic [1:0]                 load_chain,
  output logic [7:0]                 load_addr,
  output logic [2*GAIN_BITS-1:0]     load_data,
  output logic [1:0]                 read_chain,
  output logic [7:0]                 read_addr,
  input  logic [2*GAIN_BITS-1:0]     read_data,

  // accumulator reads
  output logic                       bin_enable,
  output logic [BIN_BITS-1:0]        bin_read,
  input  logic [127:0]               bin_data
);

  // opcodes and report status
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WINDOW = 4'd3;
  localparam logic [3:0] OP_REFIT = 4'd4;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd3;

  // register map
  localparam logic [31:0] BLOCK_ID = 32'h5243_0100;
  localparam logic [11:0] GLOBAL_LAST = 12'h009;
  localparam logic [11:0] KNOT_LAST = 12'(2 * NUM_KNOTS - 1);
  localparam logic [11:0] SHADOW_FIRST = 12'h080;
  localparam logic [11:0] SHADOW_LAST = SHADOW_FIRST + 12'(2 * NUM_KNOTS - 1);
  localparam logic [11:0] SETTINGS_FIRST = 12'h040;
  localparam logic [11:0] SETTINGS_LAST = 12'h044;
  localparam logic [11:0] BINS_FIRST = 12'h100;
  localparam logic [11:0] BINS_LAST = 12'h1FF;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    WRITE_DATA,
    HEADER,
    READ_ISSUE,
    READ_WAIT,
    READ_LOAD,
    READ_SEND,
    REFIT_START,
    REFIT_RUN
  } state_t;

  state_t                state;
  logic                  cfg_open;
  logic                  rpt_open;
  logic                  cfg_take;
  logic                  rpt_take;
  logic                  report_valid;
  logic                  window_opens;

  // command header
  logic [3:0]            hdr_opcode;
  logic [3:0]            hdr_reserved;
  logic [7:0]            hdr_count;
  logic [15:0]           hdr_address;
  logic [3:0]            hdr_region;
  logic [11:0]           hdr_offset;

  // address check
  logic [16:0]           last_address;
  logic [11:0]           last_offset;
  logic                  same_region;
  logic                  chain_region;
  logic                  range_ok;
  logic                  bin_range;

  // current word
  logic [15:0]           word_address;
  logic [7:0]            words_left;
  logic [3:0]            word_region;
  logic [11:0]           word_offset;
  logic                  word_knot;
  logic                  word_setting;
  logic                  word_shadow;
  logic                  write_ok;
  logic                  read_go;
  logic [31:0]           read_word;

  // registers behind the map
  logic [GAIN_BITS-1:0]  knot_i_hold;
  logic [15:0]           cycle_count;
  logic                  refit_handed;
  logic [15:0]           refit_cycles;
  logic [15:0]           fit_result;

  // gate the streams
  // stream_enable, a clk_qtr register, closes them at every quarter edge at
  // which the clk_qtr domain is in reset but the restart edge after rst_dp_n.
  // stream_open, a clk_dp register, closes the ports there too. It is 1 at
  // every quarter edge at which the domain runs, so the registers here take
  // the same transfers as the ports show, and it reaches no register.
  assign cfg_open = ((state == IDLE) || (state == WRITE_DATA)) & stream_enable;
  assign rpt_open = report_valid & stream_enable;
  assign cfg_ready = cfg_open & stream_open;
  assign rpt_valid = rpt_open & stream_open;
  assign cfg_take = cfg_valid & cfg_open;
  assign rpt_take = rpt_open & rpt_ready;

  // check the command's address range
  // A valid range lies inside one block of the map, so its first and last
  // addresses decide it.
  assign hdr_region = hdr_address[15:12];
  assign hdr_offset = hdr_address[11:0];
  assign last_address = {1'b0, hdr_address} + 17'(hdr_count) - 17'd1;
  assign last_offset = last_address[11:0];
  assign same_region = ~last_address[16] & (last_address[15:12] == hdr_region);
  assign chain_region = (hdr_region >= 4'd1) && (hdr_region <= 4'd4);
  assign bin_range = chain_region && (hdr_offset >= BINS_FIRST) && (last_offset <= BINS_LAST);

  always_comb begin
    range_ok = 1'b0;
    if (same_region) begin
      if (hdr_region == 4'd0) begin
        range_ok = (last_offset <= GLOBAL_LAST);
      end else if (chain_region) begin
        range_ok = (last_offset <= KNOT_LAST) ||
                   ((hdr_offset >= SETTINGS_FIRST) && (last_offset <= SETTINGS_LAST)) ||
                   ((hdr_offset >= SHADOW_FIRST) && (last_offset <= SHADOW_LAST)) ||
                   bin_range;
      end
    end
  end

  // decode the current word
  assign word_region = word_address[15:12];
  assign word_offset = word_address[11:0];
  assign word_knot = (word_offset[11:6] == 6'd0);
  assign word_setting = (word_offset[11:6] == 6'd1);
  assign word_shadow = (word_offset[11:6] == 6'd2);

  // hand chain writes to the loader
  // KNOT_I only fills the hold register, and the KNOT_Q write sends the
  // whole knot. CHAIN_STATUS and the bins are read-only.
  assign load_valid = (state == WRITE_DATA) && cfg_take && write_ok && (word_region != 4'd0) &&
                      ((word_knot && word_offset[0]) || (word_setting && !word_offset[2]));
  assign load_chain = 2'(word_region - 4'd1);
  assign load_addr = word_knot ? (LD_KNOT_BASE + 8'(word_offset[5:1])) : word_offset[7:0];
  assign load_data = word_knot ? {knot_i_hold, cfg_data[GAIN_BITS-1:0]} : {4'd0, cfg_data};

  // address the chain and accumulator reads
  always_ff @(posedge clk_qtr) begin
    read_chain <= 2'(word_region - 4'd1);
    if (word_knot) begin
      read_addr <= LD_KNOT_BASE + 8'(word_offset[5:1]);
    end else if (word_shadow) begin
      read_addr <= LD_SHADOW_BASE + 8'(word_offset[5:1]);
    end else begin
      read_addr <= word_offset[7:0];
    end
    bin_read <= word_offset[7:2];
    bin_enable <= (state == READ_ISSUE) && word_offset[8];
  end

  // select the read word
  // The address check leaves only valid offsets, so each block decodes just
  // the bits that tell its registers apart.
  always_comb begin
    if (word_region == 4'd0) begin
      case (word_offset[3:0])
        4'd0: read_word = BLOCK_ID;
        4'd1: read_word = {24'd0, stats_valid, 1'b0, phase_error, fit_busy, window_active};
        4'd2: read_word = {8'd0, window_length};
        4'd3: read_word = lambda;
        4'd4: read_word = mu;
        4'd5: read_word = gain;
        4'd6: read_word = pivot_floor;
        4'd7: read_word = h_floor;
        4'd8: read_word = {16'd0, refit_cycles};
        default: read_word = {16'd0, fit_result};
      endcase
    end else if (word_offset[8]) begin
      case (word_offset[1:0])
        2'd0: read_word = bin_data[127:96];
        2'd1: read_word = bin_data[95:64];
        2'd2: read_word = bin_data[55:24];
        default: read_word = {bin_data[63:56], bin_data[23:0]};
      endcase
    end else if (word_setting) begin
      read_word = read_data[31:0];
    end else if (word_offset[0]) begin
      read_word = 32'(signed'(read_data[GAIN_BITS-1:0]));
    end else begin
      read_word = 32'(signed'(read_data[2*GAIN_BITS-1:GAIN_BITS]));
    end
  end

  // build a report header
  function automatic logic [31:0] report_header(input logic [1:0] status, input logic [7:0] count);
    report_header = {hdr_opcode, hdr_reserved, count, 6'd0, status, hdr_address[7:0]};
  endfunction

  // sequence commands
  // The reset branch comes last, so that an unknown reset from a
  // synchronizer that saw no edge yet resets in four-state simulation.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n) begin
      window_start <= 1'b0;
      fit_start <= 1'b0;
      unique case (state)
        IDLE: begin
          if (cfg_take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          word_address <= hdr_address;
          words_left <= hdr_count;
          write_ok <= range_ok;
          if ((hdr_opcode == OP_WRITE || hdr_opcode == OP_READ) && hdr_count == 8'd0) begin
            state <= HEADER;
            report_valid <= 1'b1;
            rpt_data <= report_header(STATUS_BAD_OPCODE, 8'd0);
          end else if (hdr_opcode == OP_WRITE) begin
            state <= WRITE_DATA;
          end else if (hdr_opcode == OP_READ) begin
            state <= HEADER;
            report_valid <= 1'b1;
            if (!range_ok) begin
              rpt_data <= report_header(STATUS_BAD_ADDRESS, 8'd0);
            end else if (bin_range && (window_active || !half_running)) begin
              rpt_data <= report_header(STATUS_BUSY, 8'd0);
            end else begin
              rpt_data <= report_header(STATUS_OK, hdr_count);
              read_go <= 1'b1;
            end
          end else if (hdr_opcode == OP_WINDOW) begin
            state <= HEADER;
            report_valid <= 1'b1;
            if (half_running) begin
              rpt_data <= report_header(STATUS_OK, 8'd0);
              window_start <= 1'b1;
            end else begin
              rpt_data <= report_header(STATUS_BUSY, 8'd0);
            end
          end else if (hdr_opcode == OP_REFIT) begin
            if (window_active) begin
              state <= HEADER;
              report_valid <= 1'b1;
              rpt_data <= report_header(STATUS_BUSY, 8'd0);
            end else begin
              state <= REFIT_START;
              fit_start <= 1'b1;
              refit_mode <= 1'b1;
            end
          end else begin
            state <= HEADER;
            report_valid <= 1'b1;
            rpt_data <= report_header(STATUS_BAD_OPCODE, 8'd0);
          end
        end
        WRITE_DATA: begin
          if (cfg_take) begin
            word_address <= word_address + 16'd1;
            words_left <= words_left - 8'd1;
            if (words_left == 8'd1) begin
              state <= HEADER;
              report_valid <= 1'b1;
              rpt_data <= report_header(write_ok ? STATUS_OK : STATUS_BAD_ADDRESS, 8'd0);
            end
          end
        end
        HEADER: begin
          if (rpt_take) begin
            report_valid <= 1'b0;
            read_go <= 1'b0;
            if (read_go) begin
              state <= READ_ISSUE;
            end else begin
              state <= IDLE;
            end
          end
        end
        READ_ISSUE: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_LOAD;
        end
        READ_LOAD: begin
          state <= READ_SEND;
          report_valid <= 1'b1;
          rpt_data <= read_word;
        end
        READ_SEND: begin
          if (rpt_take) begin
            report_valid <= 1'b0;
            word_address <= word_address + 16'd1;
            words_left <= words_left - 8'd1;
            if (words_left == 8'd1) begin
              state <= IDLE;
            end else begin
              state <= READ_ISSUE;
            end
          end
        end
        REFIT_START: begin
          state <= REFIT_RUN;
        end
        REFIT_RUN: begin
          if (!fit_busy) begin
            state <= HEADER;
            refit_mode <= 1'b0;
            report_valid <= 1'b1;
            rpt_data <= report_header(STATUS_OK, 8'd0);
          end
        end
      endcase
    end else begin
      state <= IDLE;
      report_valid <= 1'b0;
      read_go <= 1'b0;
      window_start <= 1'b0;
      fit_start <= 1'b0;
      refit_mode <= 1'b0;
    end
  end

  // take the command header
  always_ff @(posedge clk_qtr) begin
    if (cfg_take && state == IDLE) begin
      hdr_opcode <= cfg_data[31:28];
      hdr_reserved <= cfg_data[27:24];
      hdr_count <= cfg_data[23:16];
      hdr_address <= cfg_data[15:0];
    end
  end

  // write the global registers and the knot hold register
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n) begin
      if (state == WRITE_DATA && cfg_take && write_ok) begin
        if (word_region == 4'd0) begin
          case (word_offset[3:0])
            4'd2: window_length <= cfg_data[COUNT_BITS-1:0];
            4'd3: lambda <= cfg_data;
            4'd4: mu <= cfg_data;
            4'd5: gain <= cfg_data;
            4'd6: pivot_floor <= cfg_data;
            4'd7: h_floor <= cfg_data;
            default: ;
          endcase
        end else if (word_knot && !word_offset[0]) begin
          knot_i_hold <= cfg_data[GAIN_BITS-1:0];
        end
      end
    end else begin
      window_length <= 24'h00_0400;
      lambda <= 32'h3D80_0000;
      mu <= 32'h3A80_0000;
      gain <= 32'h3F80_0000;
      pivot_floor <= 32'h3580_0000;
      h_floor <= 32'h3B80_0000;
      knot_i_hold <= GAIN_BITS'(GAIN_UNITY);
    end
  end

  // keep the statistics valid flags
  // A window sets the flag of each chain without a recent swap. A later swap
  // clears it, and so does a clk_half reset after the window start, which
  // stats_intact shows from the second half edge after this one.
  assign window_opens = (state == CHECK) && (hdr_opcode == OP_WINDOW) && half_running;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n) begin
      if (window_opens) begin
        stats_valid <= ~recent_swap;
      end else begin
        stats_valid <= stats_valid & ~recent_swap & {4{stats_intact}};
      end
    end else begin
      stats_valid <= 4'd0;
    end
  end

  // start the fitter with the mask from the address bits
  always_ff @(posedge clk_qtr) begin
    if (state == CHECK) begin
      fit_mask <= hdr_address[3:0];
    end
  end

  // count the refit
  // REFIT_CYCLES runs from the header transfer to the last word handed to
  // the loader, or to the end of a refit that hands nothing over.
  always_ff @(posedge clk_qtr) begin
    if (state == IDLE) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr_n) begin
      if (state == REFIT_START) begin
        refit_handed <= 1'b0;
      end else if (state == REFIT_RUN) begin
        if (fit_word_taken) begin
          refit_handed <= 1'b1;
          refit_cycles <= cycle_count + 16'd1;
        end else if (!fit_busy && !refit_handed) begin
          refit_cycles <= cycle_count;
        end
        if (!fit_busy) begin
          fit_result <= fit_status;
        end
      end
    end else begin
      refit_handed <= 1'b0;
      refit_cycles <= 16'd0;
      fit_result <= 16'hFFFF;
    end
  end

endmodule

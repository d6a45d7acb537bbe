// Fitter sequencer

// Chains are fitted in pairs, lowest numbers first, the lower one in slot
// 0. A pair's codes are written when its program ends, before the
// hand-over of its tables. A chain whose statistics are no longer valid at
// that point fails with code 5, whatever its fit gave.
module rcal_fitter_sequencer
  import rcal_fitter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [3:0]             chain_mask,
  input  logic [3:0]             stats_valid,
  output logic                   busy,
  output logic                   accept,
  output logic [15:0]            fit_status,

  output logic [PC_BITS-1:0]     pc,
  input  flow_control_t          flow,
  output logic                   running,
  output logic                   slot,
  output logic [INDEX_BITS-1:0]  index,
  output logic [1:0]             chain [2],
  output logic [1:0]             present,

  input  logic [2:0]             code [2],
  output logic                   handover_start,
  output logic [1:0]             send,
  input  logic                   handover_done
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    FINISH,
    HANDOVER
  } state_t;

  state_t     state;
  logic [3:0] pending;

  assign accept = start && !busy;
  assign running = state == RUN;

  // lowest two pending chains
  logic [1:0] first;
  logic [1:0] second;
  logic       has_second;
  logic [3:0] rest;

  always_comb begin
    first = '0;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (pending[bit_index]) begin
        first = 2'(bit_index);
      end
    end
    rest = pending & ~(4'd1 << first);
    second = '0;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (rest[bit_index]) begin
        second = 2'(bit_index);
      end
    end
    has_second = rest != '0;
  end

  // final code of each slot
  logic [2:0] outcome [2];

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      if (!stats_valid[chain[position]]) begin
        outcome[position] = 3'd5;
      end else begin
        outcome[position] = code[position];
      end
    end
  end

  // pairs, program and hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      pending <= '0;
      fit_status <= '1;
      chain[0] <= '0;
      chain[1] <= '0;
      present <= '0;
      pc <= '0;
      index <= '0;
      slot <= 1'b0;
      handover_start <= 1'b0;
      send <= '0;
    end else begin
      handover_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            pending <= chain_mask;
            fit_status <= '1;
            state <= SETUP;
          end
        end
        SETUP: begin
          if (pending == '0) begin
            busy <= 1'b0;
            state <= IDLE;
          end else begin
            chain[0] <= first;
            chain[1] <= second;
            present <= {has_second, 1'b1};
            pending <= rest & ~({3'd0, has_second} << second);
            pc <= '0;
            index <= '0;
            slot <= 1'b0;
            state <= RUN;
          end
        end
        RUN: begin
          slot <= !slot;
          if (slot) begin
            case (flow.kind)
              FLOW_END: begin
                state <= FINISH;
              end
              FLOW_LOOP: begin
                if (index != flow.loop_last) begin
                  pc <= flow.loop_target;
                  index <= flow.loop_down ? index - INDEX_BITS'(1) : index + INDEX_BITS'(1);
                end else begin
                  pc <= pc + PC_BITS'(1);
                  if (flow.index_load) begin
                    index <= flow.index_value;
                  end
                end
              end
              default: begin
                pc <= pc + PC_BITS'(1);
                if (flow.index_load) begin
                  index <= flow.index_value;
                end
              end
            endcase
          end
        end
        // Write each field with a constant select. Yosys turns a select
        // at 4 * chain into a shift by a negative offset, which Verilator
        // reads as no shift at all.
        FINISH: begin
          for (int position = 0; position < 2; position++) begin
            for (int target = 0; target < 4; target++) begin
              if (present[position] && chain[position] == 2'(target)) begin
                fit_status[4 * target +: 4] <= {1'b0, outcome[position]};
              end
            end
          end
          send <= {present[1] && outcome[1] == '0, outcome[0] == '0};
          handover_start <= 1'b1;
          state <= HANDOVER;
        end
        default: begin
          if (handover_done) begin
            if (pending == '0) begin
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              state <= SETUP;
            end
          end
        end
      endcase
    end
  end

endmodule

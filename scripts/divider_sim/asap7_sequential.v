// ASAP7 sequential cells for Verilator

`timescale 1ns/1ps

// Define each cell type once
// The kit's own models build their flip-flops from UDP tables, which are
// not read by Verilator. These follow the cells' Liberty functions with no
// delay, and kit_models.sh copies them to the other threshold voltages.

`define ASAP7_FLOP_QN(name, edge_name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_name CLK) QN <= ~D; \
endmodule

`define ASAP7_FLOP_Q(name, edge_name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(edge_name CLK) Q <= D; \
endmodule

`define ASAP7_SCAN_FLOP(name, edge_name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_name CLK) QN <= ~(SE ? SI : D); \
endmodule

`define ASAP7_LATCH(name, level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @* if (CLK == level) Q = D; \
endmodule

`define ASAP7_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always @* if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// flip-flops
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// scan flip-flops
`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// latches
`ASAP7_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// clock gates
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Set and reset act at once. With both low, QN is 0, as the Liberty's
// clear_preset_var gives.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

`undef ASAP7_FLOP_QN
`undef ASAP7_FLOP_Q
`undef ASAP7_SCAN_FLOP
`undef ASAP7_LATCH
`undef ASAP7_CLOCK_GATE

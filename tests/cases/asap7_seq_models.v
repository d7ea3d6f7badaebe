// ASAP7 flip-flops and clock gates without the kit's delayed timing nets, which Icarus leaves undriven
`timescale 1ns/1ps

// Each register updates 10 ps after its edge, so that clock buffering in a
// netlist without delays never races the data.
`define SEQ_CLK_TO_Q 0.01

`define DFF_HQN(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #(`SEQ_CLK_TO_Q) ~D; \
endmodule

`define DFF_HQ(name) \
module name (output reg Q, input D, input CLK); \
  always @(posedge CLK) Q <= #(`SEQ_CLK_TO_Q) D; \
endmodule

`define SDF_H(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #(`SEQ_CLK_TO_Q) ~(SE ? SI : D); \
endmodule

`define SDF_L(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(negedge CLK) QN <= #(`SEQ_CLK_TO_Q) ~(SE ? SI : D); \
endmodule

`define ICG(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`DFF_HQN(DFFHQNx1_ASAP7_75t_R)
`DFF_HQN(DFFHQNx2_ASAP7_75t_R)
`DFF_HQN(DFFHQNx3_ASAP7_75t_R)
`DFF_HQ(DFFHQx4_ASAP7_75t_R)
`SDF_H(SDFHx1_ASAP7_75t_R)
`SDF_H(SDFHx2_ASAP7_75t_R)
`SDF_H(SDFHx3_ASAP7_75t_R)
`SDF_H(SDFHx4_ASAP7_75t_R)
`SDF_L(SDFLx1_ASAP7_75t_R)
`SDF_L(SDFLx2_ASAP7_75t_R)
`SDF_L(SDFLx3_ASAP7_75t_R)
`SDF_L(SDFLx4_ASAP7_75t_R)
`ICG(ICGx1_ASAP7_75t_R)
`ICG(ICGx2_ASAP7_75t_R)
`ICG(ICGx3_ASAP7_75t_R)
`ICG(ICGx4_ASAP7_75t_R)
`ICG(ICGx5_ASAP7_75t_R)

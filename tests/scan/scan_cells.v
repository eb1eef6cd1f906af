`timescale 1ns/1ps

// Every storage cell of the netlist drives its output 100 ps after the kit
// model does. The netlist has no delays, so without it a flop on a shorter
// clock branch could update the scan input of a flop on a longer one within
// the same edge.

module SDFHx1_ASAP7_75t_delay (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx1_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module SDFHx2_ASAP7_75t_delay (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx2_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module SDFHx3_ASAP7_75t_delay (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx3_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module SDFHx4_ASAP7_75t_delay (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx4_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module DFFHQNx1_ASAP7_75t_delay (QN, D, CLK);
  output QN;
  input D, CLK;
  wire state;
  DFFHQNx1_ASAP7_75t_R model (.QN(state), .D(D), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module DFFHQNx2_ASAP7_75t_delay (QN, D, CLK);
  output QN;
  input D, CLK;
  wire state;
  DFFHQNx2_ASAP7_75t_R model (.QN(state), .D(D), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module DFFHQNx3_ASAP7_75t_delay (QN, D, CLK);
  output QN;
  input D, CLK;
  wire state;
  DFFHQNx3_ASAP7_75t_R model (.QN(state), .D(D), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module DFFASRHQNx1_ASAP7_75t_delay (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  wire state;
  DFFASRHQNx1_ASAP7_75t_R model (.QN(state), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.1 QN = state;
endmodule

module DLLx1_ASAP7_75t_delay (Q, D, CLK);
  output Q;
  input D, CLK;
  wire state;
  DLLx1_ASAP7_75t_R model (.Q(state), .D(D), .CLK(CLK));
  assign #0.1 Q = state;
endmodule

module DLLx2_ASAP7_75t_delay (Q, D, CLK);
  output Q;
  input D, CLK;
  wire state;
  DLLx2_ASAP7_75t_R model (.Q(state), .D(D), .CLK(CLK));
  assign #0.1 Q = state;
endmodule

module DLLx3_ASAP7_75t_delay (Q, D, CLK);
  output Q;
  input D, CLK;
  wire state;
  DLLx3_ASAP7_75t_R model (.Q(state), .D(D), .CLK(CLK));
  assign #0.1 Q = state;
endmodule

module DHLx1_ASAP7_75t_delay (Q, D, CLK);
  output Q;
  input D, CLK;
  wire state;
  DHLx1_ASAP7_75t_R model (.Q(state), .D(D), .CLK(CLK));
  assign #0.1 Q = state;
endmodule

module DHLx2_ASAP7_75t_delay (Q, D, CLK);
  output Q;
  input D, CLK;
  wire state;
  DHLx2_ASAP7_75t_R model (.Q(state), .D(D), .CLK(CLK));
  assign #0.1 Q = state;
endmodule

module DHLx3_ASAP7_75t_delay (Q, D, CLK);
  output Q;
  input D, CLK;
  wire state;
  DHLx3_ASAP7_75t_R model (.Q(state), .D(D), .CLK(CLK));
  assign #0.1 Q = state;
endmodule

`timescale 1ns/1ps

// Every flop of the netlist is given 10 ps from clock to output. The cell
// models and the clock tree have no delay, so without it a flop on a deeper
// branch of the tree would take the bit its neighbour launched on the same edge.

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module DFFASRHQNx1_delayed (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  wire state;
  DFFASRHQNx1_ASAP7_75t_R flop (.QN(state), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

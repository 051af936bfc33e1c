// two-state models of the kit cells that the RTL instantiates, for the
// testbench run latency_bound

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      state <= 1'b0;
    else if (!SETN)
      state <= 1'b1;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

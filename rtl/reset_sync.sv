module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  output logic rst_sync_n
);

  logic release_n;
  logic first_data;
  logic first_qn;

  // the kit has no scan flop with an asynchronous reset, so both stages are
  // plain set/reset flops in a chain of their own
  // the first stage resets to QN = 1 and the second sets to QN = 0, so the
  // output falls with rst_n and rises on the second clk edge after it
  assign release_n = rst_n | test_mode;

  // scan multiplexer of the first stage; the second stage shifts and
  // captures the same signal, so its multiplexer would select between two
  // copies of first_qn
  assign first_data = scan_en ? scan_in : 1'b1;

  DFFASRHQNx1_ASAP7_75t_R first_stage (
    .CLK    (clk),
    .D      (first_data),
    .RESETN (release_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R second_stage (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (release_n),
    .QN     (rst_sync_n)
  );

  assign scan_out = rst_sync_n;

endmodule

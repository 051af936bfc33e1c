module reset_stage (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_local_n
);

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n;
  end

endmodule

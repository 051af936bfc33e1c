// Icarus cannot read the edge-sensitive path in the kit's own model, so
// this one keeps its ports and read-before-write behaviour without timing.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule

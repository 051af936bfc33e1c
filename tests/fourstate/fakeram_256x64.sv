module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // The output is driven unknown in every cycle without a read, because the
  // macro does not hold it, and an unknown address or enable spoils the word
  // or the whole array.
  always @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= ^addr_in === 1'bx ? 'x : memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      foreach (memory[i]) memory[i] <= 'x;
    end
  end

endmodule

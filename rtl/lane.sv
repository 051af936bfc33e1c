module lane
  import dwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_sync_n,
  input  logic                  operand_valid,
  input  logic                  first_pass,
  input  logic [SLOTS-1:0][7:0] operands,
  input  logic [SLOTS-1:0][7:0] taps,
  output logic [23:0]           sum
);

  // signed 8x8 product in baugh-wooley form, so that only eight rows of
  // eight bits and one constant reach the adder tree
  function automatic logic [15:0] signed_product(logic [7:0] a, logic [7:0] b);
    logic [15:0] total;
    logic [15:0] row;
    total = 16'h8100;
    for (int i = 0; i < 8; i++) begin
      row = '0;
      for (int j = 0; j < 8; j++) begin
        if ((i == 7) != (j == 7)) begin
          row[i + j] = ~(a[j] & b[i]);
        end else begin
          row[i + j] = a[j] & b[i];
        end
      end
      total = total + row;
    end
    return total;
  endfunction

  // three rows to two
  function automatic logic [1:0][23:0] compress(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    logic [1:0][23:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
    return rows;
  endfunction

  logic product_valid;
  logic partial_valid;
  logic product_clk;
  logic partial_clk;
  logic sum_clk;
  logic product_first;
  logic [SLOTS-1:0][15:0] products;
  logic [11:0][23:0] terms;
  logic [7:0][23:0] level1;
  logic [5:0][23:0] level2;
  logic [3:0][23:0] level3;
  logic [2:0][23:0] level4;
  logic [1:0][23:0] partial_next;
  logic [1:0][23:0] partial;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      partial_valid <= product_valid;
    end
  end

  // products
  clock_gate product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      products[s] <= signed_product(operands[s], taps[s]);
    end
    product_first <= first_pass;
  end

  // adder tree and accumulator in carry-save form
  // the products enter with their sign bits inverted, and one constant of
  // -SLOTS * 2^15 restores them, so no row carries a sign extension
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      terms[s] = {8'b0, products[s] ^ 16'h8000};
    end
    terms[9] = 24'(-SLOTS * 32768);
    terms[10] = product_first ? 24'b0 : partial[0];
    terms[11] = product_first ? 24'b0 : partial[1];
  end

  assign level1[1:0] = compress(terms[0], terms[1], terms[2]);
  assign level1[3:2] = compress(terms[3], terms[4], terms[5]);
  assign level1[5:4] = compress(terms[6], terms[7], terms[8]);
  assign level1[7:6] = compress(terms[9], terms[10], terms[11]);
  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level2[5:4] = level1[7:6];
  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[3:2] = compress(level2[3], level2[4], level2[5]);
  assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign partial_next = compress(level4[0], level4[1], level4[2]);

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // resolved sum
  clock_gate sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= partial[0] + partial[1];
  end

endmodule

module requantizer #(
  parameter int PIXELS = dwc_pkg::LANES / 2
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_sync_n,
  input  logic                     in_valid,
  input  logic [PIXELS-1:0][23:0]  sums,
  input  logic [7:0]               scale_one,
  input  logic [7:0]               scale_two,
  input  logic [7:0]               scale_negate,
  input  logic [5:0]               shift,
  input  logic [7:0]               offset,
  output logic [PIXELS-1:0][7:0]   pixels
);

  localparam int VALUE_BITS = 41;
  localparam int DIGITS = 8;
  localparam int TERMS = DIGITS + 2;
  // the inverted sign bit of row k adds 2^(24 + 2k)
  localparam logic [VALUE_BITS-1:0] SIGN_CORRECTION = VALUE_BITS'(-(64'sd21845 <<< 24));

  // radix-4 booth rows of a signed 24x16 product
  // each row is the ones' complement of a multiple of the sum, with its sign
  // bit inverted so that one constant replaces every sign extension, and its
  // negate bit is added in the free low bits of the next row
  function automatic logic [TERMS-1:0][VALUE_BITS-1:0] product_terms(logic [23:0] a,
                                                                    logic [DIGITS-1:0] one,
                                                                    logic [DIGITS-1:0] two,
                                                                    logic [DIGITS-1:0] negate,
                                                                    logic [VALUE_BITS-1:0] round);
    logic [TERMS-1:0][VALUE_BITS-1:0] terms;
    logic [24:0] multiple;
    logic [24:0] extended;
    terms = '0;
    extended = {a[23], a};
    for (int k = 0; k < DIGITS; k++) begin
      multiple = ({25{one[k]}} & extended) | ({25{two[k]}} & {extended[23:0], 1'b0});
      multiple = multiple ^ {25{negate[k]}};
      multiple[24] = ~multiple[24];
      terms[k] = VALUE_BITS'(multiple) << (2 * k);
      if (k > 0) begin
        terms[k] = terms[k] | (VALUE_BITS'(negate[k - 1]) << (2 * k - 2));
      end
    end
    terms[DIGITS] = SIGN_CORRECTION;
    terms[DIGITS][2 * DIGITS - 2] = negate[DIGITS - 1];
    terms[DIGITS + 1] = round;
    return terms;
  endfunction

  // three-to-two compression until two rows are left
  function automatic logic [1:0][VALUE_BITS-1:0] carry_save(logic [TERMS-1:0][VALUE_BITS-1:0] rows);
    logic [TERMS-1:0][VALUE_BITS-1:0] level;
    int count;
    int next;
    count = TERMS;
    while (count > 2) begin
      level = '0;
      next = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        level[next] = rows[g] ^ rows[g + 1] ^ rows[g + 2];
        level[next + 1] = ((rows[g] & rows[g + 1]) | (rows[g] & rows[g + 2]) | (rows[g + 1] & rows[g + 2])) << 1;
        next += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        level[next] = rows[r];
        next++;
      end
      rows = level;
      count = next;
    end
    return rows[1:0];
  endfunction

  logic product_valid;
  logic value_valid;
  logic product_clk;
  logic value_clk;
  logic pixel_clk;
  logic [VALUE_BITS-1:0] round_wide;
  logic [VALUE_BITS-1:0] round;
  logic [5:0] product_shift;
  logic [7:0] product_offset;
  logic product_zero;
  logic [2:0] value_shift;
  logic [7:0] value_offset;
  logic value_zero;
  logic [PIXELS-1:0][1:0][VALUE_BITS-1:0] partial;
  logic [PIXELS-1:0][VALUE_BITS-1:0] value;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      value_valid <= product_valid;
    end
  end

  // product in carry-save form, with the rounding bit 2^(shift-1) as one
  // more row
  // a shift above 40 rounds every product to zero, so the zero flag then
  // sends the offset alone
  assign round_wide = VALUE_BITS'(1) << shift;
  assign round = round_wide >> 1;

  clock_gate product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      partial[p] <= carry_save(product_terms(sums[p], scale_one, scale_two, scale_negate, round));
    end
    product_shift <= shift;
    product_offset <= offset;
    product_zero <= shift > 6'd40;
  end

  // rounded product, shifted by the low three bits of the shift
  clock_gate value_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  for (genvar p = 0; p < PIXELS; p++) begin : adder
    logic [VALUE_BITS-1:0] total;

    prefix_adder #(
      .BITS (VALUE_BITS)
    ) product_adder (
      .a   (partial[p][0]),
      .b   (partial[p][1]),
      .sum (total)
    );

    always_ff @(posedge value_clk) begin
      value[p] <= VALUE_BITS'($signed(total) >>> product_shift[2:0]);
    end
  end

  always_ff @(posedge value_clk) begin
    value_shift <= product_shift[5:3];
    value_offset <= product_offset;
    value_zero <= product_zero;
  end

  // rest of the shift, offset and saturation
  // a shifted value outside -256..255 saturates whatever the offset
  clock_gate pixel_gate (
    .clk         (clk),
    .enable      (value_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  for (genvar p = 0; p < PIXELS; p++) begin : output_pixel
    logic [VALUE_BITS-1:0] shifted;
    logic [9:0] total;
    logic in_range;

    always_comb begin
      shifted = VALUE_BITS'($signed(value[p]) >>> {value_shift, 3'b000});
      if (value_zero) begin
        shifted = '0;
      end
      in_range = shifted[VALUE_BITS-1:8] == '0 || shifted[VALUE_BITS-1:8] == '1;
    end

    prefix_adder #(
      .BITS (10)
    ) offset_adder (
      .a   ({shifted[8], shifted[8:0]}),
      .b   ({{2{value_offset[7]}}, value_offset}),
      .sum (total)
    );

    always_ff @(posedge pixel_clk) begin
      if (!in_range) begin
        pixels[p] <= shifted[VALUE_BITS-1] ? 8'h80 : 8'h7f;
      end else if (total[9:7] == 3'b000 || total[9:7] == 3'b111) begin
        pixels[p] <= total[7:0];
      end else begin
        pixels[p] <= total[9] ? 8'h80 : 8'h7f;
      end
    end
  end

endmodule

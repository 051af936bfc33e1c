module tap_select
  import dwc_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst_sync_n,
  input  logic                               window_valid,
  input  issue_tag_t                         window_tag,
  input  logic [ROWS-1:0][COLUMNS-1:0][7:0]  window,
  output logic                               operand_valid,
  output issue_tag_t                         operand_tag,
  output logic [LANES-1:0][SLOTS-1:0][7:0]   operands
);

  // column offsets run from -4 to 4
  localparam int OFFSETS = 9;

  logic select_valid;
  issue_tag_t select_tag;
  logic [SLOTS-1:0][ROWS-1:0] row_choice;
  logic [SLOTS-1:0][OFFSETS-1:0] column_choice;
  logic [SLOTS-1:0][OFFSETS-1:0] column_select;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0] row_select;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0] row_next;
  logic select_clk;
  logic operand_tag_clk;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      select_valid <= window_valid;
      operand_valid <= select_valid;
    end
  end

  // tap table
  // slot s of pass p takes tap t = 9p + s at kernel row t / k and column
  // t mod k, so window row 9 - k + t / k and column offset t mod k - h;
  // a slot past the last tap selects nothing, since its tap is zero
  function automatic logic [3:0][15:0][SLOTS-1:0][ROWS-1:0] row_table();
    logic [3:0][15:0][SLOTS-1:0][ROWS-1:0] table_bits;
    int size;
    int tap;
    table_bits = '0;
    for (int code = 0; code < 4; code++) begin
      size = 3 + 2 * code;
      for (int pass = 0; pass < 9; pass++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          tap = 9 * pass + slot;
          if (tap < size * size) begin
            table_bits[code][pass][slot][9 - size + tap / size] = 1'b1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [3:0][15:0][SLOTS-1:0][OFFSETS-1:0] column_table();
    logic [3:0][15:0][SLOTS-1:0][OFFSETS-1:0] table_bits;
    int size;
    int tap;
    table_bits = '0;
    for (int code = 0; code < 4; code++) begin
      size = 3 + 2 * code;
      for (int pass = 0; pass < 9; pass++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          tap = 9 * pass + slot;
          if (tap < size * size) begin
            table_bits[code][pass][slot][tap % size - (size - 1) / 2 + 4] = 1'b1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [3:0][15:0][SLOTS-1:0][ROWS-1:0] ROW_TABLE = row_table();
  localparam logic [3:0][15:0][SLOTS-1:0][OFFSETS-1:0] COLUMN_TABLE = column_table();

  always_comb begin
    row_choice = ROW_TABLE[window_tag.kernel][window_tag.pass];
    column_choice = COLUMN_TABLE[window_tag.kernel][window_tag.pass];
  end

  // row select register
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      row_next[slot] = '0;
      for (int row = 0; row < ROWS; row++) begin
        row_next[slot] = row_next[slot] | ({(COLUMNS * 8){row_choice[slot][row]}} & window[row]);
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : select_row
    logic row_clk;

    clock_gate row_gate (
      .clk         (clk),
      .enable      (window_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [COLUMNS-1:0][7:0] selected;

    always_ff @(posedge row_clk) begin
      selected <= row_next[slot];
    end

    assign row_select[slot] = selected;
  end

  clock_gate select_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_tag <= window_tag;
    column_select <= column_choice;
  end

  // operand registers, one group for each lane
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : lane_operands
    logic operand_clk;
    logic [SLOTS-1:0][7:0] operand_next;

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        operand_next[slot] = '0;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          operand_next[slot] = operand_next[slot]
                               | ({8{column_select[slot][offset]}} & row_select[slot][lane_index + offset]);
        end
      end
    end

    clock_gate operand_gate (
      .clk         (clk),
      .enable      (select_valid),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    logic [SLOTS-1:0][7:0] operand;

    always_ff @(posedge operand_clk) begin
      operand <= operand_next;
    end

    assign operands[lane_index] = operand;
  end

  clock_gate operand_tag_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_tag_clk)
  );

  always_ff @(posedge operand_tag_clk) begin
    operand_tag <= select_tag;
  end

endmodule

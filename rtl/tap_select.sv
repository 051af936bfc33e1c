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

  // tap table of one slot, indexed by kernel code and pass
  // slot s of pass p takes tap t = 9p + s at kernel row t / k and column
  // t mod k, so window row 9 - k + t / k and column offset t mod k - h;
  // a slot past the last tap selects nothing, since its tap is zero
  function automatic logic [64 * ROWS-1:0] row_table(int slot);
    logic [64 * ROWS-1:0] table_bits;
    int size;
    int tap;
    table_bits = '0;
    for (int code = 0; code < 4; code++) begin
      size = 3 + 2 * code;
      for (int pass = 0; pass < 9; pass++) begin
        tap = 9 * pass + slot;
        if (tap < size * size) begin
          table_bits[(16 * code + pass) * ROWS + 9 - size + tap / size] = 1'b1;
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [64 * OFFSETS-1:0] column_table(int slot);
    logic [64 * OFFSETS-1:0] table_bits;
    int size;
    int tap;
    table_bits = '0;
    for (int code = 0; code < 4; code++) begin
      size = 3 + 2 * code;
      for (int pass = 0; pass < 9; pass++) begin
        tap = 9 * pass + slot;
        if (tap < size * size) begin
          table_bits[(16 * code + pass) * OFFSETS + tap % size - (size - 1) / 2 + 4] = 1'b1;
        end
      end
    end
    return table_bits;
  endfunction

  logic select_valid;
  issue_tag_t select_tag;
  logic [5:0] table_index;
  logic [SLOTS-1:0][OFFSETS-1:0] column_choice;
  logic [SLOTS-1:0][OFFSETS-1:0] column_select;
  logic [SLOTS-1:0][COLUMNS-1:0][7:0] row_select;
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

  // row select register, one group for each slot
  assign table_index = {window_tag.kernel, window_tag.pass};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : select_row
    localparam logic [64 * ROWS-1:0] ROW_TABLE = row_table(slot);
    localparam logic [64 * OFFSETS-1:0] COLUMN_TABLE = column_table(slot);

    logic [63:0][ROWS-1:0] row_entries;
    logic [63:0][OFFSETS-1:0] column_entries;
    logic [ROWS-1:0] row_choice;
    logic [COLUMNS-1:0][7:0] row_next;
    logic [COLUMNS-1:0][7:0] selected;
    logic row_clk;

    assign row_entries = ROW_TABLE;
    assign column_entries = COLUMN_TABLE;
    assign row_choice = row_entries[table_index];
    assign column_choice[slot] = column_entries[table_index];

    always_comb begin
      row_next = '0;
      for (int row = 0; row < ROWS; row++) begin
        row_next = row_next | ({(COLUMNS * 8){row_choice[row]}} & window[row]);
      end
    end

    clock_gate row_gate (
      .clk         (clk),
      .enable      (window_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      selected <= row_next;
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
    logic [SLOTS-1:0][7:0] operand_next;
    logic [SLOTS-1:0][7:0] operand;
    logic operand_clk;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : column
      logic [OFFSETS-1:0] offsets;
      logic [COLUMNS-1:0][7:0] selected;
      logic [7:0] pixel;

      assign offsets = column_select[slot];
      assign selected = row_select[slot];

      always_comb begin
        pixel = '0;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          pixel = pixel | ({8{offsets[offset]}} & selected[lane_index + offset]);
        end
      end

      assign operand_next[slot] = pixel;
    end

    clock_gate operand_gate (
      .clk         (clk),
      .enable      (select_valid),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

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

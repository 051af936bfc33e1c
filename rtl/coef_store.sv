module coef_store
  import dwc_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             rst_sync_n,
  input  logic                             coef_load_valid,
  input  logic [7:0]                       coef_load_address,
  input  logic [127:0]                     coef_load_data,
  input  logic                             coef_read_valid,
  input  logic [7:0]                       coef_read_address,
  input  logic                             window_valid,
  input  issue_tag_t                       window_tag,
  output logic [LANES-1:0][SLOTS-1:0][7:0] lane_taps,
  output logic [15:0]                      scale,
  output logic [5:0]                       shift,
  output logic [7:0]                       offset
);

  // one tap register copy for each pair of lanes
  localparam int COPIES = (LANES + 1) / 2;

  // tap sources: none, a byte of the word just read, or a byte of the upper
  // half of the word read by the pass before
  localparam logic [1:0] FROM_NONE = 2'd0;
  localparam logic [1:0] FROM_CURRENT = 2'd1;
  localparam logic [1:0] FROM_HELD = 2'd2;

  // source and byte of one slot's tap, indexed by kernel code and pass
  // tap t of pass p lies in word 0 for t < 9 and in word 1 + (t-9)/16 at
  // byte (t-9) mod 16 otherwise; pass p reads the word pass_word(p), and a
  // tap in the word before it always lies in that word's upper half
  function automatic logic [64 * 2-1:0] source_table(int slot);
    logic [64 * 2-1:0] table_bits;
    int size;
    int tap;
    int word;
    table_bits = '0;
    for (int code = 0; code < 4; code++) begin
      size = 3 + 2 * code;
      for (int pass = 0; pass < 9; pass++) begin
        tap = 9 * pass + slot;
        word = tap < 9 ? 0 : 1 + (tap - 9) / 16;
        if (tap >= size * size) begin
          table_bits[(16 * code + pass) * 2 +: 2] = FROM_NONE;
        end else if (word == int'(pass_word(pass))) begin
          table_bits[(16 * code + pass) * 2 +: 2] = FROM_CURRENT;
        end else begin
          table_bits[(16 * code + pass) * 2 +: 2] = FROM_HELD;
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [64 * 4-1:0] byte_table(int slot);
    logic [64 * 4-1:0] table_bits;
    int tap;
    table_bits = '0;
    for (int code = 0; code < 4; code++) begin
      for (int pass = 0; pass < 9; pass++) begin
        tap = 9 * pass + slot;
        table_bits[(16 * code + pass) * 4 +: 4] = 4'(tap < 9 ? tap : (tap - 9) % 16);
      end
    end
    return table_bits;
  endfunction

  logic [5:0] table_index;
  logic macro_enable;
  logic [7:0] macro_address;
  logic [127:0] read_data;
  logic read_pending;
  logic word_clk;
  logic [15:0][7:0] current_word;
  logic [7:0][7:0] held_half;
  logic align_valid;
  logic align_clk;
  logic fields_clk;
  logic fields_out_clk;
  logic [SLOTS-1:0][7:0] aligned_next;
  logic [SLOTS-1:0][7:0] aligned;
  logic [15:0] group_scale;
  logic [5:0] group_shift;
  logic [7:0] group_offset;

  // macros, bits 63:0 in macro 0 and 127:64 in macro 1
  // loads arrive only while the engine is idle, so they never meet a read
  assign macro_enable = coef_read_valid | coef_load_valid;
  assign macro_address = coef_load_valid ? coef_load_address : coef_read_address;

  for (genvar half = 0; half < 2; half++) begin : macro
    sram_256x64 memory (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (coef_load_valid),
      .address    (macro_address),
      .write_data (coef_load_data[64 * half +: 64]),
      .read_data  (read_data[64 * half +: 64])
    );
  end

  // word register, with the upper half of the previous word held
  // the macro output is valid only in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pending <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      read_pending <= coef_read_valid;
      align_valid <= window_valid;
    end
  end

  clock_gate word_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    current_word <= read_data;
    held_half <= current_word[15:8];
  end

  // tap alignment
  assign table_index = {window_tag.kernel, window_tag.pass};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : align
    localparam logic [64 * 2-1:0] SOURCE_TABLE = source_table(slot);
    localparam logic [64 * 4-1:0] BYTE_TABLE = byte_table(slot);

    logic [63:0][1:0] source_entries;
    logic [63:0][3:0] byte_entries;
    logic [1:0] source;
    logic [3:0] index;
    logic [7:0] tap;

    assign source_entries = SOURCE_TABLE;
    assign byte_entries = BYTE_TABLE;
    assign source = source_entries[table_index];
    assign index = byte_entries[table_index];

    always_comb begin
      case (source)
        FROM_CURRENT: tap = current_word[index];
        FROM_HELD: tap = held_half[index[2:0]];
        default: tap = 8'd0;
      endcase
    end

    assign aligned_next[slot] = tap;
  end

  clock_gate align_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    aligned <= aligned_next;
  end

  // requantization fields, read with pass 0 of every lane group
  clock_gate fields_gate (
    .clk         (clk),
    .enable      (window_valid & window_tag.first_pass),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    group_scale <= current_word[10:9];
    group_shift <= current_word[11][5:0];
    group_offset <= {current_word[12][5:0], current_word[11][7:6]};
  end

  clock_gate fields_out_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_out_clk)
  );

  always_ff @(posedge fields_out_clk) begin
    scale <= group_scale;
    shift <= group_shift;
    offset <= group_offset;
  end

  // tap registers
  for (genvar copy = 0; copy < COPIES; copy++) begin : tap_copy
    logic tap_clk;
    logic [SLOTS-1:0][7:0] taps;

    clock_gate tap_gate (
      .clk         (clk),
      .enable      (align_valid),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      taps <= aligned;
    end

    for (genvar pair = 0; pair < 2; pair++) begin : lane_pair
      if (2 * copy + pair < LANES) begin : used
        assign lane_taps[2 * copy + pair] = taps;
      end
    end
  end

endmodule

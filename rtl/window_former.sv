module window_former
  import dwc_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_sync_n,

  input  logic                                issue_valid,
  input  issue_tag_t                          issue_tag,
  input  logic [ROWS-1:0]                     capture_on,
  input  logic                                capture_staged,
  input  logic                                capture_staging,
  input  logic                                prefill,
  input  logic [ROWS-1:0]                     prefill_on,
  input  logic                                prefill_staged,
  input  logic                                prefill_staging,
  input  logic [2:0]                          rotation,

  input  logic [SLOT_MACROS-1:0][63:0]        slot_data,
  output logic [15:0]                         staging_read_select,
  input  logic [63:0]                         staging_read_data,

  output logic                                window_valid,
  output issue_tag_t                          window_tag,
  output logic [ROWS-1:0][COLUMNS-1:0][7:0]   window
);

  // each row keeps 24 pixels from x0-4: the window, the words read ahead
  // and, in columns 16 to 23, word 0 of the next channel
  localparam int SPAN = 24;
  localparam int AHEAD = 16;

  function automatic int unsigned word_top(int unsigned group);
    return (LANES * group + LANES + 3) / 8;
  endfunction

  function automatic logic group_places(int unsigned group);
    if (group == 0) begin
      return 1'b1;
    end
    return word_top(group) > word_top(group - 1);
  endfunction

  function automatic int unsigned place_offset(int unsigned group);
    return 8 * word_top(group) + 4 - LANES * group;
  endfunction

  // group geometry
  function automatic logic [15:0] range_column();
    for (int g = 0; g < 16; g++) begin
      range_column[g] = g < GROUPS ? word_top(g) < 8 : 1'b0;
    end
  endfunction

  function automatic logic [47:0] word_column();
    for (int g = 0; g < 16; g++) begin
      word_column[3*g +: 3] = g < GROUPS ? 3'(word_top(g)) : 3'd0;
    end
  endfunction

  localparam logic [15:0] RANGE_TABLE = range_column();
  localparam logic [47:0] WORD_TABLE = word_column();

  // masked one-hot source of each window row
  // The selects are registered for the cycle of the macro access, so the macro
  // data passes only an and-or. A prefill comes only with the last group of a
  // channel, which reads no word, so the group and the prefill share one word.
  logic [ROWS-1:0]                  row_mask;
  logic [ROWS-1:0][SLOT_MACROS-1:0] slot_select;
  logic                             staging_select;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [SLOT_MACROS-1:0] select;
      row_mask[r] = prefill ? prefill_on[r] : capture_on[r] && RANGE_TABLE[issue_tag.group];
      for (int m = 0; m < SLOT_MACROS; m++) begin
        select[m] = rotation + 3'(r) == 3'(m) && row_mask[r]
                  && !(r == ROWS - 1 && (prefill ? prefill_staged : capture_staged));
      end
      slot_select[r] = select;
    end
    staging_select = row_mask[ROWS-1] && (prefill ? prefill_staged : capture_staged);
  end

  // read stage, the cycle of the macro access
  logic                             read_valid;
  issue_tag_t                       read_tag;
  logic                             read_capture;
  logic [ROWS-1:0]                  read_on;
  logic                             read_prefill;
  logic [ROWS-1:0][SLOT_MACROS-1:0] read_slot_select;
  logic                             read_staging_select;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      read_capture <= 1'b0;
      read_on <= '0;
      read_prefill <= 1'b0;
      read_slot_select <= '0;
      read_staging_select <= 1'b0;
      staging_read_select <= '0;
      window_valid <= 1'b0;
      window_tag <= '0;
    end else begin
      read_valid <= issue_valid;
      read_tag <= issue_tag;
      read_capture <= issue_valid && issue_tag.first_pass;
      read_on <= capture_on;
      read_prefill <= prefill;
      read_slot_select <= slot_select;
      read_staging_select <= staging_select;
      staging_read_select <= 16'(1 << {prefill ? prefill_staging : capture_staging,
                                         prefill ? 3'd0 : WORD_TABLE[3*issue_tag.group +: 3]});
      window_valid <= read_valid;
      window_tag <= read_tag;
    end
  end

  logic [3:0] group;
  logic       first;

  assign group = read_tag.group;
  assign first = group == 4'd0;

  // window rows
  logic [ROWS-1:0][SPAN-1:0][7:0] line;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [63:0]          word;
    logic [SPAN-1:0][7:0] line_next;
    logic                 load_window;
    logic                 load_ahead;
    logic                 window_clk;
    logic                 ahead_clk;
    logic [AHEAD-1:0][7:0]      window_register;
    logic [SPAN-AHEAD-1:0][7:0] ahead_register;

    // window row r from slot (n + r) mod 8, row 8 also from staging
    always_comb begin
      word = '0;
      for (int m = 0; m < SLOT_MACROS; m++) begin
        word = word | (slot_data[m] & {64{read_slot_select[r][m]}});
      end
      if (r == ROWS - 1) begin
        word = word | (staging_read_data & {64{read_staging_select}});
      end
    end

    always_comb begin
      line_next = '0;

      // shift by one lane group, or start a channel from the word read ahead
      if (first) begin
        for (int j = 4; j < 12; j++) begin
          line_next[j] = line[r][j+12];
        end
      end else begin
        for (int j = 0; j < SPAN - LANES; j++) begin
          line_next[j] = line[r][j+LANES];
        end
      end

      // new word, zero past the row end
      for (int g = 0; g < GROUPS; g++) begin
        if (group == 4'(g) && group_places(g)) begin
          for (int i = 0; i < 8; i++) begin
            line_next[place_offset(g)+i] = read_prefill ? 8'd0 : word[8*i +: 8];
          end
        end
      end

      // word 0 of the next channel
      if (read_prefill) begin
        for (int i = 0; i < 8; i++) begin
          line_next[AHEAD+i] = word[8*i +: 8];
        end
      end
    end

    assign load_window = read_capture && (first || read_on[r]);
    assign load_ahead = load_window || read_prefill;

    clock_gate window_gate (
      .clk         (clk),
      .enable      (load_window),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    clock_gate ahead_gate (
      .clk         (clk),
      .enable      (load_ahead),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge window_clk) begin
      window_register <= line_next[AHEAD-1:0];
    end

    always_ff @(posedge ahead_clk) begin
      ahead_register <= line_next[SPAN-1:AHEAD];
    end

    assign line[r] = {ahead_register, window_register};

    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      assign window[r][j] = line[r][j];
    end
  end

endmodule

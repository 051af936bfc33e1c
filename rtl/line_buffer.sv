module line_buffer
  import dwc_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst_sync_n,

  input  logic                           data_beat,
  input  logic [127:0]                   beat_data,
  input  logic [1:0]                     beat_index,
  input  logic [4:0]                     beat_channel,
  input  logic                           row_start,
  input  logic                           frame_first,
  input  logic                           abandon,
  input  logic [3:0]                     step,
  output logic                           staging_available,

  output logic [1:0]                     staging_valid,
  output logic [1:0][4:0]                staging_channel,
  output logic [1:0][3:0]                staging_row,
  output logic [1:0][2:0]                staging_beats,
  output logic [1:0]                     staging_incoming,
  output logic [1:0][7:0]                staging_written,
  output logic                           staging_empty,
  input  logic [1:0]                     staging_hold,
  input  logic [1:0]                     staging_keep,

  input  logic [SLOT_MACROS-1:0]         read_enable,
  input  logic [7:0]                     read_address,
  output logic [SLOT_MACROS-1:0][63:0]   slot_data,
  input  logic [15:0]                    staging_read_select,
  output logic [63:0]                    staging_read_data
);

  // staging row state
  logic [1:0][7:0] written;
  logic [1:0][7:0] attempt_flight;
  logic [1:0][7:0] write_flight;
  logic [1:0]      settled;
  logic [1:0]      member;
  logic [1:0]      dropped;
  logic            target;
  logic            oldest;
  logic [3:0]      input_row;

  logic            allocate;
  logic            free_row;

  assign staging_available = !staging_valid[0] || !staging_valid[1];
  assign staging_written = written;
  assign staging_empty = !staging_valid[0] && !staging_valid[1];
  assign allocate = data_beat && beat_index == 2'd0;
  assign free_row = staging_valid[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      staging_incoming[s] = data_beat && beat_index != 2'd0 && target == s[0];
    end
  end

  // writes, one word a cycle: the word is chosen, then loaded into the write
  // register that drives the macros
  // A read takes the macro first and the word is tried again later. Words are
  // chosen before the outcome of those in flight is known, so the words of a
  // row are written in any order.
  logic                   attempt_valid;
  logic                   attempt_row;
  logic [2:0]             attempt_word;
  logic [2:0]             attempt_macro;
  logic [15:0]            attempt_select;
  logic                   write_valid;
  logic [2:0]             write_macro;
  logic [7:0]             write_address;
  logic [63:0]            write_data;
  logic                   success;
  logic [1:0][7:0]        waiting;
  logic [1:0]             writable;
  logic                   choose_row;
  logic                   choose_valid;
  logic [2:0]             choose_word;
  logic [7:0]             choose_waiting;
  logic [2:0]             choose_slot;

  always_comb begin
    success = write_valid && !read_enable[write_macro];
    for (int s = 0; s < 2; s++) begin
      logic [7:0] row_waiting;
      for (int w = 0; w < 8; w++) begin
        row_waiting[w] = w / 2 < int'(staging_beats[s]);
      end
      row_waiting = row_waiting & ~written[s] & ~attempt_flight[s] & ~write_flight[s];
      waiting[s] = row_waiting;
      writable[s] = staging_valid[s] && settled[s] && !staging_hold[s] && !dropped[s] && |row_waiting;
    end
    choose_valid = |writable;
    choose_row = writable[1] && (!writable[0] || oldest);
    choose_waiting = waiting[choose_row];
    choose_slot = 3'(staging_row[choose_row]);
    choose_word = '0;
    for (int w = 7; w >= 0; w--) begin
      if (choose_waiting[w]) begin
        choose_word = 3'(w);
      end
    end
  end

  // staging data, one gated register group per beat
  logic [63:0] staging_words [16];

  // staged word picked by a one-hot select, which keeps select fanout low
  function automatic logic [63:0] staged_word(logic [15:0] select);
    staged_word = '0;
    for (int w = 0; w < 16; w++) begin
      staged_word = staged_word | (staging_words[w] & {64{select[w]}});
    end
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_staging
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic         load;
      logic         gated_clk;
      logic [127:0] beat_register;

      assign load = data_beat && beat_index == b && (allocate ? free_row == s : target == s);

      clock_gate gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        beat_register <= beat_data;
      end

      assign staging_words[8*s+2*b] = beat_register[63:0];
      assign staging_words[8*s+2*b+1] = beat_register[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      staging_valid <= '0;
      staging_channel <= '0;
      staging_row <= '0;
      staging_beats <= '0;
      written <= '0;
      attempt_flight <= '0;
      write_flight <= '0;
      settled <= '0;
      member <= '0;
      dropped <= '0;
      target <= 1'b0;
      oldest <= 1'b0;
      input_row <= '0;
      attempt_valid <= 1'b0;
      attempt_row <= 1'b0;
      attempt_word <= '0;
      attempt_macro <= '0;
      attempt_select <= '0;
      write_valid <= 1'b0;
      write_macro <= '0;
    end else begin
      if (row_start) begin
        input_row <= step + 4'd1;
      end

      for (int s = 0; s < 2; s++) begin
        if (success) begin
          written[s] <= written[s] | write_flight[s];
        end
        attempt_flight[s] <= choose_valid && choose_row == s[0] ? 8'(1 << choose_word) : 8'd0;
        write_flight[s] <= attempt_flight[s];
        // the scheduler registers the hold flag, so a new row waits a cycle
        // before its first write
        settled[s] <= staging_valid[s];
        if (staging_valid[s] && &written[s] && !staging_keep[s]) begin
          staging_valid[s] <= 1'b0;
          settled[s] <= 1'b0;
        end

        // rows of an abandoned frame are discarded once no lane group reads
        // them and no write of theirs is in flight
        if (abandon && staging_valid[s] && member[s]) begin
          dropped[s] <= 1'b1;
        end
        if (dropped[s] && !staging_keep[s] && attempt_flight[s] == '0 && write_flight[s] == '0) begin
          staging_valid[s] <= 1'b0;
          settled[s] <= 1'b0;
          dropped[s] <= 1'b0;
        end
        if (staging_incoming[s]) begin
          staging_beats[s] <= staging_beats[s] + 3'd1;
        end
      end

      if (allocate) begin
        staging_valid[free_row] <= 1'b1;
        staging_channel[free_row] <= beat_channel;
        staging_row[free_row] <= row_start ? step + 4'd1 : input_row;
        staging_beats[free_row] <= 3'd1;
        written[free_row] <= '0;
        settled[free_row] <= 1'b0;
        member[free_row] <= 1'b1;
        if (frame_first && row_start) begin
          member[!free_row] <= 1'b0;
        end
        target <= free_row;
        oldest <= staging_valid[!free_row] ? !free_row : free_row;
      end

      attempt_valid <= choose_valid;
      attempt_row <= choose_row;
      attempt_word <= choose_word;
      attempt_macro <= choose_slot;
      attempt_select <= 16'(1 << {choose_row, choose_word});
      write_valid <= attempt_valid;
      write_macro <= attempt_macro;
    end
  end

  // write register
  logic write_gated_clk;

  clock_gate write_gate (
    .clk         (clk),
    .enable      (attempt_valid),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_address <= {staging_channel[attempt_row], attempt_word};
    write_data <= staged_word(attempt_select);
  end

  // slot macros, reads first
  for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_slot
    logic write_here;

    assign write_here = write_valid && write_macro == m && !read_enable[m];

    sram_256x64 macro (
      .clk        (clk),
      .enable     (read_enable[m] || write_here),
      .write      (write_here),
      .address    (write_here ? write_address : read_address),
      .write_data (write_data),
      .read_data  (slot_data[m])
    );
  end

  assign staging_read_data = staged_word(staging_read_select);

endmodule

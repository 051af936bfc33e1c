module group_scheduler
  import dwc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_sync_n,

  input  logic                           configured,
  input  logic [5:0]                     channels,
  input  logic [CHANNELS-1:0][1:0]       kernels,
  output logic [4:0]                     base_channel,
  input  logic [7:0]                     base_address,

  input  logic                           row_start,
  input  logic                           frame_first,
  input  logic [5:0]                     channels_started,
  input  logic                           frame_open,
  input  logic                           last_row_open,
  input  logic                           abandon,
  output logic                           row_start_allowed,
  output logic [3:0]                     step,

  input  logic [1:0]                     staging_valid,
  input  logic [1:0][4:0]                staging_channel,
  input  logic [1:0][3:0]                staging_row,
  input  logic [1:0][2:0]                staging_beats,
  input  logic [1:0]                     staging_incoming,
  input  logic [1:0][7:0]                staging_written,
  input  logic                           staging_empty,
  output logic [1:0]                     staging_hold,
  output logic [1:0]                     staging_keep,

  output logic [SLOT_MACROS-1:0]         read_enable,
  output logic [7:0]                     read_address,

  output logic                           issue_valid,
  output issue_tag_t                     issue_tag,
  output logic [ROWS-1:0]                capture_on,
  output logic                           capture_staged,
  output logic                           capture_staging,
  output logic                           prefill,
  output logic [ROWS-1:0]                prefill_on,
  output logic                           prefill_staged,
  output logic                           prefill_staging,
  output logic [2:0]                     rotation,

  output logic                           coef_read_valid,
  output logic [7:0]                     coef_read_address,

  input  logic                           group_done,
  input  logic                           back_idle,
  output logic                           engine_idle
);

  localparam int RECORD = 10;

  // last word that a lane group's window touches, 8 or more past the row end
  function automatic int unsigned word_top(int unsigned group);
    return (LANES * group + LANES + 3) / 8;
  endfunction

  function automatic logic group_reads(int unsigned group);
    if (group == 0) begin
      return 1'b1;
    end
    return word_top(group) > word_top(group - 1) && word_top(group) < 8;
  endfunction

  function automatic logic [15:0] reads_column();
    for (int g = 0; g < 16; g++) begin
      reads_column[g] = g < GROUPS ? group_reads(g) : 1'b0;
    end
  endfunction

  function automatic logic [47:0] word_column();
    for (int g = 0; g < 16; g++) begin
      word_column[3*g +: 3] = g < GROUPS ? 3'(word_top(g)) : 3'd0;
    end
  endfunction

  function automatic logic [63:0] pass_word_column();
    for (int p = 0; p < 16; p++) begin
      pass_word_column[4*p +: 4] = p < 9 ? 4'(pass_word(p)) : 4'd0;
    end
  endfunction

  function automatic int unsigned last_read_group();
    last_read_group = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_reads(g)) begin
        last_read_group = g;
      end
    end
  endfunction

  localparam logic [15:0] READS_TABLE = reads_column();
  localparam logic [3:0] LAST_READ = 4'(last_read_group());
  localparam logic [47:0] WORD_TABLE = word_column();
  localparam logic [63:0] PASS_WORD_TABLE = pass_word_column();

  // row record, entry e holds row n-8+e
  logic [3:0]                    step_count;
  logic [RECORD-1:0]             row_real;
  logic [RECORD-1:0][3:0]        row_frame;
  logic [RECORD-1:0]             row_first;
  logic [3:0]                    frame_id;

  logic [CHANNELS-1:0]           taken;
  logic                          cand_valid;
  logic [4:0]                    cand_channel;

  logic                          next_valid;
  logic                          next_prefilled;
  logic                          next_base_valid;
  logic [1:0]                    next_base_wait;
  logic [4:0]                    next_channel;
  logic [1:0]                    next_kernel;
  logic [ROWS-1:0]               next_on;
  logic [SLOT_MACROS-1:0]        next_reads;
  logic                          next_staged;
  logic                          next_staging;
  logic                          next_start;
  logic [7:0]                    next_base;
  logic [3:0]                    next_step;
  logic [3:0]                    next_frame;

  logic                          current_active;
  logic [4:0]                    current_channel;
  logic [1:0]                    current_kernel;
  logic [ROWS-1:0]               current_on;
  logic [SLOT_MACROS-1:0]        current_reads;
  logic                          current_staged;
  logic                          current_staging;
  logic                          current_start;
  logic [7:0]                    current_base;
  logic [3:0]                    current_group;
  logic [3:0]                    current_pass;
  logic [3:0]                    current_step;
  logic [3:0]                    current_frame;
  logic                          current_abandoned;

  logic [4:0]                    credits;
  logic [1:0]                    issue_reference;
  logic [1:0]                    shadow_reference;

  assign step = step_count;
  assign base_channel = cand_channel;

  // The input waits with row n+2 while a channel of row step n still issues,
  // because row n+2 takes the slot of row n-6, which a 7x7 or 9x9 channel of
  // that row step reads.
  logic lagging;
  logic previous_open;
  logic last_row_step;

  assign lagging = current_active && current_step != step_count;
  assign row_start_allowed = !row_real[RECORD-1] && !lagging;

  // flush step while the last row arrives
  assign previous_open = frame_open && !row_real[RECORD-1] && !row_real[RECORD-2];
  assign last_row_step = last_row_open && !row_real[RECORD-1] && row_real[RECORD-2];

  // per kernel code: due, window rows in use, frame start
  logic [3:0]           kernel_due;
  logic [3:0]           kernel_start;
  logic [3:0][ROWS-1:0] kernel_on;
  logic [3:0]           kernel_newest;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [ROWS-1:0] rows;
      kernel_due[k] = row_real[7-k];
      kernel_start[k] = row_first[7-k];
      for (int i = 0; i < ROWS; i++) begin
        rows[i] = i >= 6 - 2 * k && row_real[i] && row_frame[i] == row_frame[7-k];
      end
      kernel_on[k] = rows;
      kernel_newest[k] = rows[ROWS-1];
    end
  end

  // staging row age against the row step
  logic [1:0][3:0] staging_age;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      staging_age[s] = staging_row[s] - step_count;
    end
  end

  // channel readiness
  logic [CHANNELS-1:0] due;
  logic [CHANNELS-1:0] nine;
  logic [CHANNELS-1:0] ready;
  logic [CHANNELS-1:0] ready_held;
  logic [CHANNELS-1:0] ready_free;
  logic [CHANNELS-1:0] ready_nine;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic arrived;
      due[c] = configured && c < channels && kernel_due[kernels[c]];
      nine[c] = kernels[c] == KERNEL_9;
      arrived = row_real[RECORD-1] || !frame_open || c < channels_started
              || (!kernel_newest[kernels[c]] && !previous_open);
      ready[c] = due[c] && !taken[c] && arrived;
    end
  end

  // registered readiness, which only grows within a row step
  always_comb begin
    ready_free = ready_held & ~taken;
    ready_nine = ready_free & nine;
  end

  // lowest ready channel, 9x9 first
  logic [CHANNELS-1:0] below_nine;
  logic [CHANNELS-1:0] below_any;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_below
    if (c == 0) begin : g_first
      assign below_nine[c] = 1'b0;
      assign below_any[c] = 1'b0;
    end else begin : g_rest
      assign below_nine[c] = |ready_nine[c-1:0];
      assign below_any[c] = |ready_free[c-1:0];
    end
  end

  logic [4:0] pick_nine;
  logic [4:0] pick_any;
  logic [4:0] pick;
  logic       pick_valid;

  always_comb begin
    pick_nine = '0;
    pick_any = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ready_nine[c] && !below_nine[c]) begin
        pick_nine = pick_nine | 5'(c);
      end
      if (ready_free[c] && !below_any[c]) begin
        pick_any = pick_any | 5'(c);
      end
    end
    pick = |ready_nine ? pick_nine : pick_any;
    pick_valid = |ready_free;
  end

  // commit of the candidate as the next channel
  logic                   commit;
  logic [1:0]             commit_kernel;
  logic [ROWS-1:0]        commit_on;
  logic [1:0]             commit_match;
  logic                   commit_staged;
  logic                   commit_staging;
  logic [ROWS-1:0]        commit_rows;
  logic [SLOT_MACROS-1:0] commit_reads;

  always_comb begin
    commit = cand_valid && !next_valid && !taken[cand_channel] && !abandon;
    commit_kernel = kernels[cand_channel];
    commit_on = kernel_on[commit_kernel];
    for (int s = 0; s < 2; s++) begin
      commit_match[s] = staging_valid[s] && staging_channel[s] == cand_channel && staging_age[s] == 4'd0;
    end
    // a staged row of the next frame is not the newest row of a flush step
    commit_staged = |commit_match && commit_on[ROWS-1];
    commit_staging = commit_match[1];
    commit_rows = commit_on & ~{|commit_match, {(ROWS-1){1'b0}}};
    for (int m = 0; m < SLOT_MACROS; m++) begin
      commit_reads[m] = commit_rows[{1'b0, 3'(m) - step_count[2:0]}]
                      || (3'(m) == step_count[2:0] && commit_rows[ROWS-1]);
    end
  end

  // lane group and pass sequencing
  logic [3:0] last_pass;
  logic       continue_pass;
  logic       more_groups;
  logic [3:0] following;
  logic       following_reads;
  logic [2:0] following_word;
  logic       staged_ready;
  logic       word_ready;
  logic       credit_free;
  logic       issue_group;
  logic       start_next;
  logic       group_read;
  logic       at_last_group;
  logic       do_prefill;
  logic       cut;

  // A row older than the channel's row step can still be in its staging
  // row, with words not yet in the slot that the channel reads. Each read
  // waits for its word to be written.
  logic [1:0] next_older;
  logic [1:0] current_older;
  logic       prefill_written;
  logic       start_written;
  logic       current_written;

  always_comb begin
    prefill_written = 1'b1;
    start_written = 1'b1;
    current_written = 1'b1;
    for (int s = 0; s < 2; s++) begin
      logic [3:0] next_age;
      logic [3:0] current_age;
      logic [7:0] written;
      written = staging_written[s];
      next_age = staging_row[s] - next_step;
      current_age = staging_row[s] - current_step;
      next_older[s] = staging_valid[s] && staging_channel[s] == next_channel
                    && next_age[3] && next_on[next_age[2:0]];
      current_older[s] = staging_valid[s] && staging_channel[s] == current_channel
                       && current_age[3] && current_on[current_age[2:0]];
      if (next_older[s] && !written[0]) begin
        prefill_written = 1'b0;
      end
      if (next_older[s] && !written[1]) begin
        start_written = 1'b0;
      end
      if (current_older[s] && !written[following_word]) begin
        current_written = 1'b0;
      end
    end
  end

  always_comb begin
    last_pass = 4'(kernel_passes(current_kernel) - 1);
    continue_pass = current_active && current_pass != last_pass;
    more_groups = current_active && current_pass == last_pass;
    following = current_group + 4'd1;
    following_reads = READS_TABLE[following];
    following_word = WORD_TABLE[3*following +: 3];
    staged_ready = !current_staged || !following_reads
                 || {1'b0, following_word[2:1]}
                    < staging_beats[current_staging] + {2'b00, staging_incoming[current_staging]};
    word_ready = staged_ready && (!following_reads || current_written);
    credit_free = credits != 5'(FIFO_DEPTH);
    cut = more_groups && current_abandoned;
    issue_group = more_groups && !current_abandoned && word_ready && credit_free;
    start_next = !current_active && next_valid && next_prefilled && next_base_valid && credit_free
               && start_written && !abandon;
    group_read = issue_group && following_reads;
    at_last_group = !current_active || current_group == 4'(GROUPS - 1) || (issue_group && following == 4'(GROUPS - 1));
    do_prefill = next_valid && !next_prefilled && !group_read && !start_next && at_last_group && prefill_written;
  end

  // row step advance
  // A row step ends once its last channel has started, so that the next row
  // step commits its first channel while that one still issues. The due
  // channels are checked a cycle late, and the check is cleared by each
  // advance so that a row step cannot end twice.
  logic all_committed;
  logic step_done;
  logic pending;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      all_committed <= 1'b0;
    end else begin
      all_committed <= !advance && !(|(due & ~taken));
    end
  end

  always_comb begin
    step_done = all_committed && !next_valid && !current_active;
    pending = |row_real[8:5];
    advance = all_committed && !next_valid && !lagging && !abandon
            && (row_real[RECORD-1] || row_start || (!frame_open && pending) || last_row_step);
  end

  // record and row step
  logic [3:0] frame_new;

  assign frame_new = frame_first ? frame_id + 4'd1 : frame_id;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_count <= '0;
      row_real <= '0;
      row_frame <= '0;
      row_first <= '0;
      frame_id <= '0;
    end else if (!configured) begin
      row_real <= '0;
    end else if (abandon) begin
      // rows of the abandoned frame leave the record
      for (int e = 0; e < RECORD; e++) begin
        if (row_frame[e] == frame_id) begin
          row_real[e] <= 1'b0;
        end
      end
    end else begin
      if (row_start) begin
        frame_id <= frame_new;
      end
      if (advance) begin
        step_count <= step_count + 4'd1;
        for (int e = 0; e < RECORD - 2; e++) begin
          row_real[e] <= row_real[e+1];
          row_frame[e] <= row_frame[e+1];
          row_first[e] <= row_first[e+1];
        end
        if (row_real[RECORD-1]) begin
          row_real[RECORD-2] <= 1'b1;
          row_frame[RECORD-2] <= row_frame[RECORD-1];
          row_first[RECORD-2] <= row_first[RECORD-1];
        end else begin
          row_real[RECORD-2] <= row_start;
          row_frame[RECORD-2] <= frame_new;
          row_first[RECORD-2] <= frame_first;
        end
        row_real[RECORD-1] <= 1'b0;
      end else if (row_start) begin
        row_real[RECORD-1] <= 1'b1;
        row_frame[RECORD-1] <= frame_new;
        row_first[RECORD-1] <= frame_first;
      end
    end
  end

  // candidate, next and current channel
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      taken <= '0;
      ready_held <= '0;
      cand_valid <= 1'b0;
      cand_channel <= '0;
      next_valid <= 1'b0;
      next_prefilled <= 1'b0;
      next_base_valid <= 1'b0;
      next_base_wait <= '0;
      next_channel <= '0;
      next_kernel <= '0;
      next_on <= '0;
      next_reads <= '0;
      next_staged <= 1'b0;
      next_staging <= 1'b0;
      next_start <= 1'b0;
      next_base <= '0;
      next_step <= '0;
      next_frame <= '0;
      current_active <= 1'b0;
      current_channel <= '0;
      current_kernel <= '0;
      current_on <= '0;
      current_reads <= '0;
      current_staged <= 1'b0;
      current_staging <= 1'b0;
      current_start <= 1'b0;
      current_base <= '0;
      current_group <= '0;
      current_pass <= '0;
      current_step <= '0;
      current_frame <= '0;
      current_abandoned <= 1'b0;
      credits <= '0;
    end else begin
      credits <= credits + 5'(issue_group || start_next) - 5'(group_done);

      if (advance) begin
        taken <= '0;
        ready_held <= '0;
        cand_valid <= 1'b0;
      end else begin
        ready_held <= abandon ? '0 : ready;
        if (commit) begin
          taken[cand_channel] <= 1'b1;
        end
        cand_valid <= pick_valid && !abandon;
        cand_channel <= pick;
      end

      // a committed channel of an abandoned frame is dropped
      if (start_next) begin
        next_valid <= 1'b0;
      end else if (abandon && next_frame == frame_id) begin
        next_valid <= 1'b0;
      end else if (commit) begin
        next_valid <= 1'b1;
        next_prefilled <= 1'b0;
        next_base_valid <= 1'b0;
        next_base_wait <= 2'd2;
        next_channel <= cand_channel;
        next_kernel <= commit_kernel;
        next_on <= commit_on;
        next_reads <= commit_reads;
        next_staged <= commit_staged;
        next_staging <= commit_staging;
        next_start <= kernel_start[commit_kernel];
        next_step <= step_count;
        next_frame <= row_frame[7-commit_kernel];
      end else begin
        if (do_prefill) begin
          next_prefilled <= 1'b1;
        end
        // the base of the committed channel arrives three cycles after commit
        if (next_valid && !next_base_valid) begin
          next_base_wait <= next_base_wait - 2'd1;
          next_base_valid <= next_base_wait == 2'd0;
          next_base <= base_address;
        end
      end

      if (start_next) begin
        current_active <= 1'b1;
        current_channel <= next_channel;
        current_kernel <= next_kernel;
        current_on <= next_on;
        current_reads <= next_reads;
        current_staged <= next_staged;
        current_staging <= next_staging;
        current_start <= next_start;
        current_base <= next_base;
        current_group <= '0;
        current_pass <= '0;
        current_step <= next_step;
        current_frame <= next_frame;
      end else if (issue_group) begin
        current_group <= following;
        current_pass <= '0;
        if (following == 4'(GROUPS - 1) && last_pass == 4'd0) begin
          current_active <= 1'b0;
        end
      end else if (cut) begin
        current_active <= 1'b0;
      end else if (continue_pass) begin
        current_pass <= current_pass + 4'd1;
        if (current_group == 4'(GROUPS - 1) && current_pass + 4'd1 == last_pass) begin
          current_active <= 1'b0;
        end
      end

      // the channel in progress of an abandoned frame ends after its lane group
      if (start_next) begin
        current_abandoned <= 1'b0;
      end else if (abandon && current_active && current_frame == frame_id) begin
        current_abandoned <= 1'b1;
      end
    end
  end

  // issue register
  issue_tag_t tag;
  logic [3:0] tag_passes;

  always_comb begin
    tag.kernel = start_next ? next_kernel : current_kernel;
    tag.pass = continue_pass ? current_pass + 4'd1 : 4'd0;
    tag.first_pass = !continue_pass;
    tag_passes = 4'(kernel_passes(tag.kernel));
    tag.last_pass = tag.pass == tag_passes - 4'd1;
    tag.channel = start_next ? next_channel : current_channel;
    tag.group = start_next ? 4'd0 : (continue_pass ? current_group : following);
    tag.frame_start = start_next ? next_start : current_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= 1'b0;
      issue_tag <= '0;
      read_enable <= '0;
      read_address <= '0;
      capture_on <= '0;
      capture_staged <= 1'b0;
      capture_staging <= 1'b0;
      prefill <= 1'b0;
      prefill_on <= '0;
      prefill_staged <= 1'b0;
      prefill_staging <= 1'b0;
      rotation <= '0;
      coef_read_valid <= 1'b0;
      coef_read_address <= '0;
      issue_reference <= '0;
      shadow_reference <= '0;
    end else begin
      issue_valid <= continue_pass || issue_group || start_next;
      issue_tag <= tag;
      coef_read_valid <= continue_pass || issue_group || start_next;
      coef_read_address <= (start_next ? next_base : current_base) + {4'd0, PASS_WORD_TABLE[4*tag.pass +: 4]};

      if (group_read) begin
        read_enable <= current_reads;
        read_address <= {current_channel, following_word};
      end else if (start_next) begin
        read_enable <= next_reads;
        read_address <= {next_channel, 3'd1};
      end else if (do_prefill) begin
        read_enable <= next_reads;
        read_address <= {next_channel, 3'd0};
      end else begin
        read_enable <= '0;
      end

      capture_on <= start_next ? next_on : current_on;
      capture_staged <= start_next ? next_staged : current_staged;
      capture_staging <= start_next ? next_staging : current_staging;
      prefill <= do_prefill;
      prefill_on <= next_on;
      prefill_staged <= next_staged;
      prefill_staging <= next_staging;
      rotation <= start_next || do_prefill ? next_step[2:0] : current_step[2:0];

      for (int s = 0; s < 2; s++) begin
        issue_reference[s] <= (start_next && next_staged && next_staging == s[0])
                            || (issue_group && current_staged && current_staging == s[0])
                            || (do_prefill && next_staged && next_staging == s[0]);
      end
      shadow_reference <= issue_reference;
    end
  end

  // staging rows still read, which must not be freed
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      staging_keep[s] = (next_valid && next_staged && next_staging == s[0])
                      || (current_active && current_staged && current_staging == s[0])
                      || (commit && commit_staged && commit_staging == s[0])
                      || issue_reference[s]
                      || shadow_reference[s];
    end
  end

  // A 9x9 row n goes to the slot of row n-8, which the same channel reads
  // at every row step up to n. The row is held while such a row step is
  // still to come or has not yet issued its last lane group that reads.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      staging_hold <= '0;
      engine_idle <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [4:0] channel;
        logic [3:0] next_ahead;
        logic [3:0] current_ahead;
        logic       waiting;
        logic       reading;
        channel = staging_channel[s];
        next_ahead = staging_row[s] - next_step;
        current_ahead = staging_row[s] - current_step;
        waiting = next_valid && next_channel == channel && !next_ahead[3];
        reading = current_active && current_channel == channel && !current_ahead[3]
                && (current_ahead != 4'd0 || current_group < LAST_READ);
        staging_hold[s] <= staging_valid[s] && nine[channel]
                         && (staging_age[s] == 4'd1 || (staging_age[s] == 4'd0 && due[channel] && !taken[channel])
                             || waiting || reading);
      end
      engine_idle <= !frame_open && !row_real[RECORD-1] && !pending && step_done
                   && credits == 5'd0 && back_idle && staging_empty;
    end
  end

endmodule

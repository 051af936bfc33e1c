`timescale 1ns/1ps

module dwc_tb;

  import dwc_model_pkg::*;

  localparam int LANES = dwc_pkg::LANES;
  localparam int GROUPS = (TILE_WIDTH + LANES - 1) / LANES;
  localparam int IDLE_LIMIT = 5000;
  localparam int QUIET_CYCLES = 300;
  localparam int RESET_CYCLES = 4;
  localparam int READY_EDGE = 3;
  localparam int ERROR_CYCLES = 32;
  localparam int ERROR_FALL_CYCLES = 4;
  localparam int REFILL_GAP = 4;
  localparam int REFILL_BEATS = 6;
  // issue of a lane group to its output beat, from the pipeline table
  localparam int PIPELINE_CYCLES = 14;
  localparam int FLUSH_STALL_CYCLES = 300;

  // latency bound of a 3x3 window, one cycle more for each further pass
  localparam int LATENCY_BOUND = 20;
  // idle cycles before each input beat of the paced latency frames
  localparam int BEAT_GAP = 150;
  localparam int ROW_GAP = 250;

  // Cycles from the input beat that completes a window to its output beat,
  // for output beats 0 to 3 of the rows of row steps with input, one channel
  // of 3x3 to 9x9.
  localparam int BEAT_LATENCY[4][ROW_BEATS] = '{'{15, 16, 15, 18}, '{17, 20, 17, 26}, '{20, 26, 20, 38}, '{23, 32, 23, 50}};
  // Worst flush row from the last input beat: one channel of 3x3, 5x5, 7x7
  // and 9x9, then the quarter mix.
  localparam int FLUSH_LATENCY[5] = '{29, 92, 236, 446, 5418};
  // worst bottom row of each kernel in the quarter mix, 3x3 to 9x9
  localparam int MIX_LATENCY[4] = '{1623, 3240, 4626, 5418};

  // stimulus styles
  localparam int PLAIN = 0;
  localparam int EXTREME = 1;
  localparam int EDGES = 2;
  localparam int LARGE_SHIFT = 3;

  // malformed packet kinds
  localparam int BAD_ZERO_CHANNELS = 0;
  localparam int BAD_MANY_CHANNELS = 1;
  localparam int BAD_ZERO_HEIGHT = 2;
  localparam int BAD_SHORT = 3;
  localparam int BAD_LONG = 4;
  localparam int BAD_USER_LOW = 5;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic user;
    logic head;
    logic mark;
    logic config_start;
    logic frame_end;
    int frames_before;
    int pause;
  } beat_t;

  typedef struct packed {
    int frame;
    int y;
    int step;
    logic first;
    logic ordered;
    logic optional;
    int sendable;
    row_t data;
  } expect_t;

  real period_ns;
  string test_name;
  int seed;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [127:0] in_tdata;
  logic in_tvalid;
  wire in_tready;
  logic in_tlast;
  logic in_tuser;
  wire [127:0] out_tdata;
  wire out_tvalid;
  logic out_tready;
  wire out_tlast;
  wire [7:0] out_tuser;
  wire cfg_error;

  dwc dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .cfg_error(cfg_error)
  );

  // input driver state
  beat_t in_queue[$];
  beat_t staged[$];
  int in_gap_pct;
  int in_pace;
  int in_spacing;
  bit in_hold;
  bit in_restart;

  // output ready
  int ready_low_pct;
  bit ready_force_low;

  // beats after a stall, counted from out_tready rising
  bit refill_armed;
  int refill_beats;
  longint refill_last;
  int refill_worst;

  // counters and marks
  longint cycle;
  longint cycle_limit;
  longint in_beats;
  longint first_data_cycle;
  longint mark_cycle;
  longint mark_cycles[$];
  longint out_beats;
  longint last_out_cycle;
  longint release_cycle;
  longint accept_cycle;
  bit await_accept;
  bit error_expected;
  bit checking;
  bit failed;
  int idle_cycles;

  // previous output sample
  bit prev_valid;
  bit prev_ready;
  bit prev_rst_n;
  logic [127:0] prev_data;
  logic prev_last;
  logic [7:0] prev_user;

  // scoreboard
  expect_t expect_rows[MAX_CHANNELS][$];
  int next_beat[MAX_CHANNELS];
  int frame_height[int];
  int frame_step[int];
  int frame_count;
  longint row_cycle[longint];
  longint beat_cycle[longint];
  int order_last[longint];
  longint head_cycle;

  // rows of abandoned frames
  expect_t dropped_rows[MAX_CHANNELS][$];
  int abandoned_whole;
  int abandoned_cut;
  int abandoned_missing;

  // paced latency of one channel of each kernel
  int window_latency[4][ROW_BEATS];
  int window_worst[4];
  int bottom_latency[4];

  // frame edges met
  bit frame_open;
  int complete_frames;
  int overlap_rows;
  int flush_headers;
  int flush_stall;
  int flush_stall_worst;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    failed = 1;
    $error("%s", reason);
    $finish;
  endfunction

  function automatic longint row_key(int frame, int channel, int y);
    return longint'(frame) * 65536 + longint'(channel) * 256 + longint'(y);
  endfunction

  function automatic bit expecting();
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (expect_rows[c].size() != 0)
        return 1;
    return 0;
  endfunction

  function automatic bit sending_before(int frame);
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (expect_rows[c].size() != 0 && expect_rows[c][0].frame < frame)
        return 1;
    return 0;
  endfunction

  // A frame is in its flush steps once all its input has been taken and
  // every row it still owes is a flush row. Rows of a channel leave in
  // order, so the head of each queue decides.
  function automatic bit in_flush();
    int oldest = -1;
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (expect_rows[c].size() != 0 && (oldest < 0 || expect_rows[c][0].frame < oldest))
        oldest = expect_rows[c][0].frame;
    if (oldest < 0 || oldest >= complete_frames)
      return 0;
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (expect_rows[c].size() != 0 && expect_rows[c][0].frame == oldest
          && expect_rows[c][0].step < frame_height[oldest])
        return 0;
    return 1;
  endfunction

  function automatic bit busy();
    return in_queue.size() != 0 || in_tvalid || expecting();
  endfunction

  function automatic void drop_expectations();
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      expect_rows[c].delete();
      next_beat[c] = 0;
      dropped_rows[c].delete();
    end
    frame_step.delete();
    order_last.delete();
  endfunction

  // Row step order. Within a frame a channel of half-size h gives row y at
  // frame row step y + h, so steps never go back. Frame g starts at least the
  // heights of the frames before it later than frame f, which bounds how far
  // an older frame may trail a newer one.
  function automatic void check_step(int frame, int step, int channel, int y);
    int rows_between;
    if (step < frame_step[frame])
      fail($sformatf("channel %0d row %0d (row step %0d) left after a beat of row step %0d of the same frame",
                     channel, y, step, frame_step[frame]));
    if (step > frame_step[frame])
      frame_step[frame] = step;
    rows_between = 0;
    for (int g = frame + 1; g < frame_count; g++) begin
      rows_between += frame_height[g - 1];
      if (frame_step.exists(g) && frame_step[g] >= 0 && step < frame_step[g] + rows_between)
        fail($sformatf("channel %0d row %0d of frame %0d (row step %0d) left after a beat of row step %0d of frame %0d",
                       channel, y, frame, step, frame_step[g], g));
    end
  endfunction

  // Channels other than 9x9 leave a row step in the order in which their
  // input rows arrived, which within a frame row is the channel order. Steps
  // without an input row (flush) are not checked.
  function automatic void check_order(expect_t row, int channel);
    longint key = longint'(row.frame) * 1024 + longint'(row.step);
    if (!row.ordered)
      return;
    if (order_last.exists(key) && order_last[key] > channel)
      fail($sformatf("channel %0d row %0d (row step %0d) left after channel %0d of the same row step, though its input row arrived first",
                     channel, row.y, row.step, order_last[key]));
    order_last[key] = channel;
  endfunction

  // Rows of an abandoned frame that are still due when the next
  // configuration is taken were cut short or left out.
  function automatic void drop_abandoned(int frame);
    for (int c = 0; c < MAX_CHANNELS; c++)
      while (expect_rows[c].size() != 0 && expect_rows[c][0].frame < frame && expect_rows[c][0].optional) begin
        if (next_beat[c] != 0)
          abandoned_cut++;
        else
          abandoned_missing++;
        next_beat[c] = 0;
        dropped_rows[c].push_back(expect_rows[c].pop_front());
      end
  endfunction

  // names a beat that belongs to an abandoned frame before it is failed as
  // an extra beat or a mismatch
  function automatic void check_late(int channel, int beat, logic [127:0] data);
    foreach (dropped_rows[channel][i])
      if (dropped_rows[channel][i].data[128 * beat +: 128] == data)
        fail($sformatf("beat %0d of channel %0d row %0d of abandoned frame %0d left after the next configuration was taken",
                       beat, channel, dropped_rows[channel][i].y, dropped_rows[channel][i].frame));
  endfunction

  function automatic void score_beat(logic [127:0] data, logic last, logic [7:0] user);
    int channel = int'(user[4:0]);
    int beat = int'(user[6:5]);
    expect_t row;
    word_t want;
    int shown;
    if (expect_rows[channel].size() == 0) begin
      check_late(channel, beat, data);
      fail($sformatf("extra output beat: channel %0d beat %0d frame start %0d", channel, beat, user[7]));
      return;
    end
    row = expect_rows[channel][0];

    // a row of an abandoned frame may stop after any beat, and the next row
    // of that frame then starts at beat 0
    if (row.optional && beat == 0 && next_beat[channel] != 0 && expect_rows[channel].size() > 1
        && expect_rows[channel][1].optional && expect_rows[channel][1].frame == row.frame) begin
      abandoned_cut++;
      void'(expect_rows[channel].pop_front());
      next_beat[channel] = 0;
      row = expect_rows[channel][0];
    end

    if (beat != next_beat[channel]) begin
      check_late(channel, beat, data);
      fail($sformatf("channel %0d row %0d: beat %0d arrived where beat %0d was due", channel, row.y, beat, next_beat[channel]));
      return;
    end
    if (beat >= row.sendable)
      fail($sformatf("channel %0d row %0d beat %0d of abandoned frame %0d was sent, though its input did not all arrive",
                     channel, row.y, beat, row.frame));
    if (user[7] != row.first) begin
      check_late(channel, beat, data);
      fail($sformatf("channel %0d row %0d beat %0d: frame start flag is %0d", channel, row.y, beat, user[7]));
    end
    if (last != (beat == ROW_BEATS - 1))
      fail($sformatf("channel %0d row %0d beat %0d: out_tlast is %0d", channel, row.y, beat, last));
    want = row.data[128 * beat +: 128];
    if (data != want) begin
      check_late(channel, beat, data);
      shown = 0;
      for (int i = 0; i < BEAT_PIXELS && shown < 4; i++)
        if (data[8 * i +: 8] != want[8 * i +: 8]) begin
          $display("  channel %0d row %0d pixel %0d: got %0d, model %0d", channel, row.y, BEAT_PIXELS * beat + i,
                   $signed(data[8 * i +: 8]), $signed(want[8 * i +: 8]));
          shown++;
        end
      fail($sformatf("mismatch on channel %0d row %0d beat %0d of frame %0d", channel, row.y, beat, row.frame));
    end
    check_step(row.frame, row.step, channel, row.y);
    beat_cycle[row_key(row.frame, channel, row.y) * ROW_BEATS + beat] = cycle;
    if (beat == 0)
      check_order(row, channel);
    if (beat == ROW_BEATS - 1) begin
      row_cycle[row_key(row.frame, channel, row.y)] = cycle;
      if (sending_before(row.frame))
        overlap_rows++;
      if (row.optional)
        abandoned_whole++;
      void'(expect_rows[channel].pop_front());
      next_beat[channel] = 0;
    end
    else
      next_beat[channel] = beat + 1;
  endfunction

  function automatic void take_input();
    beat_t beat;
    if (!rst_n)
      fail("an input beat was taken while rst_n was low");
    if (in_queue.size() == 0)
      return;
    beat = in_queue.pop_front();
    in_beats++;
    if (!beat.user && first_data_cycle < 0)
      first_data_cycle = cycle;
    if (beat.mark) begin
      mark_cycle = cycle;
      mark_cycles.push_back(cycle);
    end
    if (beat.frame_end && beat.frames_before > complete_frames)
      complete_frames = beat.frames_before;
    if (beat.config_start && frame_open && in_flush())
      flush_headers++;
    if (beat.user)
      frame_open = 0;
    else
      frame_open = !beat.frame_end;
    if (beat.head) begin
      head_cycle = cycle;
      drop_abandoned(beat.frames_before);
    end
    if (beat.head && sending_before(beat.frames_before))
      fail("a configuration beat after the header was taken before every output row of the frames ahead of it was sent");
    if (await_accept) begin
      await_accept = 0;
      accept_cycle = cycle;
    end
  endfunction

  // drivers, monitor and checks, all on the rising edge
  always @(posedge clk) begin
    bit in_handshake;
    bit out_handshake;
    bit pausing;
    cycle = cycle + 1;
    in_handshake = in_tvalid && in_tready;
    out_handshake = out_tvalid && out_tready;

    if (checking && !failed) begin
      if (!rst_n) begin
        if (in_tready)
          fail("in_tready is high while rst_n is low");
        if (out_tvalid)
          fail("out_tvalid is high while rst_n is low");
        if (cfg_error)
          fail("cfg_error is high while rst_n is low");
      end
      if (prev_valid && !prev_ready && prev_rst_n && rst_n) begin
        if (!out_tvalid)
          fail("out_tvalid fell before its beat was taken");
        else if (out_tdata != prev_data || out_tlast != prev_last || out_tuser != prev_user)
          fail("an output beat changed while out_tready was low");
      end
      if (error_expected && !cfg_error)
        fail("cfg_error fell before a valid configuration");

      // a configuration taken at this edge drops the rows of an abandoned
      // frame before the output beat of the same edge is scored
      if (in_handshake)
        take_input();
      if (out_handshake) begin
        if (!rst_n)
          fail("an output beat was taken while rst_n was low");
        out_beats++;
        last_out_cycle = cycle;
        score_beat(out_tdata, out_tlast, out_tuser);
        if (refill_armed) begin
          refill_beats++;
          if (refill_beats > 1 && cycle - refill_last > refill_worst)
            refill_worst = int'(cycle - refill_last);
          if (refill_beats > 1 && cycle - refill_last > REFILL_GAP)
            fail($sformatf("output beat %0d after a stall came %0d cycles after the one before, over %0d", refill_beats,
                           cycle - refill_last, REFILL_GAP));
          refill_last = cycle;
          if (refill_beats == REFILL_BEATS)
            refill_armed = 0;
        end
      end
      if (in_handshake || out_handshake || ready_force_low || in_hold || !busy()
          || (in_queue.size() != 0 && in_queue[0].pause > 0))
        idle_cycles = 0;
      else
        idle_cycles++;
      flush_stall = !out_tready && rst_n && in_flush() ? flush_stall + 1 : 0;
      if (flush_stall > flush_stall_worst)
        flush_stall_worst = flush_stall;
      if (idle_cycles > IDLE_LIMIT)
        fail($sformatf("no transfer for %0d cycles with %0d input beats queued and output rows due", IDLE_LIMIT, in_queue.size()));
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end
    prev_valid = out_tvalid;
    prev_ready = out_tready;
    prev_rst_n = rst_n;
    prev_data = out_tdata;
    prev_last = out_tlast;
    prev_user = out_tuser;

    // next input beat; fields are random while in_tvalid is low, and a beat
    // with a pause waits that many cycles first
    if (in_handshake)
      in_spacing = in_pace - 1;
    if (in_restart || in_handshake || !in_tvalid) begin
      pausing = in_queue.size() != 0 && in_queue[0].pause > 0 && !in_restart;
      if (pausing)
        in_queue[0].pause--;
      if (!pausing && in_queue.size() != 0 && !in_hold && (in_restart || (in_spacing <= 0 && $urandom_range(99) >= in_gap_pct))) begin
        in_tvalid <= 1'b1;
        in_tdata <= in_queue[0].data;
        in_tlast <= in_queue[0].last;
        in_tuser <= in_queue[0].user;
      end
      else begin
        in_tvalid <= 1'b0;
        in_tdata <= {$urandom, $urandom, $urandom, $urandom};
        in_tlast <= 1'($urandom);
        in_tuser <= 1'($urandom);
        if (in_spacing > 0)
          in_spacing--;
      end
      in_restart = 0;
    end

    out_tready <= !ready_force_low && $urandom_range(99) >= ready_low_pct;
  end

  // stimulus
  function automatic word_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_value(int style);
    if (style == EXTREME)
      return $urandom_range(1) ? 127 : -128;
    return int'(pixel_t'($urandom));
  endfunction

  function automatic int signed_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // The shift puts the spread of acc * scale at a few tens, so that most
  // outputs stay off the clamp. EDGES adds the corner values of each field.
  function automatic void pick_requant(int code, int style, output int scale, output int shift, output int offset);
    longint spread;
    scale = signed_range(64, 32767);
    if ($urandom_range(1))
      scale = -scale;
    if ($urandom_range(15) == 0)
      scale = -32768;
    spread = longint'(kernel_size(code)) * 5461 * longint'(scale < 0 ? -scale : scale) / 32;
    shift = 0;
    while ((longint'(1) << shift) < spread)
      shift++;
    shift = shift + signed_range(-1, 1);
    if (shift < 1)
      shift = 1;
    offset = signed_range(-20, 20);
    if (style == EDGES)
      case ($urandom_range(5))
        0: begin
          shift = 0;
          scale = signed_range(-2, 2);
        end
        1: begin
          scale = 0;
          offset = signed_range(-128, 127);
        end
        2: offset = $urandom_range(1) ? 127 : -128;
        3: shift = 40;
        4: shift = 1;
        default: ;
      endcase
    if (shift > 40)
      shift = 40;
    if (style == LARGE_SHIFT && $urandom_range(1))
      shift = signed_range(41, 63);
  endfunction

  function automatic void stage_beat(word_t data, bit last, bit user, bit head);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.head = head;
    beat.mark = 1'b0;
    beat.config_start = 1'b0;
    beat.frame_end = 1'b0;
    beat.frames_before = frame_count;
    beat.pause = 0;
    staged.push_back(beat);
  endfunction

  function automatic void send_staged();
    foreach (staged[i])
      in_queue.push_back(staged[i]);
    staged.delete();
  endfunction

  function automatic void random_codes(output int code[MAX_CHANNELS], input int low, input int high);
    foreach (code[c])
      code[c] = low + int'($urandom_range(high - low));
  endfunction

  // a valid configuration packet; codes of unused channels and unused bits are random
  function automatic dwc_layer stage_config(int channels, int height, int code[MAX_CHANNELS], int style);
    dwc_layer layer = new;
    word_t data[$];
    bit last[$];
    bit user[$];
    int taps[$];
    int scale;
    int shift;
    int offset;
    for (int c = channels; c < MAX_CHANNELS; c++)
      code[c] = $urandom_range(3);
    data.push_back(make_header(random_word(), channels, height, code));
    for (int c = 0; c < channels; c++) begin
      taps.delete();
      for (int t = 0; t < kernel_taps(code[c]); t++)
        taps.push_back(random_value(style));
      pick_requant(code[c], style, scale, shift, offset);
      for (int w = 0; w < kernel_words(code[c]); w++)
        data.push_back(coef_word(random_word(), code[c], w, taps, scale, shift, offset));
    end
    foreach (data[b]) begin
      last.push_back(b == data.size() - 1);
      user.push_back(1'b1);
    end
    if (layer.load(data, last, user) != PACKET_OK)
      fail("the bench built a malformed configuration");
    // the header may wait in the input register, so the check is on the beat after it
    foreach (data[b]) begin
      stage_beat(data[b], last[b], 1'b1, b == 1);
      staged[staged.size() - 1].config_start = b == 0;
    end
    return layer;
  endfunction

  function automatic dwc_frame random_frame(int channels, int height, int style);
    dwc_frame frame = new(channels, height);
    for (int c = 0; c < channels; c++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < TILE_WIDTH; x++)
          frame.set(c, y, x, pixel_t'(random_value(style)));
    return frame;
  endfunction

  function automatic void expect_frame(dwc_layer layer, dwc_frame frame);
    int id = frame_count;
    expect_t row;
    frame_count++;
    frame_height[id] = layer.height;
    frame_step[id] = -1;
    for (int c = 0; c < layer.channels; c++)
      for (int y = 0; y < layer.height; y++) begin
        row.frame = id;
        row.y = y;
        row.step = y + kernel_half(layer.code[c]);
        row.first = y == 0;
        row.ordered = layer.code[c] != 3 && y + kernel_half(layer.code[c]) < layer.height;
        row.optional = 1'b0;
        row.sendable = ROW_BEATS;
        row.data = output_row(layer, frame, c, y);
        expect_rows[c].push_back(row);
      end
  endfunction

  // rows from first to first + count - 1; with random_last, in_tlast is
  // random on data beats, which the engine must ignore
  function automatic void stage_frame_rows(dwc_frame frame, int first, int count, bit random_last);
    bit last;
    for (int y = first; y < first + count; y++)
      for (int c = 0; c < frame.channels; c++)
        for (int b = 0; b < ROW_BEATS; b++) begin
          last = random_last ? 1'($urandom) : c == frame.channels - 1 && b == ROW_BEATS - 1;
          stage_beat(frame.input_beat(c, y, b), last, 1'b0, 1'b0);
          staged[staged.size() - 1].frame_end = y == frame.height - 1 && c == frame.channels - 1 && b == ROW_BEATS - 1;
        end
  endfunction

  function automatic void stage_frame_beats(dwc_frame frame);
    stage_frame_rows(frame, 0, frame.height, 1'b0);
  endfunction

  function automatic dwc_frame stage_frame(dwc_layer layer, int style);
    dwc_frame frame = random_frame(layer.channels, layer.height, style);
    expect_frame(layer, frame);
    stage_frame_beats(frame);
    return frame;
  endfunction

  // Rows 0 to rows - 1 of the frame expected last, then extra beats of row
  // rows, the last of them marked. Each output row of the frame becomes
  // optional, and may be sent up to the last beat whose input is staged here.
  function automatic void stage_abandoned(dwc_layer layer, dwc_frame frame, int rows, int extra);
    int id = frame_count - 1;
    for (int c = 0; c < layer.channels; c++)
      foreach (expect_rows[c][i])
        if (expect_rows[c][i].frame == id) begin
          expect_rows[c][i].optional = 1'b1;
          expect_rows[c][i].sendable = received_beats(layer.code[c], c, expect_rows[c][i].y, layer.height, rows, extra);
        end
    stage_frame_rows(frame, 0, rows, 1'b0);
    for (int b = 0; b < extra; b++)
      stage_beat(frame.input_beat(b / ROW_BEATS, rows, b % ROW_BEATS), b == extra - 1, 1'b0, 1'b0);
    staged[staged.size() - 1].mark = 1'b1;
  endfunction

  // data rows with no output expected
  function automatic void stage_discarded_rows(int channels, int rows);
    for (int y = 0; y < rows; y++)
      for (int b = 0; b < ROW_BEATS * channels; b++)
        stage_beat(random_word(), b == ROW_BEATS * channels - 1, 1'b0, 1'b0);
  endfunction

  // A valid header of a few channels gives the word count W. A long packet
  // ends on a header with C = 0 and in_tlast high, so however the engine
  // reads the rest of a bad packet, it is still in error afterwards; the
  // discarded rows that follow end on in_tlast too. A short packet keeps
  // cut coefficient beats when cut is given, and the header is drawn again
  // until W is larger than cut.
  function automatic void stage_malformed(int kind, int cut = -1);
    int code[MAX_CHANNELS];
    int channels;
    int total;
    word_t header;
    word_t data[$];
    bit last[$];
    bit user[$];
    packet_status_t want;
    dwc_layer layer = new;
    do begin
      random_codes(code, 0, 3);
      channels = signed_range(2, 5);
      header = make_header(random_word(), channels, signed_range(1, 4), code);
      total = header_words(header, channels);
    end while (kind == BAD_SHORT && cut >= total);
    data.push_back(header);
    case (kind)
      BAD_ZERO_CHANNELS: begin
        data[0][5:0] = 6'd0;
        want = PACKET_BAD_HEADER;
      end
      BAD_MANY_CHANNELS: begin
        data[0][5:0] = 6'(signed_range(33, 63));
        want = PACKET_BAD_HEADER;
      end
      BAD_ZERO_HEIGHT: begin
        data[0][15:8] = 8'd0;
        for (int b = 1; b <= total; b++)
          data.push_back(random_word());
        want = PACKET_BAD_HEADER;
      end
      BAD_SHORT: begin
        if (cut < 0)
          cut = signed_range(0, total - 1);
        for (int b = 1; b <= cut; b++)
          data.push_back(random_word());
        want = PACKET_SHORT;
      end
      BAD_LONG: begin
        for (int b = 1; b <= total + 1; b++)
          data.push_back(random_word());
        data[total + 1][5:0] = 6'd0;
        want = PACKET_LONG;
      end
      default: begin
        cut = signed_range(1, total - 1);
        for (int b = 1; b <= cut; b++)
          data.push_back(random_word());
        want = PACKET_USER_LOW;
      end
    endcase
    foreach (data[b]) begin
      last.push_back(b == data.size() - 1);
      user.push_back(kind != BAD_USER_LOW || b != data.size() - 1);
    end
    if (kind == BAD_LONG)
      last[total] = 1'b0;
    if (kind == BAD_USER_LOW)
      last[data.size() - 1] = 1'b0;
    if (layer.load(data, last, user) != want)
      fail($sformatf("the bench built malformed packet kind %0d wrongly", kind));
    foreach (data[b])
      stage_beat(data[b], last[b], user[b], b == 0);
  endfunction

  // waiting, always from the falling edge
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_input_sent();
    while (in_queue.size() != 0 || in_tvalid)
      @(negedge clk);
  endtask

  task automatic wait_quiet(int count);
    int quiet = 0;
    while (quiet < count) begin
      @(negedge clk);
      quiet = out_tvalid ? 0 : quiet + 1;
    end
  endtask

  // every beat sent, every row received, then a quiet spell with no output
  task automatic drain(int quiet);
    while (busy())
      @(negedge clk);
    repeat (quiet) begin
      @(negedge clk);
      if (out_tvalid)
        fail($sformatf("extra output beat: channel %0d beat %0d after the last expected row", out_tuser[4:0], out_tuser[6:5]));
    end
  endtask

  // rst_n falls and rises away from the clock edges, and stays low for
  // exactly length rising edges. The next beats are presented from the last
  // of them, so they stand at the port in the first cycle after rst_n rises.
  real reset_phase;

  task automatic reset_assert(int length);
    reset_phase = 0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0;
    @(posedge clk);
    #(reset_phase * period_ns);
    rst_n = 1'b0;
    checking = 1;
    error_expected = 0;
    drop_expectations();
    staged.delete();
    frame_open = 0;
    repeat (length - 1)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic reset_release(bit check_first);
    in_queue.delete();
    send_staged();
    in_restart = 1;
    in_spacing = 0;
    @(posedge clk);
    #(reset_phase * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    await_accept = check_first && in_queue.size() != 0;
  endtask

  // in_tready rises at rising edge READY_EDGE after rst_n rises, and the
  // beat presented since the reset is taken at the edge after it
  task automatic check_first_accept();
    bit presented = await_accept;
    int rise = -1;
    repeat (READY_EDGE + 3) begin
      @(negedge clk);
      if (in_tready && rise < 0)
        rise = int'(cycle - release_cycle);
    end
    if (rise < 0)
      fail($sformatf("in_tready was still low %0d rising edges after rst_n rose", READY_EDGE + 3));
    else if (rise != READY_EDGE)
      fail($sformatf("in_tready rose at rising edge %0d after rst_n rose, not at edge %0d", rise, READY_EDGE));
    if (await_accept)
      fail($sformatf("the beat presented after reset was not taken by rising edge %0d", READY_EDGE + 3));
    else if (presented && accept_cycle != release_cycle + READY_EDGE + 1)
      fail($sformatf("the beat presented after reset was taken at rising edge %0d, not %0d", accept_cycle - release_cycle,
                     READY_EDGE + 1));
    if (cfg_error)
      fail("cfg_error is high after reset");
  endtask

  task automatic power_on_reset(int length);
    reset_assert(length);
    reset_release(0);
    wait_cycles(READY_EDGE + 3);
  endtask

  task automatic expect_error(string what);
    wait_input_sent();
    wait_cycles(ERROR_CYCLES);
    if (!cfg_error)
      fail($sformatf("cfg_error is low %0d cycles after %s", ERROR_CYCLES, what));
    error_expected = 1;
  endtask

  // a valid configuration packet alone, then cfg_error must be low
  task automatic send_config_checked();
    error_expected = 0;
    send_staged();
    wait_input_sent();
    wait_cycles(16);
    if (cfg_error)
      fail("cfg_error is high 16 cycles after a valid configuration");
  endtask

  // runs
  task automatic run_workload();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    real pixel_cycles;
    cycle_limit = 150000;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    foreach (code[c])
      code[c] = c % 4;
    layer = stage_config(32, 16, code, PLAIN);
    repeat (3)
      void'(stage_frame(layer, PLAIN));
    first_data_cycle = -1;
    send_staged();
    drain(QUIET_CYCLES);
    if (overlap_rows == 0)
      fail("no output row of a frame left before the flush rows of the frame ahead of it");
    pixel_cycles = real'(last_out_cycle - first_data_cycle) / real'(3 * 16 * TILE_WIDTH);
    $display("workload: %0d cycles from the first data beat to the last output beat", last_out_cycle - first_data_cycle);
    $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // One channel of each kernel in a frame of H = h + 2 rows, so output rows
  // 0 and 1 come from row steps with input and rows 2 to H-1 from the flush
  // steps. Each input beat is held back until the work that does not need it
  // has issued. Output beat b of row y is completed by input beat b+1 of
  // input row y+h (beat 3 by beat 3), and the bottom rows by the last beat
  // of the frame.
  task automatic measure_windows();
    int code[MAX_CHANNELS];
    int half;
    int height;
    int id;
    int start;
    int input_beat;
    int latency;
    int row_latency[2];
    int worst_row;
    longint last_beat;
    dwc_layer layer;
    dwc_frame frame;
    for (int k = 0; k < 4; k++) begin
      random_codes(code, 0, 3);
      code[0] = k;
      half = kernel_half(k);
      height = half + 2;
      layer = stage_config(1, height, code, PLAIN);
      frame = random_frame(1, height, PLAIN);
      expect_frame(layer, frame);
      id = frame_count - 1;
      start = staged.size();
      stage_frame_beats(frame);
      for (int i = start; i < staged.size(); i++) begin
        staged[i].mark = 1'b1;
        if (i > start)
          staged[i].pause = (i - start) % ROW_BEATS == 0 ? ROW_GAP : BEAT_GAP;
      end
      mark_cycles.delete();
      send_staged();
      drain(ROW_GAP);
      if (mark_cycles.size() != ROW_BEATS * height) begin
        fail($sformatf("%0dx%0d: %0d of the %0d paced input beats were taken", kernel_size(k), kernel_size(k),
                       mark_cycles.size(), ROW_BEATS * height));
        return;
      end

      // rows of row steps with input
      window_worst[k] = 0;
      for (int b = 0; b < ROW_BEATS; b++) begin
        input_beat = b < ROW_BEATS - 1 ? b + 1 : b;
        for (int y = 0; y < 2; y++)
          row_latency[y] = int'(beat_cycle[row_key(id, 0, y) * ROW_BEATS + b]
                                - mark_cycles[ROW_BEATS * (y + half) + input_beat]);
        window_latency[k][b] = row_latency[0] > row_latency[1] ? row_latency[0] : row_latency[1];
        if (window_latency[k][b] > window_worst[k])
          window_worst[k] = window_latency[k][b];
        $display("latency %0dx%0d output beat %0d: %0d cycles from input beat %0d (row 0 %0d, row 1 %0d)", kernel_size(k),
                 kernel_size(k), b, window_latency[k][b], input_beat, row_latency[0], row_latency[1]);
      end
      $display("latency %0dx%0d rows with input: worst %0d cycles", kernel_size(k), kernel_size(k), window_worst[k]);

      // bottom rows from the last beat of the frame
      last_beat = mark_cycles[ROW_BEATS * height - 1];
      bottom_latency[k] = 0;
      worst_row = -1;
      for (int y = 2; y < height; y++)
        for (int b = 0; b < ROW_BEATS; b++) begin
          latency = int'(beat_cycle[row_key(id, 0, y) * ROW_BEATS + b] - last_beat);
          if (latency > bottom_latency[k]) begin
            bottom_latency[k] = latency;
            worst_row = y;
          end
        end
      $display("latency %0dx%0d bottom rows 2 to %0d: worst %0d cycles on row %0d", kernel_size(k), kernel_size(k),
               height - 1, bottom_latency[k], worst_row);
    end
  endtask

  // The paced frames of measure_windows come first. Then the last input row
  // completes the windows of output rows H-1-h to H-1, which are the row of
  // the last row step and those of the flush steps. Its last beat is held
  // until the output has been quiet, so that only the work that waits on it
  // is left. Cases 0 to 3 are one channel of each kernel, case 4 the quarter
  // mix of 32 channels. In the quarter mix the 9x9 channel 31 is taken first
  // and holds the lanes while it waits for the beat, so channels still
  // queued in the last row step leave after it.
  task automatic run_latency();
    int code[MAX_CHANNELS];
    int height = 8;
    int waiting = 0;
    int bottom_worst[4];
    string name;
    int channels;
    int id;
    int channel;
    int y;
    int half;
    int step;
    int issued;
    int latency;
    int case_worst;
    int case_row;
    int case_channel;
    int last_latency;
    int last_row;
    int last_issued;
    int step_worst[5];
    int step_channel[5];
    int step_row[5];
    int step_issued[5];
    int step_rows[5];
    int kernel_worst[4];
    int kernel_channel[4];
    int kernel_row[4];
    int kernel_issued[4];
    int channel_code;
    longint key;
    longint order[$];
    beat_t last_beat;
    dwc_layer layer;
    dwc_frame frame;
    cycle_limit = 80000;
    for (int g = 0; g < GROUPS; g++)
      if (LANES * g + LANES + 3 >= 3 * BEAT_PIXELS)
        waiting++;
    power_on_reset(RESET_CYCLES + $urandom_range(4));

    // paced frames
    measure_windows();
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < ROW_BEATS; b++)
        if (window_latency[k][b] != BEAT_LATENCY[k][b])
          fail($sformatf("%0dx%0d output beat %0d takes %0d cycles from the input beat that completes it, where %0d are expected",
                         kernel_size(k), kernel_size(k), b, window_latency[k][b], BEAT_LATENCY[k][b]));
      if (bottom_latency[k] != FLUSH_LATENCY[k])
        fail($sformatf("%0dx%0d paced frame: the worst bottom row takes %0d cycles, where %0d are expected", kernel_size(k),
                       kernel_size(k), bottom_latency[k], FLUSH_LATENCY[k]));
      bottom_worst[k] = bottom_latency[k];
    end

    // last input beat held
    for (int mix = 0; mix < 5; mix++) begin
      random_codes(code, 0, 3);
      if (mix < 4) begin
        channels = 1;
        code[0] = mix;
        name = $sformatf("%0dx%0d", kernel_size(mix), kernel_size(mix));
      end
      else begin
        channels = MAX_CHANNELS;
        foreach (code[c])
          code[c] = c % 4;
        name = "quarter mix";
      end
      layer = stage_config(channels, height, code, PLAIN);
      frame = random_frame(channels, height, PLAIN);
      expect_frame(layer, frame);
      id = frame_count - 1;
      stage_frame_beats(frame);
      last_beat = staged.pop_back();
      last_beat.mark = 1'b1;
      send_staged();
      wait_input_sent();
      wait_quiet(QUIET_CYCLES);
      mark_cycle = -1;
      in_queue.push_back(last_beat);
      drain(20);

      // rows that left after the held beat, in the order they left
      order.delete();
      for (int c = 0; c < channels; c++)
        for (int row = 0; row < height; row++) begin
          key = row_key(id, c, row);
          if (row_cycle[key] > mark_cycle)
            order.push_back(row_cycle[key] * 65536 + longint'(c) * 256 + longint'(row));
          else if (row + kernel_half(code[c]) >= height)
            fail($sformatf("%s: flush row %0d of channel %0d left before the last input beat", name, row, c));
        end
      order.sort();

      // Lane groups issued after the beat up to each row, for the printout.
      // A row is GROUPS lane groups, except the row of the last row step of
      // the last channel, whose other groups issued before the beat.
      issued = 0;
      case_worst = 0;
      case_row = -1;
      case_channel = -1;
      last_row = -1;
      foreach (step_rows[s])
        step_rows[s] = 0;
      foreach (kernel_channel[k])
        kernel_channel[k] = -1;
      foreach (order[i]) begin
        channel = int'((order[i] >> 8) & 255);
        y = int'(order[i] & 255);
        half = kernel_half(code[channel]);
        step = y + half - (height - 1);
        if (step < 0) begin
          fail($sformatf("%s: row %0d of channel %0d waited for the last input beat, which does not complete it", name, y,
                         channel));
          continue;
        end
        issued += channel == channels - 1 && step == 0 ? waiting : GROUPS;
        latency = int'((order[i] >> 16) - mark_cycle);
        if (channel == channels - 1 && step == 0) begin
          last_latency = latency;
          last_row = y;
          last_issued = issued;
          continue;
        end
        if (step_rows[step] == 0 || latency > step_worst[step]) begin
          step_worst[step] = latency;
          step_channel[step] = channel;
          step_row[step] = y;
          step_issued[step] = issued;
        end
        step_rows[step]++;
        channel_code = code[channel];
        if (step > 0 && (kernel_channel[channel_code] < 0 || latency > kernel_worst[channel_code])) begin
          kernel_worst[channel_code] = latency;
          kernel_channel[channel_code] = channel;
          kernel_row[channel_code] = y;
          kernel_issued[channel_code] = issued;
        end
        if (step > 0 && latency > case_worst) begin
          case_worst = latency;
          case_row = y;
          case_channel = channel;
        end
      end

      // each stage of the pipeline table holds a lane group one cycle, and
      // every pass of a waiting lane group adds one
      if (last_row < 0)
        fail($sformatf("%s: the last channel's row of the last row step left before the last input beat", name));
      else
        $display("latency %s: %0d cycles on channel %0d row %0d, %0d lane groups after the beat", name, last_latency,
                 channels - 1, last_row, last_issued);
      if (channels == 1 && last_row >= 0 && last_latency != PIPELINE_CYCLES + waiting * kernel_passes(mix))
        fail($sformatf("%s latency is %0d cycles, where the pipeline table gives %0d for %0d waiting lane groups of %0d passes",
                       name, last_latency, PIPELINE_CYCLES + waiting * kernel_passes(mix), waiting, kernel_passes(mix)));

      // per row for one channel, the worst of each step for the quarter mix
      for (int s = 0; s < 5; s++) begin
        if (step_rows[s] == 0)
          continue;
        if (channels == 1)
          $display("latency %s flush step row %0d: %0d cycles, %0d lane groups after the beat", name, step_row[s],
                   step_worst[s], step_issued[s]);
        else if (s == 0)
          $display("latency %s last row step: %0d rows of other channels left after the beat, worst %0d cycles on channel %0d row %0d, %0d lane groups after the beat",
                   name, step_rows[s], step_worst[s], step_channel[s], step_row[s], step_issued[s]);
        else
          $display("latency %s flush step %0d: %0d rows, worst %0d cycles on channel %0d row %0d, %0d lane groups after the beat",
                   name, s, step_rows[s], step_worst[s], step_channel[s], step_row[s], step_issued[s]);
      end

      // bottom rows of each kernel of the quarter mix
      for (int k = 0; k < 4 && channels > 1; k++) begin
        if (kernel_channel[k] < 0) begin
          fail($sformatf("%s: no bottom row of a %0dx%0d channel left after the last input beat", name, kernel_size(k),
                         kernel_size(k)));
          continue;
        end
        $display("latency %s %0dx%0d bottom rows: worst %0d cycles on channel %0d row %0d, %0d lane groups after the beat, expected %0d",
                 name, kernel_size(k), kernel_size(k), kernel_worst[k], kernel_channel[k], kernel_row[k], kernel_issued[k],
                 MIX_LATENCY[k]);
        if (kernel_worst[k] != MIX_LATENCY[k])
          fail($sformatf("%s: the worst %0dx%0d bottom row takes %0d cycles, where %0d are expected", name, kernel_size(k),
                         kernel_size(k), kernel_worst[k], MIX_LATENCY[k]));
        if (kernel_worst[k] > bottom_worst[k])
          bottom_worst[k] = kernel_worst[k];
      end

      $display("latency %s: worst flush row %0d cycles (channel %0d row %0d of %0d), expected %0d", name, case_worst,
               case_channel, case_row, height, FLUSH_LATENCY[mix]);
      if (case_worst != FLUSH_LATENCY[mix])
        fail($sformatf("%s: the worst flush row takes %0d cycles, where %0d are expected", name, case_worst,
                       FLUSH_LATENCY[mix]));
      if (channels == 1 && case_worst > bottom_worst[mix])
        bottom_worst[mix] = case_worst;
    end

    for (int k = 0; k < 4; k++)
      $display("FIGURE latency_%0dx%0d_cycles %0d", kernel_size(k), kernel_size(k), window_worst[k]);
    for (int k = 0; k < 4; k++)
      $display("FIGURE bottom_latency_%0dx%0d_cycles %0d", kernel_size(k), kernel_size(k), bottom_worst[k]);
  endtask

  // The paced frames against the bound of each kernel, which the rows of row
  // steps with input and the bottom rows must both meet. Every miss is
  // printed before the run fails.
  task automatic run_latency_bound();
    int bound;
    int misses = 0;
    string missed = "";
    cycle_limit = 30000;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    measure_windows();
    for (int k = 0; k < 4; k++) begin
      bound = LATENCY_BOUND + kernel_passes(k) - 1;
      $display("latency_bound %0dx%0d: rows with input %0d cycles, bottom rows %0d cycles, bound %0d", kernel_size(k),
               kernel_size(k), window_worst[k], bottom_latency[k], bound);
    end
    for (int k = 0; k < 4; k++) begin
      bound = LATENCY_BOUND + kernel_passes(k) - 1;
      if (window_worst[k] > bound) begin
        $display("latency_bound miss: %0dx%0d rows with input take %0d cycles, over the bound of %0d", kernel_size(k),
                 kernel_size(k), window_worst[k], bound);
        missed = $sformatf("%s %0dx%0d rows with input %0d > %0d,", missed, kernel_size(k), kernel_size(k), window_worst[k],
                           bound);
        misses++;
      end
      if (bottom_latency[k] > bound) begin
        $display("latency_bound miss: %0dx%0d bottom rows take %0d cycles, over the bound of %0d", kernel_size(k),
                 kernel_size(k), bottom_latency[k], bound);
        missed = $sformatf("%s %0dx%0d bottom rows %0d > %0d,", missed, kernel_size(k), kernel_size(k), bottom_latency[k],
                           bound);
        misses++;
      end
    end
    if (misses != 0)
      fail($sformatf("%0d latency figures over the bound:%s", misses, missed.substr(0, missed.len() - 2)));
  endtask

  task automatic run_all3x3();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    cycle_limit = 30000;
    in_gap_pct = 10;
    ready_low_pct = 30;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(32, 8, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(QUIET_CYCLES);
  endtask

  task automatic run_all9x9();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    cycle_limit = 30000;
    ready_low_pct = 10;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    foreach (code[c])
      code[c] = 3;
    layer = stage_config(32, 5, code, PLAIN);
    if (layer.words != 192)
      fail("the 9x9 layer does not take 192 words");
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(QUIET_CYCLES);
  endtask

  // short frames back to back, first with no 9x9, then with 9x9 beside 3x3
  task automatic run_rows();
    int code[MAX_CHANNELS];
    int heights[$];
    int start;
    dwc_layer layer;
    cycle_limit = 100000;
    in_gap_pct = 10;
    ready_low_pct = 10;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    foreach (code[c])
      code[c] = c < 4 ? 0 : 2;
    layer = stage_config(8, 12, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    foreach (code[c])
      code[c] = c < 4 ? 0 : 2;
    layer = stage_config(8, 1, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 2);
    layer = stage_config(5, 2, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 2);
    layer = stage_config(6, 7, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(2, 10, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 1);
    layer = stage_config(3, 3, code, PLAIN);
    repeat (3)
      void'(stage_frame(layer, PLAIN));

    foreach (code[c])
      code[c] = c % 2 == 0 ? 0 : 3;
    layer = stage_config(4, 1, code, PLAIN);
    repeat (3)
      void'(stage_frame(layer, PLAIN));
    foreach (code[c])
      code[c] = c % 4;
    layer = stage_config(8, 2, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(QUIET_CYCLES);
    if (overlap_rows == 0)
      fail("no output row of a frame left before the flush rows of the frame ahead of it");

    // The first row of a frame arrives while the last row step of the frame
    // ahead still issues. Without a 9x9 row to stall the input, only the
    // acceptance rule keeps it from taking the number or the slot of a row
    // that is still read.
    in_gap_pct = 0;
    ready_low_pct = 0;
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(32, 4, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    code[0] = 2;
    layer = stage_config(1, 8, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    code[0] = 1;
    layer = stage_config(1, 1, code, PLAIN);
    repeat (8)
      void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);

    // the first beat of each frame one cycle later than in the frame before
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(4, 3, code, PLAIN);
    for (int gap = 0; gap <= 90; gap++) begin
      start = staged.size();
      void'(stage_frame(layer, PLAIN));
      staged[start].pause = gap;
    end
    send_staged();
    drain(20);

    next_frame_pauses();
  endtask

  // A flush step of a frame starts only once the row of its number has
  // started, and the next frame's row 0 takes the number of flush step 1 or,
  // when flush step 1 began while the last row still arrived, of flush step
  // 2. With the input paused before row j of the next frame, the rows of
  // flush steps 1 to j of the frame ahead must all leave, and no row of a
  // flush step after j+1.
  task automatic next_frame_pauses();
    int code[MAX_CHANNELS];
    int height = 4;
    int pause = 4000;
    int ahead;
    int start;
    int step;
    int sent;
    longint key;
    dwc_layer layer;
    dwc_frame frame;
    foreach (code[c])
      code[c] = c % 4;
    layer = stage_config(MAX_CHANNELS, height, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    ahead = frame_count - 1;
    frame = random_frame(MAX_CHANNELS, height, PLAIN);
    expect_frame(layer, frame);
    start = staged.size();
    stage_frame_beats(frame);
    for (int row = 1; row <= 2; row++) begin
      staged[start + ROW_BEATS * MAX_CHANNELS * row].pause = pause;
      staged[start + ROW_BEATS * MAX_CHANNELS * row].mark = 1'b1;
    end
    mark_cycles.delete();
    send_staged();
    drain(20);
    if (mark_cycles.size() != 2)
      fail("the rows of the next frame after the pauses were not both taken");
    for (int row = 1; row <= 2 && mark_cycles.size() == 2; row++) begin
      sent = 0;
      for (int c = 0; c < MAX_CHANNELS; c++)
        for (int y = 0; y < height; y++) begin
          step = y + kernel_half(code[c]) - (height - 1);
          key = row_key(ahead, c, y);
          if (step < 1)
            continue;
          if (row_cycle[key] < mark_cycles[row - 1])
            sent++;
          if (step <= row && row_cycle[key] > mark_cycles[row - 1])
            fail($sformatf("row %0d of channel %0d (flush step %0d) left only after row %0d of the next frame was taken",
                           y, c, step, row));
          if (step > row + 1 && row_cycle[key] < mark_cycles[row - 1])
            fail($sformatf("row %0d of channel %0d (flush step %0d) left before row %0d of the next frame was taken",
                           y, c, step, row));
        end
      $display("next frame paused before its row %0d: %0d flush rows of the frame ahead had left", row, sent);
    end
  endtask

  // one and 32 channels, mixed kernels, configurations between frames
  task automatic run_channels();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    dwc_frame frame;
    cycle_limit = 40000;
    in_gap_pct = 20;
    ready_low_pct = 20;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    random_codes(code, 3, 3);
    layer = stage_config(1, 4, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 3);
    layer = stage_config(32, 2, code, EDGES);
    void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 0);
    layer = stage_config(1, 6, code, EXTREME);
    repeat (2)
      void'(stage_frame(layer, EXTREME));
    random_codes(code, 0, 3);
    layer = stage_config(32, 1, code, EXTREME);
    void'(stage_frame(layer, EXTREME));
    random_codes(code, 1, 1);
    layer = stage_config(1, 3, code, EDGES);
    void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 3);
    layer = stage_config(17, 2, code, PLAIN);
    frame = random_frame(17, 2, PLAIN);
    expect_frame(layer, frame);
    stage_frame_rows(frame, 0, 2, 1'b1);
    random_codes(code, 2, 2);
    layer = stage_config(1, 2, code, EXTREME);
    void'(stage_frame(layer, EXTREME));
    send_staged();
    drain(QUIET_CYCLES);
  endtask

  // out_tready: random, then held low for hundreds of cycles, in turn
  bit pattern_on;
  bit pattern_done;

  task automatic ready_pattern();
    while (pattern_on) begin
      ready_force_low = 0;
      ready_low_pct = 50;
      wait_cycles(signed_range(150, 400));
      ready_force_low = 1;
      wait_cycles(signed_range(200, 700));
      ready_force_low = 0;
      ready_low_pct = 0;
      wait_cycles(signed_range(20, 100));
    end
    ready_force_low = 0;
    pattern_done = 1;
  endtask

  task automatic run_backpressure();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    cycle_limit = 40000;
    in_gap_pct = 10;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    foreach (code[c])
      code[c] = c % 4;
    layer = stage_config(8, 6, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(16, 4, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    random_codes(code, 0, 3);
    code[0] = 3;
    layer = stage_config(6, 3, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    pattern_on = 1;
    pattern_done = 0;
    fork
      ready_pattern();
    join_none
    while (busy())
      @(negedge clk);
    pattern_on = 0;
    while (!pattern_done)
      @(negedge clk);
    ready_low_pct = 0;
    drain(QUIET_CYCLES);

    // out_tready low through the flush steps of a mixed frame
    foreach (code[c])
      code[c] = c % 4;
    layer = stage_config(8, 3, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    while (!in_flush())
      @(negedge clk);
    ready_force_low = 1;
    wait_cycles(FLUSH_STALL_CYCLES + 100);
    ready_force_low = 0;
    drain(QUIET_CYCLES);
    if (flush_stall_worst < FLUSH_STALL_CYCLES)
      fail($sformatf("out_tready was low for at most %0d cycles in a row during flush steps, under %0d", flush_stall_worst,
                     FLUSH_STALL_CYCLES));
  endtask

  // a small valid layer and one frame, compared with the model
  task automatic checked_frame();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    random_codes(code, 0, 3);
    layer = stage_config(signed_range(1, 4), 2, code, PLAIN);
    send_config_checked();
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
  endtask

  // A bad packet that ends on in_tlast leaves nothing to discard, so a valid
  // packet straight after it must be taken, with cfg_error low four cycles
  // after its last beat, and its frame computed. Without at_once the valid
  // packet waits for the error, and cfg_error must stay high up to its last
  // beat. With at_once it follows in the next beats.
  task automatic config_after_error(int kind, int cut, bit at_once);
    int code[MAX_CHANNELS];
    string what;
    dwc_layer layer;
    what = $sformatf("malformed packet kind %0d", kind);
    if (kind == BAD_SHORT)
      what = $sformatf("%s with %0d coefficient beats", what, cut);
    stage_malformed(kind, cut);
    if (!at_once) begin
      send_staged();
      expect_error(what);
    end

    random_codes(code, 0, 3);
    layer = stage_config(signed_range(1, 4), 2, code, PLAIN);
    staged[staged.size() - 1].mark = 1'b1;
    mark_cycle = -1;
    send_staged();
    while (mark_cycle < 0)
      @(negedge clk);
    error_expected = 0;
    wait_cycles(ERROR_FALL_CYCLES);
    if (cfg_error)
      fail($sformatf("cfg_error is high %0d cycles after the last beat of a valid configuration sent %s a %s",
                     ERROR_FALL_CYCLES, at_once ? "at once after" : "after the error from", what));

    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
  endtask

  task automatic run_malformed();
    cycle_limit = 30000;
    in_gap_pct = 10;
    ready_low_pct = 10;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    for (int kind = BAD_ZERO_CHANNELS; kind <= BAD_USER_LOW; kind++) begin
      checked_frame();
      stage_malformed(kind);
      send_staged();
      expect_error($sformatf("malformed packet kind %0d", kind));
      stage_discarded_rows(signed_range(1, 4), 3);
      send_staged();
      wait_input_sent();
      drain(100);
    end
    stage_malformed(BAD_SHORT);
    send_staged();
    expect_error("a short packet while in error");
    stage_discarded_rows(2, 1);
    send_staged();
    drain(100);
    checked_frame();
    checked_frame();

    // valid packet straight after a bad one
    for (int at_once = 0; at_once <= 1; at_once++) begin
      config_after_error(BAD_ZERO_CHANNELS, -1, at_once);
      config_after_error(BAD_MANY_CHANNELS, -1, at_once);
      config_after_error(BAD_ZERO_HEIGHT, -1, at_once);
      config_after_error(BAD_LONG, -1, at_once);
      for (int cut = 0; cut <= 3; cut++)
        config_after_error(BAD_SHORT, cut, at_once);
      config_after_error(BAD_SHORT, signed_range(4, 10), at_once);
    end
  endtask

  task automatic traffic(int channels, int height, int frames);
    int code[MAX_CHANNELS];
    dwc_layer layer;
    random_codes(code, 0, 3);
    layer = stage_config(channels, height, code, PLAIN);
    repeat (frames)
      void'(stage_frame(layer, PLAIN));
  endtask

  task automatic wait_outputs(int count);
    longint target = out_beats + count;
    while (out_beats < target)
      @(negedge clk);
  endtask

  task automatic run_reset_traffic();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    dwc_frame frame;
    cycle_limit = 40000;
    in_gap_pct = 20;
    ready_low_pct = 30;
    power_on_reset(RESET_CYCLES + $urandom_range(4));

    // minimum length in mid traffic, then data while unconfigured
    traffic(8, 6, 2);
    send_staged();
    wait_outputs(signed_range(10, 150));
    reset_assert(RESET_CYCLES);
    stage_discarded_rows(8, 2);
    reset_release(1);
    check_first_accept();
    drain(QUIET_CYCLES);
    traffic(4, 3, 1);
    send_staged();
    drain(20);

    // long reset in mid traffic, then a configuration at once
    traffic(6, 5, 2);
    send_staged();
    wait_outputs(signed_range(10, 100));
    reset_assert(signed_range(20, 60));
    traffic(5, 3, 1);
    reset_release(1);
    check_first_accept();
    drain(20);

    // reset in the flush steps of a layer with a 9x9 channel, then a clean frame
    random_codes(code, 0, 3);
    code[0] = 3;
    layer = stage_config(4, 3, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    while (!in_flush())
      @(negedge clk);
    wait_cycles($urandom_range(60));
    if (!in_flush())
      fail("the frame was sent before the reset meant for its flush steps");
    reset_assert(RESET_CYCLES);
    traffic(4, 3, 1);
    reset_release(1);
    check_first_accept();
    drain(20);

    // reset out of the error state
    stage_malformed(BAD_LONG);
    send_staged();
    expect_error("a long packet");
    reset_assert(RESET_CYCLES + $urandom_range(3));
    stage_discarded_rows(3, 1);
    reset_release(1);
    check_first_accept();
    drain(100);
    traffic(3, 2, 1);
    send_staged();
    drain(20);

    // reset while the output has been stalled
    traffic(8, 4, 1);
    send_staged();
    wait_outputs(signed_range(5, 40));
    ready_force_low = 1;
    wait_cycles(signed_range(100, 300));
    reset_assert(RESET_CYCLES);
    ready_force_low = 0;
    traffic(2, 4, 2);
    reset_release(1);
    check_first_accept();
    drain(20);

    // A configuration inside a frame abandons it and is taken once the
    // engine is idle, and the frame after it must be whole.
    random_codes(code, 0, 3);
    layer = stage_config(4, 6, code, PLAIN);
    frame = random_frame(4, 6, PLAIN);
    expect_frame(layer, frame);
    stage_abandoned(layer, frame, signed_range(1, 4), signed_range(0, 15));
    traffic(2, 2, 1);
    send_staged();
    drain(20);

    // The same again, with a reset soon after the header has entered the
    // input register, so the engine may still be cutting the frame short.
    random_codes(code, 0, 3);
    layer = stage_config(4, 6, code, PLAIN);
    frame = random_frame(4, 6, PLAIN);
    expect_frame(layer, frame);
    stage_abandoned(layer, frame, signed_range(1, 4), signed_range(0, 15));
    traffic(2, 2, 1);
    mark_cycle = -1;
    send_staged();
    while (mark_cycle < 0 || !(in_tvalid && in_queue.size() != 0 && in_queue[0].head))
      @(negedge clk);
    wait_cycles($urandom_range(12));
    reset_assert(RESET_CYCLES);
    traffic(3, 3, 1);
    reset_release(1);
    check_first_accept();
    drain(QUIET_CYCLES);
  endtask

  // minimum resets at chosen cycles of a configuration and its frame
  task automatic run_reset_min();
    int delay;
    cycle_limit = 40000;
    in_gap_pct = 15;
    ready_low_pct = 25;
    power_on_reset(RESET_CYCLES);
    traffic(signed_range(1, 4), 3, 1);
    send_staged();
    for (int i = 0; i < 10; i++) begin
      delay = i < 5 ? i : signed_range(5, 600);
      wait_cycles(delay);
      reset_assert(RESET_CYCLES);
      if (i % 3 == 2)
        stage_discarded_rows(2, 1);
      traffic(signed_range(1, 4), signed_range(2, 3), 1);
      reset_release(1);
      check_first_accept();
    end
    drain(QUIET_CYCLES);
  endtask

  // 9x9 rows read back while their staged write may still be pending: 31
  // channels of 3x3 ahead of one 9x9 channel, and one 9x9 channel alone,
  // with slow input
  task automatic slow_nine();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    foreach (code[c])
      code[c] = 0;
    code[MAX_CHANNELS - 1] = 3;
    in_pace = 4;
    layer = stage_config(32, 16, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);

    in_pace = 3;
    layer = stage_config(32, 16, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);

    foreach (code[c])
      code[c] = 3;
    for (int pace = 4; pace <= 6; pace += 2) begin
      in_pace = pace;
      layer = stage_config(1, 12, code, PLAIN);
      repeat (2)
        void'(stage_frame(layer, PLAIN));
      send_staged();
      drain(20);
    end

    foreach (code[c])
      code[c] = 0;
    code[MAX_CHANNELS - 1] = 3;
    in_pace = 4;
    layer = stage_config(32, 3, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
    in_pace = 1;
  endtask

  // out_tready low for 1 to 20 cycles, either periodic from a random offset
  // or at random, over spells of a few hundred cycles
  task automatic pulse_pattern();
    int low;
    int high;
    int length;
    bit periodic;
    while (pattern_on) begin
      ready_force_low = 0;
      wait_cycles($urandom_range(30));
      low = signed_range(1, 20);
      high = signed_range(1, 30);
      periodic = $urandom_range(1);
      length = signed_range(150, 500);
      for (int spent = 0; spent < length && pattern_on; spent += low + high) begin
        if (!periodic) begin
          low = signed_range(1, 20);
          high = signed_range(1, 30);
        end
        ready_force_low = 1;
        wait_cycles(low);
        ready_force_low = 0;
        wait_cycles(high);
      end
    end
    ready_force_low = 0;
    pattern_done = 1;
  endtask

  // mixed 3x3 and 9x9 layers under short output stalls
  task automatic short_stalls();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    foreach (code[c])
      code[c] = c % 4 == 1 ? 3 : 0;
    layer = stage_config(16, 10, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    foreach (code[c])
      code[c] = c < 4 || c >= 28 ? 3 : 0;
    layer = stage_config(32, 9, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    pattern_on = 1;
    pattern_done = 0;
    fork
      pulse_pattern();
    join_none
    while (busy())
      @(negedge clk);
    pattern_on = 0;
    while (!pattern_done)
      @(negedge clk);
    drain(20);
  endtask

  // Row 5 ends on beat 100 by in_tlast, and the sender completes the frame
  // with 28 more beats. The engine counts beats, so the model takes the
  // beats in order as the frame.
  task automatic short_row();
    int code[MAX_CHANNELS];
    int channels = 32;
    int ends[$];
    int sent = 0;
    dwc_layer layer;
    dwc_frame frame;
    random_codes(code, 0, 1);
    layer = stage_config(channels, 16, code, PLAIN);
    frame = random_frame(channels, 16, PLAIN);
    expect_frame(layer, frame);
    for (int y = 0; y < 16; y++)
      ends.push_back((y + 1) * ROW_BEATS * channels - (y >= 5 ? 28 : 0));
    ends.push_back(16 * ROW_BEATS * channels);
    for (int y = 0; y < 16; y++)
      for (int c = 0; c < channels; c++)
        for (int b = 0; b < ROW_BEATS; b++) begin
          sent++;
          stage_beat(frame.input_beat(c, y, b), sent inside {ends}, 1'b0, 1'b0);
        end
    staged[staged.size() - 1].frame_end = 1'b1;
    random_codes(code, 0, 3);
    layer = stage_config(3, 4, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
  endtask

  // Row step length in the steady state, from the last output beat of each
  // row step, with full-rate input and the output always ready. The limit
  // is the specification's 10% over the lane work of a row step.
  task automatic row_step_rate(int code_all, int height);
    int code[MAX_CHANNELS];
    int half = kernel_half(code_all);
    int first = 1;
    int last = height - 1 - half;
    int ideal = GROUPS * kernel_passes(code_all) * MAX_CHANNELS;
    longint ends[];
    real per_step;
    dwc_layer layer;
    foreach (code[c])
      code[c] = code_all;
    layer = stage_config(MAX_CHANNELS, height, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
    ends = new[height];
    for (int y = 0; y < height; y++) begin
      ends[y] = 0;
      for (int c = 0; c < MAX_CHANNELS; c++)
        if (row_cycle[row_key(frame_count - 1, c, y)] > ends[y])
          ends[y] = row_cycle[row_key(frame_count - 1, c, y)];
    end
    per_step = real'(ends[last] - ends[first]) / real'(last - first);
    $display("row step %0dx%0d: %0.1f cycles against %0d of lane work (%0.3f)", kernel_size(code_all),
             kernel_size(code_all), per_step, ideal, per_step / real'(ideal));
    if (per_step > 1.10 * real'(ideal))
      fail($sformatf("an all-%0dx%0d layer takes %0.1f cycles a row step, over 1.10 of %0d", kernel_size(code_all),
                     kernel_size(code_all), per_step, ideal));
  endtask

  // Stalls of 40 cycles in an all-3x3 layer fill the result FIFO. Once
  // out_tready is high again, the groups waiting there reach the port at the
  // requantizer rate: the first freed beat place lets the head group leave the
  // FIFO, five edges before its beat is in the output register, and a group
  // that completes no beat never waits for a beat place.
  task automatic stall_refill();
    int code[MAX_CHANNELS];
    int remaining;
    dwc_layer layer;
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(MAX_CHANNELS, 4, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    refill_worst = 0;
    wait_cycles(100);
    while (busy()) begin
      ready_force_low = 1;
      wait_cycles(40);
      remaining = 0;
      for (int c = 0; c < MAX_CHANNELS; c++)
        remaining += ROW_BEATS * expect_rows[c].size() - next_beat[c];
      ready_force_low = 0;
      refill_beats = 0;
      refill_armed = remaining > 2 * REFILL_BEATS;
      wait_cycles(20);
      refill_armed = 0;
    end
    drain(20);
    $display("stall refill: at most %0d cycles between the first %0d beats after a stall", refill_worst, REFILL_BEATS);
  endtask

  // shifts above 40, where only the offset is left
  task automatic large_shifts();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    random_codes(code, 0, 3);
    layer = stage_config(8, 3, code, LARGE_SHIFT);
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
  endtask

  // A channel first due in a flush step whose own part of the last row
  // comes late. Earlier frames leave other data in every slot, so a read of
  // a row that has not started is seen.
  task automatic late_rows();
    int code[MAX_CHANNELS];
    int start;
    dwc_layer layer;
    foreach (code[c])
      code[c] = 0;
    code[1] = 1;
    layer = stage_config(2, 8, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    layer = stage_config(2, 1, code, PLAIN);
    for (int pause = 40; pause <= 200; pause += 160) begin
      start = staged.size();
      void'(stage_frame(layer, PLAIN));
      staged[start + ROW_BEATS].pause = pause;
    end
    send_staged();
    drain(20);

    // quarter mix of two and three rows, paused before channel 30 of the last row
    foreach (code[c])
      code[c] = 0;
    layer = stage_config(MAX_CHANNELS, 8, code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    foreach (code[c])
      code[c] = c % 4;
    for (int height = 2; height <= 3; height++) begin
      layer = stage_config(MAX_CHANNELS, height, code, PLAIN);
      start = staged.size();
      void'(stage_frame(layer, PLAIN));
      staged[start + ROW_BEATS * (MAX_CHANNELS * (height - 1) + 30)].pause = 2000;
    end
    send_staged();
    drain(20);
  endtask

  // Flush steps of a 7x7 channel with the next frame's rows at full rate. A
  // flush step waits for nothing but the next row to start, so row n+1
  // arrives while the 7x7 channel of row step n-1 still reads row n-7 from
  // the slot that row n+1 takes, unless the input waits for that channel.
  task automatic lagging_rows();
    int code[MAX_CHANNELS];
    dwc_layer layer;
    code[0] = 2;
    layer = stage_config(1, 5, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    code[1] = 3;
    layer = stage_config(2, 8, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    code[0] = 0;
    code[1] = 2;
    layer = stage_config(2, 8, code, PLAIN);
    repeat (2)
      void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
  endtask

  task automatic run_review();
    int parts;
    cycle_limit = 400000;
    if (!$value$plusargs("parts=%h", parts))
      parts = 'hff;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    if (parts[0])
      slow_nine();
    if (parts[1])
      short_stalls();
    if (parts[2])
      short_row();
    if (parts[3]) begin
      row_step_rate(0, 8);
      row_step_rate(3, 10);
    end
    if (parts[4])
      stall_refill();
    if (parts[5])
      large_shifts();
    if (parts[6])
      late_rows();
    if (parts[7])
      lagging_rows();
  endtask

  // A frame abandoned after rows full rows and extra beats of the next,
  // behind a complete frame of the same layer when complete_first is set.
  // A new configuration and one frame of it follow at once, and that frame
  // is checked in full. The configuration must be taken within the lane work
  // of two row steps, plus the flush steps of the complete frame.
  task automatic abandon_case(int channels, int height, int code[MAX_CHANNELS], bit complete_first, int rows, int extra);
    int next_code[MAX_CHANNELS];
    int work = 0;
    int steps = 2;
    int limit;
    dwc_layer layer;
    dwc_frame frame;
    layer = stage_config(channels, height, code, PLAIN);
    for (int c = 0; c < channels; c++) begin
      work += GROUPS * kernel_passes(code[c]);
      if (complete_first && kernel_half(code[c]) + 2 > steps)
        steps = kernel_half(code[c]) + 2;
    end
    limit = steps * work + 200;
    if (complete_first)
      void'(stage_frame(layer, PLAIN));
    frame = random_frame(channels, height, PLAIN);
    expect_frame(layer, frame);
    stage_abandoned(layer, frame, rows, extra);

    random_codes(next_code, 0, 3);
    layer = stage_config(signed_range(1, 4), 3, next_code, PLAIN);
    void'(stage_frame(layer, PLAIN));
    abandoned_whole = 0;
    abandoned_cut = 0;
    abandoned_missing = 0;
    mark_cycle = -1;
    send_staged();

    // the layer's own header is taken before the marked beat, the next one after it
    while (mark_cycle < 0)
      @(negedge clk);
    head_cycle = -1;
    while (head_cycle < 0 && cycle < mark_cycle + limit)
      @(negedge clk);
    if (head_cycle < 0)
      fail($sformatf("the configuration after a frame abandoned in row %0d after %0d beats was not taken within %0d cycles; in_tready %0d, cfg_error %0d",
                     rows, extra, limit, in_tready, cfg_error));
    $display("abandon in row %0d after %0d beats: configuration taken %0d cycles after the last data beat; rows %0d whole, %0d cut, %0d left out",
             rows, extra, head_cycle - mark_cycle, abandoned_whole, abandoned_cut, abandoned_missing);
    drain(20);
  endtask

  // Frames of one layer, each abandoned by the header of the next after rows
  // full rows and extra beats, with the header held back by gap cycles. With
  // complete_first a complete frame goes ahead of each abandoned one. Each
  // header must be taken within the same bound as in abandon_case, and a
  // complete frame after the last one is checked in full.
  task automatic abandon_sweep(int channels, int height, int code[MAX_CHANNELS], bit complete_first, int rows,
                               int extra_first, int extra_last, int gap_first, int gap_last);
    int work = 0;
    int steps = 2;
    int limit;
    int start;
    int slowest = 0;
    dwc_layer layer;
    dwc_frame frame;
    for (int c = 0; c < channels; c++) begin
      work += GROUPS * kernel_passes(code[c]);
      if (complete_first && kernel_half(code[c]) + 2 > steps)
        steps = kernel_half(code[c]) + 2;
    end
    limit = steps * work + 200;
    abandoned_whole = 0;
    abandoned_cut = 0;
    abandoned_missing = 0;
    layer = stage_config(channels, height, code, PLAIN);
    for (int extra = extra_first; extra <= extra_last; extra++)
      for (int gap = gap_first; gap <= gap_last; gap++) begin
        if (complete_first)
          void'(stage_frame(layer, PLAIN));
        frame = random_frame(channels, height, PLAIN);
        expect_frame(layer, frame);
        stage_abandoned(layer, frame, rows, extra);
        start = staged.size();
        layer = stage_config(channels, height, code, PLAIN);
        staged[start].pause = gap;
        mark_cycle = -1;
        send_staged();
        while (mark_cycle < 0)
          @(negedge clk);
        head_cycle = -1;
        while (head_cycle < 0 && cycle < mark_cycle + gap + limit)
          @(negedge clk);
        if (head_cycle < 0)
          fail($sformatf("the configuration %0d cycles after a frame abandoned in row %0d after %0d beats was not taken within %0d cycles; in_tready %0d",
                         gap, rows, extra, limit, in_tready));
        if (head_cycle - mark_cycle > slowest)
          slowest = int'(head_cycle - mark_cycle);
      end
    void'(stage_frame(layer, PLAIN));
    send_staged();
    drain(20);
    $display("abandon in row %0d after %0d to %0d beats, header after %0d to %0d cycles: configuration taken within %0d cycles of the last data beat; rows %0d whole, %0d cut, %0d left out",
             rows, extra_first, extra_last, gap_first, gap_last, slowest, abandoned_whole, abandoned_cut, abandoned_missing);
  endtask

  task automatic run_abandon();
    int code[MAX_CHANNELS];
    cycle_limit = 250000;
    in_gap_pct = 10;
    ready_low_pct = 30;
    power_on_reset(RESET_CYCLES + $urandom_range(4));

    // mixed layer, inside row 5 and at its end
    foreach (code[c])
      code[c] = c % 4;
    abandon_case(32, 16, code, 0, 5, 100);
    abandon_case(32, 16, code, 0, 6, 0);

    // in the first rows of a frame while the flush steps of the one before run
    random_codes(code, 2, 3);
    abandon_case(8, 6, code, 1, signed_range(0, 2), signed_range(1, 31));
    random_codes(code, 0, 3);
    abandon_case(32, 4, code, 1, 0, signed_range(1, 60));

    // in the last row of a frame, down to one beat short of its end
    foreach (code[c])
      code[c] = c % 4;
    abandon_case(4, 2, code, 1, 1, signed_range(1, 15));
    abandon_case(8, 4, code, 1, 3, 31);
    random_codes(code, 0, 3);
    abandon_case(32, 3, code, 0, 2, signed_range(1, 127));

    // The last row of a complete 9x9 frame stays staged until its row step
    // is done, so it is still there when the next frame is abandoned in its
    // first beats. Only the rows of the abandoned frame may be dropped.
    foreach (code[c])
      code[c] = 3;
    for (int channels = 1; channels <= 3; channels++)
      abandon_case(channels, 10, code, 1, 0, signed_range(1, 3));

    // Slow input and a ready output, so that lane groups wait for the words
    // of the newest row. One 3x3 channel abandoned at beat 3 of row 3 has its
    // row 2 committed and waiting for beat 3.
    ready_low_pct = 0;
    in_pace = 8;
    foreach (code[c])
      code[c] = 0;
    abandon_case(1, 8, code, 0, 3, 3);
    for (int i = 0; i < 4; i++) begin
      int channels = signed_range(1, 2);
      random_codes(code, 0, i % 2);
      abandon_case(channels, 8, code, i / 2, signed_range(2, 5), signed_range(1, ROW_BEATS * channels - 1));
    end
    in_pace = 1;

    // Headers swept over single cycles, with the input at full rate and the
    // output ready. A channel of the abandoned frame turns ready while a 9x9
    // or 7x7 channel of the frame ahead issues its flush steps, and the
    // header meets its pick or its commit.
    in_gap_pct = 0;
    ready_low_pct = 0;
    foreach (code[c])
      code[c] = 0;
    code[1] = 3;
    abandon_sweep(2, 8, code, 1, 1, 1, 1, 0, 8);
    abandon_sweep(2, 8, code, 1, 1, 2, 8, 0, 0);
    for (int rows = 4; rows <= 5; rows++)
      abandon_sweep(2, 8, code, 1, rows, 1, 8, 0, 0);
    code[1] = 2;
    for (int rows = 1; rows <= 2; rows++)
      abandon_sweep(2, 8, code, 1, rows, 2, 2, 0, 11);

    // a 3x3 channel in progress waits for a word of the last row
    code[0] = 0;
    abandon_sweep(1, 4, code, 0, 3, 1, 3, 0, 4);
    in_pace = 4;
    abandon_sweep(1, 4, code, 0, 3, 1, 3, 0, 0);
    in_pace = 1;

    // the header over every cycle of a 9x9 channel's issue
    code[0] = 3;
    abandon_sweep(1, 8, code, 0, 5, 0, 0, 0, 104);

    if (flush_headers == 0)
      fail("no frame was abandoned during the flush steps of the frame ahead of it");
  endtask

  initial begin
    clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_tvalid <= 1'b0;
    in_tdata <= '0;
    in_tlast <= 1'b0;
    in_tuser <= 1'b0;
    out_tready <= 1'b0;
    in_gap_pct = 0;
    in_pace = 1;
    in_spacing = 0;
    in_hold = 0;
    in_restart = 0;
    ready_low_pct = 0;
    ready_force_low = 0;
    cycle = 0;
    cycle_limit = 1000;
    in_beats = 0;
    first_data_cycle = -1;
    mark_cycle = -1;
    out_beats = 0;
    last_out_cycle = 0;
    release_cycle = 0;
    accept_cycle = 0;
    await_accept = 0;
    error_expected = 0;
    checking = 0;
    failed = 0;
    idle_cycles = 0;
    prev_valid = 0;
    prev_ready = 0;
    prev_rst_n = 0;
    prev_data = '0;
    prev_last = 0;
    prev_user = '0;
    frame_count = 0;
    pattern_on = 0;
    pattern_done = 0;
    reset_phase = 0.5;
    head_cycle = -1;
    refill_armed = 0;
    refill_beats = 0;
    refill_last = 0;
    refill_worst = 0;
    frame_open = 0;
    complete_frames = 0;
    overlap_rows = 0;
    flush_headers = 0;
    flush_stall = 0;
    flush_stall_worst = 0;
    foreach (next_beat[c])
      next_beat[c] = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    fork
      forever
        #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "latency_bound": run_latency_bound();
      "all3x3": run_all3x3();
      "all9x9": run_all9x9();
      "rows": run_rows();
      "channels": run_channels();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "reset_traffic": run_reset_traffic();
      "reset_min": run_reset_min();
      "review": run_review();
      "abandon": run_abandon();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("%s: %0d input beats, %0d output beats, %0d cycles", test_name, in_beats, out_beats, cycle);
      $display("%s: %0d rows left before an earlier frame was sent; in flush steps, %0d frames abandoned and a longest output stall of %0d cycles",
               test_name, overlap_rows, flush_headers, flush_stall_worst);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module dwc_tb;

  import dwc_model_pkg::*;

  localparam int LANES = dwc_pkg::LANES;
  localparam int GROUPS = (TILE_WIDTH + LANES - 1) / LANES;
  localparam int IDLE_LIMIT = 5000;
  localparam int QUIET_CYCLES = 300;
  localparam int RESET_CYCLES = 4;
  localparam int ACCEPT_EDGES = 4;
  localparam int ERROR_CYCLES = 32;

  // stimulus styles
  localparam int PLAIN = 0;
  localparam int EXTREME = 1;
  localparam int EDGES = 2;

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
    int frames_before;
  } beat_t;

  typedef struct packed {
    int frame;
    int y;
    int step;
    logic first;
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
  bit in_hold;
  bit in_restart;

  // output ready
  int ready_low_pct;
  bit ready_force_low;

  // counters and marks
  longint cycle;
  longint cycle_limit;
  longint in_beats;
  longint first_data_cycle;
  longint mark_cycle;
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

  function automatic bit busy();
    return in_queue.size() != 0 || in_tvalid || expecting();
  endfunction

  function automatic void drop_expectations();
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      expect_rows[c].delete();
      next_beat[c] = 0;
    end
    frame_step.delete();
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

  function automatic void score_beat(logic [127:0] data, logic last, logic [7:0] user);
    int channel = int'(user[4:0]);
    int beat = int'(user[6:5]);
    expect_t row;
    word_t want;
    int shown;
    if (expect_rows[channel].size() == 0) begin
      fail($sformatf("extra output beat: channel %0d beat %0d frame start %0d", channel, beat, user[7]));
      return;
    end
    row = expect_rows[channel][0];
    if (beat != next_beat[channel]) begin
      fail($sformatf("channel %0d row %0d: beat %0d arrived where beat %0d was due", channel, row.y, beat, next_beat[channel]));
      return;
    end
    if (user[7] != row.first)
      fail($sformatf("channel %0d row %0d beat %0d: frame start flag is %0d", channel, row.y, beat, user[7]));
    if (last != (beat == ROW_BEATS - 1))
      fail($sformatf("channel %0d row %0d beat %0d: out_tlast is %0d", channel, row.y, beat, last));
    want = row.data[128 * beat +: 128];
    if (data != want) begin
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
    if (beat == ROW_BEATS - 1) begin
      row_cycle[row_key(row.frame, channel, row.y)] = cycle;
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
    if (beat.mark)
      mark_cycle = cycle;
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
      if (out_handshake) begin
        if (!rst_n)
          fail("an output beat was taken while rst_n was low");
        out_beats++;
        last_out_cycle = cycle;
        score_beat(out_tdata, out_tlast, out_tuser);
      end
      if (in_handshake)
        take_input();
      if (in_handshake || out_handshake || ready_force_low || in_hold || !busy())
        idle_cycles = 0;
      else
        idle_cycles++;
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

    // next input beat; fields are random while in_tvalid is low
    if (in_restart || in_handshake || !in_tvalid) begin
      if (in_queue.size() != 0 && !in_hold && (in_restart || $urandom_range(99) >= in_gap_pct)) begin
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
  endfunction

  function automatic void stage_beat(word_t data, bit last, bit user, bit head);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.head = head;
    beat.mark = 1'b0;
    beat.frames_before = frame_count;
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
    foreach (data[b])
      stage_beat(data[b], last[b], 1'b1, b == 1);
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

  // data rows with no output expected
  function automatic void stage_discarded_rows(int channels, int rows);
    for (int y = 0; y < rows; y++)
      for (int b = 0; b < ROW_BEATS * channels; b++)
        stage_beat(random_word(), b == ROW_BEATS * channels - 1, 1'b0, 1'b0);
  endfunction

  // A valid header of a few channels gives the word count W. A long packet
  // ends on a header with C = 0 and in_tlast high, so however the engine
  // reads the rest of a bad packet, it is still in error afterwards; the
  // discarded rows that follow end on in_tlast too.
  function automatic void stage_malformed(int kind);
    int code[MAX_CHANNELS];
    int channels;
    int total;
    int cut;
    word_t header;
    word_t data[$];
    bit last[$];
    bit user[$];
    packet_status_t want;
    dwc_layer layer = new;
    random_codes(code, 0, 3);
    channels = signed_range(2, 5);
    header = make_header(random_word(), channels, signed_range(1, 4), code);
    total = header_words(header, channels);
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
    repeat (length - 1)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic reset_release(bit check_first);
    in_queue.delete();
    send_staged();
    in_restart = 1;
    @(posedge clk);
    #(reset_phase * period_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    await_accept = check_first && in_queue.size() != 0;
  endtask

  // the first transfer after reset is taken by the edge after the fourth
  task automatic check_first_accept();
    wait_cycles(ACCEPT_EDGES + 2);
    if (await_accept)
      fail($sformatf("the beat presented after reset was not taken by rising edge %0d", ACCEPT_EDGES + 1));
    else if (accept_cycle > release_cycle + ACCEPT_EDGES + 1)
      fail($sformatf("the beat presented after reset was taken at rising edge %0d", accept_cycle - release_cycle));
    if (cfg_error)
      fail("cfg_error is high after reset");
  endtask

  task automatic power_on_reset(int length);
    reset_assert(length);
    reset_release(0);
    wait_cycles(ACCEPT_EDGES + 2);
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
    pixel_cycles = real'(last_out_cycle - first_data_cycle) / real'(3 * 16 * TILE_WIDTH);
    $display("workload: %0d cycles from the first data beat to the last output beat", last_out_cycle - first_data_cycle);
    $display("FIGURE pixel_cycles %0.3f", pixel_cycles);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic run_latency();
    int code[MAX_CHANNELS];
    int height = 8;
    int waiting = 0;
    int worst = 0;
    int half;
    int raw;
    int latency;
    longint key;
    beat_t last_beat;
    dwc_layer layer;
    dwc_frame frame;
    cycle_limit = 40000;
    for (int g = 0; g < GROUPS; g++)
      if (LANES * g + LANES + 3 >= 3 * BEAT_PIXELS)
        waiting++;
    power_on_reset(RESET_CYCLES + $urandom_range(4));
    for (int size = 0; size < 4; size++) begin
      random_codes(code, 0, 3);
      code[0] = size;
      half = kernel_half(size);
      layer = stage_config(1, height, code, PLAIN);
      frame = random_frame(1, height, PLAIN);
      expect_frame(layer, frame);
      stage_frame_beats(frame);
      last_beat = staged.pop_back();
      last_beat.mark = 1'b1;
      send_staged();
      wait_input_sent();
      wait_quiet(QUIET_CYCLES);
      mark_cycle = -1;
      in_queue.push_back(last_beat);
      key = row_key(frame_count - 1, 0, height - 1 - half);
      while (!row_cycle.exists(key))
        @(negedge clk);
      raw = int'(row_cycle[key] - mark_cycle);
      latency = raw - (kernel_passes(size) - 1) * waiting;
      $display("latency %0dx%0d: %0d cycles, %0d less %0d passes for each of %0d lane groups", kernel_size(size), kernel_size(size),
               latency, raw, kernel_passes(size) - 1, waiting);
      if (latency > worst)
        worst = latency;
      drain(20);
    end
    $display("FIGURE latency_cycles %0d", worst);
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

  // short frames back to back, with no 9x9
  task automatic run_rows();
    int code[MAX_CHANNELS];
    int heights[$];
    dwc_layer layer;
    cycle_limit = 40000;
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
    send_staged();
    drain(QUIET_CYCLES);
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

    // A configuration inside a frame waits at the port until reset. Rows
    // that come out before the reset are still compared with the model.
    random_codes(code, 0, 3);
    layer = stage_config(4, 6, code, PLAIN);
    frame = random_frame(4, 6, PLAIN);
    expect_frame(layer, frame);
    stage_frame_rows(frame, 0, signed_range(1, 4), 1'b0);
    random_codes(code, 0, 3);
    layer = stage_config(2, 2, code, PLAIN);
    send_staged();
    wait_cycles(1000);
    if (!in_tvalid || !in_queue[0].head)
      fail("a configuration packet inside a frame did not wait at the port");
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
      "all3x3": run_all3x3();
      "all9x9": run_all9x9();
      "rows": run_rows();
      "channels": run_channels();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "reset_traffic": run_reset_traffic();
      "reset_min": run_reset_min();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("%s: %0d input beats, %0d output beats, %0d cycles", test_name, in_beats, out_beats, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

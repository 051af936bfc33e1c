module stream_out
  import dwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_sync_n,
  input  logic                  head_valid,
  input  logic [4:0]            head_channel,
  input  logic [3:0]            head_group,
  input  logic                  head_frame_start,
  output logic                  head_release,
  input  logic [LANES-1:0][7:0] pixels,
  input  logic                  out_tready,
  output logic [127:0]          out_tdata,
  output logic                  out_tvalid,
  output logic                  out_tlast,
  output logic [7:0]            out_tuser,
  output logic                  back_idle
);

  // a released group reaches the packer after the three requantizer stages;
  // the queue and the output register together hold BEAT_PLACES beats, one
  // for each beat that can be in flight at full rate
  localparam int REQUANTIZER_STAGES = 3;
  localparam int QUEUE = 2;
  localparam int BEAT_PLACES = QUEUE + 1;

  typedef struct packed {
    logic [4:0] channel;
    logic [3:0] group;
    logic       frame_start;
  } group_tag_t;

  typedef struct packed {
    logic [7:0]       user;
    logic [15:0][7:0] data;
  } beat_t;

  // a group completes a beat when it holds pixel 16b + 15 of that beat
  function automatic logic [15:0] completing_groups();
    logic [15:0] groups;
    groups = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        if ((LANES * group + lane_index) % 16 == 15 && LANES * group + lane_index < WIDTH) begin
          groups[group] = 1'b1;
        end
      end
    end
    return groups;
  endfunction

  // lanes that land on one beat position, for each group; the first table
  // holds the beat that the group starts, the second the beat it spills
  // into, and pixels past the row end land nowhere
  function automatic logic [16 * LANES-1:0] position_table(int position, logic upper);
    logic [16 * LANES-1:0] lanes;
    int pixel;
    lanes = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        pixel = LANES * group + lane_index;
        if (pixel < WIDTH && pixel % 16 == position && (pixel / 16 > (LANES * group) / 16) == upper) begin
          lanes[LANES * group + lane_index] = 1'b1;
        end
      end
    end
    return lanes;
  endfunction

  localparam logic [15:0] COMPLETING = completing_groups();

  logic [1:0] credits;
  logic handshake;
  logic [REQUANTIZER_STAGES:0] tag_valid;
  group_tag_t [REQUANTIZER_STAGES:0] tags;
  group_tag_t packed_tag;
  logic [3:0] packed_group;
  beat_t queue_head;
  logic [15:0][7:0] partial;
  logic [15:0][7:0] partial_next;
  logic [15:0][7:0] beat_data;
  beat_t beat_next;
  logic beat_write;
  logic partial_clk;
  beat_t [QUEUE-1:0] queue;
  logic queue_write_pointer;
  logic queue_read_pointer;
  logic [1:0] queued;
  logic output_load;
  logic output_clk;

  // release rule
  // a group that completes a beat leaves the FIFO only with a free beat
  // place, so nothing after the FIFO ever waits for out_tready
  assign handshake = out_tvalid && out_tready;
  assign head_release = head_valid && (!COMPLETING[head_group] || credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credits <= 2'(BEAT_PLACES);
    end else begin
      credits <= credits - 2'(head_release && COMPLETING[head_group]) + 2'(handshake);
    end
  end

  // group tags beside the requantizers
  assign tag_valid[0] = head_release;
  assign tags[0].channel = head_channel;
  assign tags[0].group = head_group;
  assign tags[0].frame_start = head_frame_start;

  for (genvar stage = 1; stage <= REQUANTIZER_STAGES; stage++) begin : tag_stage
    logic tag_clk;
    logic valid;
    group_tag_t held;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        valid <= 1'b0;
      end else begin
        valid <= tag_valid[stage - 1];
      end
    end

    clock_gate tag_gate (
      .clk         (clk),
      .enable      (tag_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      held <= tags[stage - 1];
    end

    assign tag_valid[stage] = valid;
    assign tags[stage] = held;
  end

  assign packed_tag = tags[REQUANTIZER_STAGES];

  // packer
  // pixels of the beat that the group starts complete it from the partial
  // beat; pixels that spill into the next beat start the partial beat
  assign packed_group = packed_tag.group;

  for (genvar position = 0; position < 16; position++) begin : beat_position
    localparam logic [16 * LANES-1:0] FIRST_TABLE = position_table(position, 1'b0);
    localparam logic [16 * LANES-1:0] NEXT_TABLE = position_table(position, 1'b1);

    logic [15:0][LANES-1:0] first_entries;
    logic [15:0][LANES-1:0] next_entries;
    logic [LANES-1:0] first_lanes;
    logic [LANES-1:0] next_lanes;
    logic [7:0] beat_pixel;
    logic [7:0] partial_pixel;

    assign first_entries = FIRST_TABLE;
    assign next_entries = NEXT_TABLE;
    assign first_lanes = first_entries[packed_group];
    assign next_lanes = next_entries[packed_group];

    always_comb begin
      beat_pixel = partial[position];
      partial_pixel = partial[position];
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        if (first_lanes[lane_index]) begin
          beat_pixel = pixels[lane_index];
          partial_pixel = pixels[lane_index];
        end
        if (next_lanes[lane_index]) begin
          partial_pixel = pixels[lane_index];
        end
      end
    end

    assign beat_data[position] = beat_pixel;
    assign partial_next[position] = partial_pixel;
  end

  assign beat_next = {packed_tag.frame_start, 2'((LANES * int'(packed_group)) / 16), packed_tag.channel, beat_data};

  assign beat_write = tag_valid[REQUANTIZER_STAGES] && COMPLETING[packed_group];

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (tag_valid[REQUANTIZER_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // beat queue
  for (genvar entry = 0; entry < QUEUE; entry++) begin : queue_entry
    logic entry_clk;
    beat_t held;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (beat_write && queue_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= beat_next;
    end

    assign queue[entry] = held;
  end

  assign output_load = queued != 2'd0 && (!out_tvalid || out_tready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queued <= 2'd0;
      out_tvalid <= 1'b0;
      out_tuser <= '0;
      out_tlast <= 1'b0;
      back_idle <= 1'b1;
    end else begin
      if (beat_write) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (output_load) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queued <= queued + 2'(beat_write) - 2'(output_load);
      if (output_load) begin
        out_tvalid <= 1'b1;
        out_tuser <= queue_head.user;
        out_tlast <= queue_head.user[6:5] == 2'd3;
      end else if (out_tready) begin
        out_tvalid <= 1'b0;
      end
      back_idle <= !head_valid && tag_valid[REQUANTIZER_STAGES:1] == '0 && queued == 2'd0 && !out_tvalid;
    end
  end

  // output register
  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge output_clk) begin
    out_tdata <= queue_head.data;
  end

endmodule

module dwc
  import dwc_pkg::*;
(
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,
  input  logic         in_tuser,

  output logic [127:0] out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  output logic [7:0]   out_tuser,

  output logic         cfg_error
);

  localparam int HALF = LANES / 2;

  logic core_clk;
  logic rst_sync_n;
  logic reset_scan_out;

  // clocks and reset
  clock_mux clock_select (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .core_clk  (core_clk)
  );

  reset_sync reset_release (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15]),
    .scan_out   (reset_scan_out),
    .rst_sync_n (rst_sync_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // reset distribution
  // One register stage per region, each its own module so that synthesis
  // keeps them apart, takes the synchronous clear off the synchronizer's
  // single net, which otherwise spans the die in one cycle. The reset's
  // minimum length of four cycles allows for it.
  logic front_reset_n;
  logic lane_reset_n;
  logic back_reset_n;

  reset_stage front_reset (
    .clk         (core_clk),
    .rst_sync_n  (rst_sync_n),
    .rst_local_n (front_reset_n)
  );

  reset_stage lane_reset (
    .clk         (core_clk),
    .rst_sync_n  (rst_sync_n),
    .rst_local_n (lane_reset_n)
  );

  reset_stage back_reset (
    .clk         (core_clk),
    .rst_sync_n  (rst_sync_n),
    .rst_local_n (back_reset_n)
  );

  // front end
  logic                            ready_raw;
  logic                            error_raw;
  logic                            configured;
  logic                            config_busy;
  logic                            engine_idle;
  logic                            config_beat;
  logic [5:0]                      channels;
  logic [7:0]                      height;
  logic [CHANNELS-1:0][1:0]        kernels;
  logic [4:0]                      base_channel;
  logic [7:0]                      base_address;
  logic                            staging_available;
  logic                            row_start_allowed;
  logic                            data_beat;
  logic [127:0]                    beat_data;
  logic                            beat_last;
  logic                            beat_user;
  logic [1:0]                      beat_index;
  logic [4:0]                      beat_channel;
  logic                            row_start;
  logic                            frame_first;
  logic                            frame_open;
  logic                            last_row_open;
  logic                            abandon;
  logic [5:0]                      channels_started;
  logic [3:0]                      step;
  logic [1:0]                      staging_valid;
  logic [1:0][4:0]                 staging_channel;
  logic [1:0][3:0]                 staging_row;
  logic [1:0][2:0]                 staging_beats;
  logic [1:0]                      staging_incoming;
  logic [1:0][7:0]                 staging_written;
  logic                            staging_empty;
  logic [1:0]                      staging_hold;
  logic [1:0]                      staging_keep;
  logic [SLOT_MACROS-1:0]          read_enable;
  logic [7:0]                      read_address;
  logic [SLOT_MACROS-1:0][63:0]    slot_data;
  logic [15:0]                     staging_read_select;
  logic [63:0]                     staging_read_data;
  logic                            issue_valid;
  issue_tag_t                      issue_tag;
  logic [ROWS-1:0]                 capture_on;
  logic [ROWS-1:0]                 prefill_on;
  logic                            capture_staged;
  logic                            capture_staging;
  logic                            prefill;
  logic                            prefill_staged;
  logic                            prefill_staging;
  logic [2:0]                      rotation;

  // front to back
  logic                            coef_read_valid;
  logic [7:0]                      coef_read_address;
  logic                            coef_load_valid;
  logic [7:0]                      coef_load_address;
  logic [127:0]                    coef_load_data;
  logic                            window_valid;
  issue_tag_t                      window_tag;
  logic [ROWS-1:0][COLUMNS-1:0][7:0] window;
  logic                            group_done;
  logic                            back_idle;

  stream_in input_stream (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_sync_n        (front_reset_n),
    .in_tdata          (in_tdata),
    .in_tvalid         (in_tvalid),
    .in_tready         (ready_raw),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .configured        (configured),
    .config_busy       (config_busy),
    .engine_idle       (engine_idle),
    .channels          (channels),
    .height            (height),
    .config_beat       (config_beat),
    .staging_available (staging_available),
    .row_start_allowed (row_start_allowed),
    .data_beat         (data_beat),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_index        (beat_index),
    .beat_channel      (beat_channel),
    .row_start         (row_start),
    .frame_first       (frame_first),
    .channels_started  (channels_started),
    .frame_open        (frame_open),
    .last_row_open     (last_row_open),
    .abandon           (abandon)
  );

  config_unit configuration (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_sync_n        (front_reset_n),
    .config_beat       (config_beat),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .config_busy       (config_busy),
    .configured        (configured),
    .cfg_error         (error_raw),
    .channels          (channels),
    .height            (height),
    .kernels           (kernels),
    .base_channel      (base_channel),
    .base_address      (base_address),
    .coef_load_valid   (coef_load_valid),
    .coef_load_address (coef_load_address),
    .coef_load_data    (coef_load_data)
  );

  line_buffer buffer (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_sync_n        (front_reset_n),
    .data_beat         (data_beat),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_channel      (beat_channel),
    .row_start         (row_start),
    .frame_first       (frame_first),
    .abandon           (abandon),
    .step              (step),
    .staging_available (staging_available),
    .staging_valid     (staging_valid),
    .staging_channel   (staging_channel),
    .staging_row       (staging_row),
    .staging_beats     (staging_beats),
    .staging_incoming  (staging_incoming),
    .staging_written   (staging_written),
    .staging_empty     (staging_empty),
    .staging_hold      (staging_hold),
    .staging_keep      (staging_keep),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .slot_data         (slot_data),
    .staging_read_select (staging_read_select),
    .staging_read_data (staging_read_data)
  );

  window_former former (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_sync_n        (front_reset_n),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .capture_on        (capture_on),
    .capture_staged    (capture_staged),
    .capture_staging   (capture_staging),
    .prefill           (prefill),
    .prefill_on        (prefill_on),
    .prefill_staged    (prefill_staged),
    .prefill_staging   (prefill_staging),
    .rotation          (rotation),
    .slot_data         (slot_data),
    .staging_read_select (staging_read_select),
    .staging_read_data (staging_read_data),
    .window_valid      (window_valid),
    .window_tag        (window_tag),
    .window            (window)
  );

  group_scheduler scheduler (
    .clk               (core_clk),
    .rst_sync_n        (front_reset_n),
    .configured        (configured),
    .channels          (channels),
    .kernels           (kernels),
    .base_channel      (base_channel),
    .base_address      (base_address),
    .row_start         (row_start),
    .frame_first       (frame_first),
    .channels_started  (channels_started),
    .frame_open        (frame_open),
    .last_row_open     (last_row_open),
    .abandon           (abandon),
    .row_start_allowed (row_start_allowed),
    .step              (step),
    .staging_valid     (staging_valid),
    .staging_channel   (staging_channel),
    .staging_row       (staging_row),
    .staging_beats     (staging_beats),
    .staging_incoming  (staging_incoming),
    .staging_written   (staging_written),
    .staging_empty     (staging_empty),
    .staging_hold      (staging_hold),
    .staging_keep      (staging_keep),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .capture_on        (capture_on),
    .capture_staged    (capture_staged),
    .capture_staging   (capture_staging),
    .prefill           (prefill),
    .prefill_on        (prefill_on),
    .prefill_staged    (prefill_staged),
    .prefill_staging   (prefill_staging),
    .rotation          (rotation),
    .coef_read_valid   (coef_read_valid),
    .coef_read_address (coef_read_address),
    .group_done        (group_done),
    .back_idle         (back_idle),
    .engine_idle       (engine_idle)
  );

  // back end
  logic                              operand_valid;
  issue_tag_t                        operand_tag;
  logic [LANES-1:0][SLOTS-1:0][7:0]  operands;
  logic [LANES-1:0][SLOTS-1:0][7:0]  lane_taps;
  logic [15:0]                       scale;
  logic [5:0]                        shift;
  logic [7:0]                        offset;
  logic [LANES-1:0][23:0]            sums;
  logic                              head_release;
  logic                              head_valid;
  logic [LANES-1:0][23:0]            head_sums;
  logic [1:0][7:0]                   head_scale_one;
  logic [1:0][7:0]                   head_scale_two;
  logic [1:0][7:0]                   head_scale_negate;
  logic [1:0][5:0]                   head_shift;
  logic [1:0][7:0]                   head_offset;
  logic [4:0]                        head_channel;
  logic [3:0]                        head_group;
  logic                              head_frame_start;
  logic [LANES-1:0][7:0]             pixels;
  logic                              valid_raw;

  tap_select taps (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst_sync_n    (lane_reset_n),
    .window_valid  (window_valid),
    .window_tag    (window_tag),
    .window        (window),
    .operand_valid (operand_valid),
    .operand_tag   (operand_tag),
    .operands      (operands)
  );

  coef_store coefficients (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_sync_n        (lane_reset_n),
    .coef_load_valid   (coef_load_valid),
    .coef_load_address (coef_load_address),
    .coef_load_data    (coef_load_data),
    .coef_read_valid   (coef_read_valid),
    .coef_read_address (coef_read_address),
    .window_valid      (window_valid),
    .window_tag        (window_tag),
    .lane_taps         (lane_taps),
    .scale             (scale),
    .shift             (shift),
    .offset            (offset)
  );

  for (genvar l = 0; l < LANES; l++) begin : lanes
    lane unit (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .rst_sync_n    (lane_reset_n),
      .operand_valid (operand_valid),
      .first_pass    (operand_tag.first_pass),
      .operands      (operands[l]),
      .taps          (lane_taps[l]),
      .sum           (sums[l])
    );
  end

  result_fifo results (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_sync_n        (back_reset_n),
    .operand_valid     (operand_valid),
    .operand_tag       (operand_tag),
    .scale             (scale),
    .shift             (shift),
    .offset            (offset),
    .sums              (sums),
    .head_release      (head_release),
    .head_valid        (head_valid),
    .head_sums         (head_sums),
    .head_scale_one    (head_scale_one),
    .head_scale_two    (head_scale_two),
    .head_scale_negate (head_scale_negate),
    .head_shift        (head_shift),
    .head_offset       (head_offset),
    .head_channel      (head_channel),
    .head_group        (head_group),
    .head_frame_start  (head_frame_start),
    .group_done        (group_done)
  );

  for (genvar q = 0; q < 2; q++) begin : requantizers
    requantizer #(.PIXELS(HALF)) unit (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .rst_sync_n   (back_reset_n),
      .in_valid     (head_release),
      .sums         (head_sums[q*HALF +: HALF]),
      .scale_one    (head_scale_one[q]),
      .scale_two    (head_scale_two[q]),
      .scale_negate (head_scale_negate[q]),
      .shift        (head_shift[q]),
      .offset       (head_offset[q]),
      .pixels       (pixels[q*HALF +: HALF])
    );
  end

  stream_out output_stream (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_sync_n       (back_reset_n),
    .head_valid       (head_valid),
    .head_channel     (head_channel),
    .head_group       (head_group),
    .head_frame_start (head_frame_start),
    .head_release     (head_release),
    .pixels           (pixels),
    .out_tready       (out_tready),
    .out_tdata        (out_tdata),
    .out_tvalid       (valid_raw),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser),
    .back_idle        (back_idle)
  );

  // The false path from the synchronizer to out_tvalid and cfg_error in the
  // constraints rests on this: in the cycle that the synchronizer releases,
  // both raw registers are still clear.
  always_ff @(posedge core_clk) begin
    if (rst_sync_n && !back_reset_n) begin
      assert (!valid_raw && !error_raw);
    end
  end

  // ports closed while in reset
  // in_tready also waits for the front end's own clear, so that no beat is
  // taken in the cycle before stream_in leaves reset
  assign in_tready = ready_raw & rst_sync_n & front_reset_n;
  assign out_tvalid = valid_raw & rst_sync_n;
  assign cfg_error = error_raw & rst_sync_n;

endmodule

module stream_in
  import dwc_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_sync_n,

  input  logic [127:0] in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,
  input  logic         in_tuser,

  input  logic         configured,
  input  logic         config_busy,
  input  logic         engine_idle,
  input  logic [5:0]   channels,
  input  logic [7:0]   height,
  output logic         config_beat,

  input  logic         staging_available,
  input  logic         row_start_allowed,
  output logic         data_beat,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_user,
  output logic [1:0]   beat_index,
  output logic [4:0]   beat_channel,
  output logic         row_start,
  output logic         frame_first,
  output logic [5:0]   channels_started,
  output logic         frame_open,
  output logic         last_row_open,
  output logic         abandon
);

  // input register, refilled at most every other cycle
  logic accept;
  logic full;
  logic data_gated_clk;

  assign in_tready = !full;
  assign accept = in_tvalid && !full;

  clock_gate data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    beat_data <= in_tdata;
    beat_last <= in_tlast;
    beat_user <= in_tuser;
  end

  // packet parser
  logic to_config;
  logic data_allowed;
  logic consume_data;
  logic last_channel;
  logic row_done;
  logic [7:0] row_in_frame;
  logic row_active;
  logic header_waiting;

  always_comb begin
    to_config = config_busy || beat_user;
    config_beat = full && to_config && (config_busy || engine_idle);
    data_allowed = !configured || beat_index != 2'd0
                 || (staging_available && (beat_channel != 5'd0 || row_start_allowed));
    consume_data = full && !to_config && data_allowed;
    data_beat = consume_data && configured;
    row_start = data_beat && beat_index == 2'd0 && beat_channel == 5'd0;
    last_channel = {1'b0, beat_channel} == channels - 6'd1;
    row_done = data_beat && beat_index == 2'd3 && last_channel;
    frame_first = row_in_frame == 8'd0;
    frame_open = row_active || row_in_frame != 8'd0;
    last_row_open = row_active && row_in_frame == height - 8'd1;
    header_waiting = full && beat_user && !config_busy;
    abandon = header_waiting && frame_open;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      full <= 1'b0;
      beat_index <= '0;
      beat_channel <= '0;
      channels_started <= '0;
      row_in_frame <= '0;
      row_active <= 1'b0;
    end else begin
      if (full) begin
        full <= !(config_beat || consume_data);
      end else begin
        full <= accept;
      end

      // a header inside a frame ends that frame
      if (config_beat || abandon) begin
        beat_index <= '0;
        beat_channel <= '0;
        channels_started <= '0;
        row_in_frame <= '0;
        row_active <= 1'b0;
      end else if (data_beat) begin
        beat_index <= beat_index + 2'd1;
        if (beat_index == 2'd0) begin
          channels_started <= {1'b0, beat_channel} + 6'd1;
        end
        if (beat_index == 2'd3) begin
          beat_channel <= last_channel ? 5'd0 : beat_channel + 5'd1;
        end
        if (row_start) begin
          row_active <= 1'b1;
        end
        if (row_done) begin
          row_active <= 1'b0;
          row_in_frame <= row_in_frame == height - 8'd1 ? 8'd0 : row_in_frame + 8'd1;
        end
      end
    end
  end

endmodule

module config_unit
  import dwc_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst_sync_n,

  input  logic                      config_beat,
  input  logic [127:0]              beat_data,
  input  logic                      beat_last,
  input  logic                      beat_user,
  output logic                      config_busy,

  output logic                      configured,
  output logic                      cfg_error,
  output logic [5:0]                channels,
  output logic [7:0]                height,
  output logic [CHANNELS-1:0][1:0]  kernels,

  input  logic [4:0]                base_channel,
  output logic [7:0]                base_address,

  output logic                      coef_load_valid,
  output logic [7:0]                coef_load_address,
  output logic [127:0]              coef_load_data
);

  logic       receiving;
  logic       skipping;
  logic [7:0] beat_count;
  logic       header;
  logic       header_bad;

  assign config_busy = receiving || skipping;
  assign header = config_beat && !config_busy;
  assign header_bad = beat_data[5:0] == 6'd0 || beat_data[5:0] > 6'd32 || beat_data[15:8] == 8'd0 || beat_last;

  // layer registers, loaded by the header and cleared by reset
  logic layer_gated_clk;

  clock_gate layer_gate (
    .clk         (clk),
    .enable      (header || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (layer_gated_clk)
  );

  always_ff @(posedge layer_gated_clk) begin
    if (!rst_sync_n) begin
      channels <= '0;
      height <= '0;
      kernels <= '0;
    end else begin
      channels <= beat_data[5:0];
      height <= beat_data[15:8];
      kernels <= beat_data[16 +: 2*CHANNELS];
    end
  end

  // coefficient base, the word counts of the channels below limit, summed
  // over three cycles: limit, partial sums of eight channels, total
  logic [5:0]               limit;
  logic [CHANNELS-1:0][2:0] words;
  logic [15:0][3:0]         sum_two;
  logic [7:0][4:0]          sum_four;
  logic [3:0][5:0]          partial;
  logic [3:0][5:0]          partial_next;
  logic [1:0][6:0]          sum_sixteen;
  logic [7:0]               base;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      words[c] = c < limit ? 3'(kernel_words(kernels[c])) : 3'd0;
    end
    for (int i = 0; i < 16; i++) begin
      sum_two[i] = {1'b0, words[2*i]} + {1'b0, words[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum_four[i] = {1'b0, sum_two[2*i]} + {1'b0, sum_two[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      partial_next[i] = {1'b0, sum_four[2*i]} + {1'b0, sum_four[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum_sixteen[i] = {1'b0, partial[2*i]} + {1'b0, partial[2*i+1]};
    end
    base = {1'b0, sum_sixteen[0]} + {1'b0, sum_sixteen[1]};
  end

  // packet checks
  // The word count is ready from the second coefficient beat, so the first
  // beat is checked against a layer of one 3x3 channel.
  logic       beat_final;

  assign beat_final = beat_count == 8'd1 ? channels == 6'd1 && kernels[0] == KERNEL_3 : beat_count == base_address;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      receiving <= 1'b0;
      skipping <= 1'b0;
      configured <= 1'b0;
      cfg_error <= 1'b0;
      beat_count <= '0;
      limit <= '0;
      partial <= '0;
      base_address <= '0;
    end else begin
      limit <= receiving ? channels : {1'b0, base_channel};
      partial <= partial_next;
      base_address <= base;
      if (config_beat) begin
        if (skipping) begin
          skipping <= !beat_last;
        end else if (!receiving) begin
          configured <= 1'b0;
          if (header_bad) begin
            cfg_error <= 1'b1;
            skipping <= !beat_last;
          end else begin
            receiving <= 1'b1;
            beat_count <= 8'd1;
          end
        end else if (!beat_user) begin
          cfg_error <= 1'b1;
          receiving <= 1'b0;
          skipping <= !beat_last;
        end else if (beat_final) begin
          receiving <= 1'b0;
          if (beat_last) begin
            configured <= 1'b1;
            cfg_error <= 1'b0;
          end else begin
            cfg_error <= 1'b1;
            skipping <= 1'b1;
          end
        end else if (beat_last) begin
          cfg_error <= 1'b1;
          receiving <= 1'b0;
        end else begin
          beat_count <= beat_count + 8'd1;
        end
      end
    end
  end

  assign coef_load_valid = config_beat && receiving && beat_user;
  assign coef_load_address = beat_count - 8'd1;
  assign coef_load_data = beat_data;

endmodule

`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS = 0.938;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 40;
  localparam int RUN_CYCLES = 600;
  localparam int CHANNELS = 2;
  localparam int ROWS = 4;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] in_tdata = 'x;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic         in_tlast = 1'bx;
  logic         in_tuser = 1'bx;
  logic [127:0] out_tdata;
  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic         out_tlast;
  logic [7:0]   out_tuser;
  logic         cfg_error;

  dwc dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // input beats as {tuser, tlast, tdata}
  logic [129:0] beats [$];
  logic         checking = 1'b0;
  int           total = 0;
  int           in_count = 0;
  int           out_count = 0;
  int           unknown_count = 0;
  int           checked_cycles = 0;

  function automatic logic [127:0] first_word(logic [7:0] tap);
    logic [127:0] word;
    word = '0;
    for (int t = 0; t < 9; t++) word[8*t +: 8] = tap + 8'(t);
    word[87:72] = 16'd1;
    word[93:88] = 6'd2;
    word[101:94] = 8'd3;
    return word;
  endfunction

  // channel 0 is 3x3 (one word), channel 1 is 5x5 (two words)
  task automatic build_beats();
    logic [127:0] header;
    logic [127:0] taps;
    header = '0;
    header[5:0] = 6'(CHANNELS);
    header[15:8] = 8'(ROWS);
    header[17:16] = 2'd0;
    header[19:18] = 2'd1;
    for (int u = 0; u < 16; u++) taps[8*u +: 8] = 8'(u) - 8'd5;
    beats.push_back({2'b10, header});
    beats.push_back({2'b10, first_word(8'd1)});
    beats.push_back({2'b10, first_word(8'd2)});
    beats.push_back({2'b11, taps});
    for (int row = 0; row < ROWS; row++) begin
      for (int index = 0; index < 4 * CHANNELS; index++) begin
        beats.push_back({1'b0, index == 4 * CHANNELS - 1, $urandom, $urandom, $urandom, $urandom});
      end
    end
    total = beats.size();
  endtask

  // payload is unknown whenever in_tvalid is low
  task automatic send_all();
    while (beats.size() > 0) begin
      in_tvalid <= 1'b1;
      {in_tuser, in_tlast, in_tdata} <= beats.pop_front();
      do @(posedge clk); while (!in_tready);
      in_count++;
    end
    in_tvalid <= 1'b0;
    in_tdata <= 'x;
    in_tlast <= 1'bx;
    in_tuser <= 1'bx;
  endtask

  // control outputs, sampled mid-cycle
  // Each output is tested alone, because Icarus misreads $isunknown of a
  // concatenation of these ports.
  logic [5:0] unknown_seen = '0;
  int         last_unknown = 0;
  string      names [6] = '{"in_tready", "out_tvalid", "out_tlast", "out_tuser", "cfg_error", "scan_out"};

  always @(negedge clk) begin
    logic [5:0] unknown;
    if (checking) begin
      checked_cycles++;
      unknown = {$isunknown(scan_out), $isunknown(cfg_error), $isunknown(out_tuser),
                 $isunknown(out_tlast), $isunknown(out_tvalid), $isunknown(in_tready)};
      if (unknown != 0) begin
        if (unknown_count < 3) begin
          $display("fourstate: cycle %0d in_tready %b out_tvalid %b out_tlast %b out_tuser %b cfg_error %b scan_out %h",
                   checked_cycles, in_tready, out_tvalid, out_tlast, out_tuser, cfg_error, scan_out);
        end
        unknown_count++;
        unknown_seen |= unknown;
        last_unknown = checked_cycles;
      end
    end
  end

  always @(posedge clk) begin
    if (checking && out_tvalid === 1'b1 && out_tready) out_count++;
  end

  task automatic finish();
    for (int i = 0; i < 6; i++) begin
      if (unknown_seen[i]) $display("fourstate: %s unknown, last in cycle %0d", names[i], last_unknown);
    end
    $display("fourstate: %0d cycles checked, %0d of %0d input beats taken, %0d output beats, %0d unknown samples",
             checked_cycles, in_count, total, out_count, unknown_count);
    if (unknown_count == 0 && in_count == total) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  endtask

  // reset, idle input, then the packet and four rows
  initial begin
    build_beats();
    if ($test$plusargs("no_reset")) rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking <= 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    send_all();

    while (checked_cycles < RUN_CYCLES) @(posedge clk);
    finish();
  end

  initial begin
    #(PERIOD_NS * (RESET_CYCLES + RUN_CYCLES + 100));
    $display("fourstate: watchdog expired");
    finish();
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 4096;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          in_tready;
  wire  [127:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  wire  [7:0]   out_tuser;
  wire          cfg_error;

  dwc dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_tdata   (128'd0),
    .in_tvalid  (1'b0),
    .in_tready  (in_tready),
    .in_tlast   (1'b0),
    .in_tuser   (1'b0),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tready (1'b0),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .cfg_error  (cfg_error)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // length and inversion of each chain, two words a chain
  logic [31:0] table_words [0:2*CHAINS-1];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        pattern [CHAINS][MAX_BITS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          longest;
  int          bits;
  int          cycles;
  int          seed;
  int          failed;
  string       table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan shift: no +chains= table given");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = table_words[2*c];
      inverted[c] = table_words[2*c+1][0];
      if (length[c] > longest) longest = length[c];
    end

    // walking one, walking zero, then random bits, past the longest chain
    bits = longest + 64;
    if (longest == 0 || bits + longest > MAX_BITS) begin
      $display("FAIL scan shift: chain table %s unreadable or too long", table_file);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      seed = 1 + c;
      for (int b = 0; b < bits; b++) begin
        if (b < 32) pattern[c][b] = (b == 8 + c);
        else if (b < 64) pattern[c][b] = (b != 40 + c);
        else pattern[c][b] = $random(seed);
      end
      errors[c] = 0;
      first_error[c] = -1;
    end

    // drive on the falling edge and compare before the next rising edge
    cycles = bits + longest;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];
    for (int t = 1; t <= cycles; t++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t - length[c] < bits) begin
          if (scan_out[c] !== (pattern[c][t - length[c]] ^ inverted[c])) begin
            if (errors[c] == 0) first_error[c] = t;
            errors[c]++;
          end
        end
        scan_in[c] = (t < bits) ? pattern[c][t] : 1'b0;
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                 c, length[c], errors[c], bits, first_error[c]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits through", c, length[c], bits);
      end
    end
    if (failed != 0) $display("FAIL scan shift: %0d of %0d chains broken", failed, CHAINS);
    else $display("PASS scan shift: %0d chains, %0d bits each, %0d shifts", CHAINS, bits, cycles);
    $finish;
  end

endmodule

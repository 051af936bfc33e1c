module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  logic function_mode;

  // test_mode is static in each mode, so only the and-or cell lies on the
  // clock path
  assign function_mode = ~test_mode;

  AO22x2_ASAP7_75t_R select_cell (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (clk),
    .B2 (function_mode),
    .Y  (core_clk)
  );

endmodule

module prefix_adder #(
  parameter int BITS = 41
) (
  input  logic [BITS-1:0] a,
  input  logic [BITS-1:0] b,
  output logic [BITS-1:0] sum
);

  // levels of a sklansky tree over the BITS-1 carries
  function automatic int tree_levels(int carries);
    int levels;
    levels = 0;
    while ((1 << levels) < carries) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int CARRIES = BITS - 1;
  localparam int LEVELS = tree_levels(CARRIES);

  // every level is kept because the generic mapping of the flow would
  // otherwise fold the tree back into a ripple chain
  (* keep *) logic [LEVELS:0][CARRIES-1:0] carry_generate;
  (* keep *) logic [LEVELS-1:0][CARRIES-1:0] carry_propagate;
  logic [BITS-1:0] half_sum;

  assign half_sum = a ^ b;
  assign carry_generate[0] = a[CARRIES-1:0] & b[CARRIES-1:0];
  assign carry_propagate[0] = half_sum[CARRIES-1:0];

  // a group that reaches bit 0 needs no propagate term
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    for (genvar i = 0; i < CARRIES; i++) begin : column
      localparam int PARTNER = ((i >> (l - 1)) << (l - 1)) - 1;
      if (((i >> (l - 1)) & 1) == 1) begin : merge
        assign carry_generate[l][i] = carry_generate[l - 1][i]
                                      | (carry_propagate[l - 1][i] & carry_generate[l - 1][PARTNER]);
      end else begin : hold
        assign carry_generate[l][i] = carry_generate[l - 1][i];
      end
      if (l < LEVELS) begin : span
        if (((i >> (l - 1)) & 1) == 1 && i >= (1 << l)) begin : merge
          assign carry_propagate[l][i] = carry_propagate[l - 1][i] & carry_propagate[l - 1][PARTNER];
        end else begin : hold
          assign carry_propagate[l][i] = carry_propagate[l - 1][i];
        end
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS], 1'b0};

endmodule

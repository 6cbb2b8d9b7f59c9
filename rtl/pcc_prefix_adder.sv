// Parallel-prefix adder
module pcc_prefix_adder #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]             half_sum;

  // Fold the carry into bit 0
  assign half_sum = a ^ b;
  assign group_propagate[0] = half_sum;
  assign group_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  assign group_generate[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);

  // Combine spans in a Sklansky tree, so each level doubles the span
  // The tree is written out so that the carry depth stays logarithmic whatever synthesis
  // would have chosen for a plain sum.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOW = ((i >> level) << level) - 1;
      if (((i >> level) & 1) == 1) begin : g_combine
        assign group_generate[level + 1][i] =
          group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOW]);
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
      end
      if (level + 1 < LEVELS && ((i >> level) & 1) == 1) begin : g_span
        assign group_propagate[level + 1][i] = group_propagate[level][i] &
                                               group_propagate[level][LOW];
      end else if (level + 1 < LEVELS) begin : g_keep
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule

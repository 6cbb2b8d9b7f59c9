// Complex multiplier
module pcc_complex_mult (
  input  logic        clk,
  input  logic [12:0] sample_i,
  input  logic [12:0] sample_q,
  input  logic [15:0] coef_i,
  input  logic [15:0] coef_q,
  output logic [29:0] product_i,
  output logic [29:0] product_q
);

  typedef logic [29:0] row_t;

  // Booth radix-4 partial product of one digit, sign-extended and shifted
  function automatic row_t booth_row(input logic [2:0] triplet, input logic [15:0] coef,
                                     input logic negate, input int digit);
    logic one;
    logic two;
    logic invert;
    logic [16:0] magnitude;
    row_t row;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    invert = triplet[2] ^ negate;
    magnitude = 17'd0;
    if (one) begin
      magnitude = {coef[15], coef};
    end else if (two) begin
      magnitude = {coef, 1'b0};
    end
    row = row_t'(signed'(magnitude ^ {17{invert}}));
    return row << (2 * digit);
  endfunction

  // Carry bit that completes the inverted partial product of one digit
  function automatic row_t booth_carry(input logic sign, input logic negate, input int digit);
    row_t row;
    row = '0;
    row[2 * digit] = sign ^ negate;
    return row;
  endfunction

  // Carry-save adder on whole rows
  function automatic logic [1:0][29:0] compress(input row_t a, input row_t b, input row_t c);
    logic [1:0][29:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Reduce sixteen rows to eight in two carry-save levels
  function automatic logic [7:0][29:0] reduce_early(input logic [15:0][29:0] rows);
    logic [10:0][29:0] level_a;
    logic [7:0][29:0] level_b;
    for (int g = 0; g < 5; g++) begin
      level_a[2*g +: 2] = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level_a[10] = rows[15];
    for (int g = 0; g < 3; g++) begin
      level_b[2*g +: 2] = compress(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
    end
    level_b[6] = level_a[9];
    level_b[7] = level_a[10];
    return level_b;
  endfunction

  // Reduce eight rows to two in four carry-save levels
  function automatic logic [1:0][29:0] reduce_late(input logic [7:0][29:0] rows);
    logic [5:0][29:0] level_c;
    logic [3:0][29:0] level_d;
    logic [1:0][29:0] level_e;
    for (int g = 0; g < 2; g++) begin
      level_c[2*g +: 2] = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level_c[4] = rows[6];
    level_c[5] = rows[7];
    for (int g = 0; g < 2; g++) begin
      level_d[2*g +: 2] = compress(level_c[3*g], level_c[3*g+1], level_c[3*g+2]);
    end
    level_e = compress(level_d[0], level_d[1], level_d[2]);
    return compress(level_e[0], level_e[1], level_d[3]);
  endfunction

  logic [14:0] digits_i;
  logic [14:0] digits_q;
  logic [15:0][29:0] rows_i;
  logic [15:0][29:0] rows_q;
  logic [7:0][29:0] partial_i;
  logic [7:0][29:0] partial_q;
  logic [1:0][29:0] final_i;
  logic [1:0][29:0] final_q;

  // Form the partial products: I = si*ci - sq*cq, Q = si*cq + sq*ci
  assign digits_i = {sample_i[12], sample_i, 1'b0};
  assign digits_q = {sample_q[12], sample_q, 1'b0};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      rows_i[k] = booth_row(digits_i[2*k +: 3], coef_i, 1'b0, k);
      rows_i[7 + k] = booth_row(digits_q[2*k +: 3], coef_q, 1'b1, k);
      rows_q[k] = booth_row(digits_i[2*k +: 3], coef_q, 1'b0, k);
      rows_q[7 + k] = booth_row(digits_q[2*k +: 3], coef_i, 1'b0, k);
    end
    rows_i[14] = '0;
    rows_i[15] = '0;
    rows_q[14] = '0;
    rows_q[15] = '0;
    for (int k = 0; k < 7; k++) begin
      rows_i[14] = rows_i[14] | booth_carry(digits_i[2*k + 2], 1'b0, k);
      rows_i[15] = rows_i[15] | booth_carry(digits_q[2*k + 2], 1'b1, k);
      rows_q[14] = rows_q[14] | booth_carry(digits_i[2*k + 2], 1'b0, k);
      rows_q[15] = rows_q[15] | booth_carry(digits_q[2*k + 2], 1'b0, k);
    end
  end

  // Stage 1: Booth rows reduced to eight
  // The last four carry-save levels sit in stage 2, because the Booth
  // select and four levels missed the slow corner by almost 2 ns.
  always_ff @(posedge clk) begin
    partial_i <= reduce_early(rows_i);
    partial_q <= reduce_early(rows_q);
  end

  // Stage 2: reduce to two rows
  always_ff @(posedge clk) begin
    final_i <= reduce_late(partial_i);
    final_q <= reduce_late(partial_q);
  end

  // Stage 3: carry-propagate add
  logic [29:0] total_i;
  logic [29:0] total_q;

  pcc_prefix_adder #(.WIDTH(30)) u_add_i (
    .a        (final_i[0]),
    .b        (final_i[1]),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  pcc_prefix_adder #(.WIDTH(30)) u_add_q (
    .a        (final_q[0]),
    .b        (final_q[1]),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  always_ff @(posedge clk) begin
    product_i <= total_i;
    product_q <= total_q;
  end

endmodule

// Block power monitor
module pcc_power_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] comp_i,
  input  logic [11:0] comp_q,
  input  logic        err_valid,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  // Only the position in the block is needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  err_idx,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]  block_tag,
  output logic [29:0] comp_power,
  output logic [29:0] clean_power
);

  // Steps after a cleaned sample leaves
  // The composite and cleaned registers hold for at least 30 cycles after err_valid, so the four
  // components go through one squarer, one a cycle.
  logic [4:0]  phase;
  logic        phase_clk;
  logic        first;
  logic        last;

  pcc_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (err_valid || phase != 5'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= {phase[3:0], err_valid};
    end
  end

  // Register the component to square
  // The squarer then starts at a register beside it and has the whole cycle, while the select and the
  // wires from the canceller have a cycle of their own. The first component is taken in the cycle of
  // err_valid, so the sums end in the same cycles as with no operand register.
  logic [11:0] pick;
  logic [11:0] operand;
  logic        operand_clk;

  always_comb begin
    if (err_valid) begin
      pick = comp_i;
    end else if (phase[0]) begin
      pick = comp_q;
    end else if (phase[1]) begin
      pick = err_i;
    end else begin
      pick = err_q;
    end
  end

  pcc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (err_valid || phase[0] || phase[1] || phase[2]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // Keep the sample's place in the block beside the sums
  // The canceller's index register lies far from here, and read directly it would sit ahead of the adder.
  always_ff @(posedge operand_clk) begin
    operand <= pick;
    if (err_valid) begin
      first <= err_idx[5:0] == 6'd0;
      last <= err_idx[5:0] == 6'd63;
    end
  end

  // Square one component a cycle
  logic [22:0] product;
  logic [22:0] square;
  logic        square_clk;

  assign product = 23'($signed(operand) * $signed(operand));

  pcc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (phase[0] || phase[1] || phase[2] || phase[3]),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= product;
  end

  // Add it to the block's sums
  // The first sample of a block loads its square, so a block cut by a core reset leaves nothing behind.
  logic [29:0] comp_sum;
  logic [29:0] clean_sum;
  logic [29:0] addend;
  logic [29:0] total;
  logic        comp_sum_clk;
  logic        clean_sum_clk;

  always_comb begin
    if ((phase[1] || phase[3]) && first) begin
      addend = 30'd0;
    end else if (phase[1] || phase[2]) begin
      addend = comp_sum;
    end else begin
      addend = clean_sum;
    end
  end

  assign total = addend + 30'(square);

  pcc_clock_gate u_comp_sum_gate (
    .clk         (clk),
    .enable      (phase[1] || phase[2]),
    .test_enable (scan_en),
    .gated_clk   (comp_sum_clk)
  );

  always_ff @(posedge comp_sum_clk) begin
    comp_sum <= total;
  end

  pcc_clock_gate u_clean_sum_gate (
    .clk         (clk),
    .enable      (phase[3] || phase[4]),
    .test_enable (scan_en),
    .gated_clk   (clean_sum_clk)
  );

  always_ff @(posedge clean_sum_clk) begin
    clean_sum <= total;
  end

  // Report both sums at the block's end
  // The block registers load in the cycle of the last cleaned square's addition, the cleaned sum from the
  // adder and the composite sum, which is whole two cycles before. The tag counts reported blocks 1, 2,
  // 3, 1, ... and reads 0 until the first block after a core reset. The registers of each sum have a
  // clock gate of their own, as the running sums do, so that each gate's tree stays as shallow as theirs.
  logic block_comp_clk;
  logic block_clean_clk;

  pcc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      ((phase[4] && last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_comp_clk)
  );

  always_ff @(posedge block_comp_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_tag <= 2'd0;
      comp_power <= 30'd0;
    end else begin
      block_tag <= block_tag == 2'd3 ? 2'd1 : block_tag + 2'd1;
      comp_power <= comp_sum;
    end
  end

  pcc_clock_gate u_block_clean_gate (
    .clk         (clk),
    .enable      ((phase[4] && last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clean_clk)
  );

  always_ff @(posedge block_clean_clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_power <= 30'd0;
    end else begin
      clean_power <= total;
    end
  end

endmodule

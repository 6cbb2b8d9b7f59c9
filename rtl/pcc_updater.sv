// Coefficient updater
module pcc_updater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  slot_cycle,
  input  logic        block_start_next,
  input  logic [9:0]  take_idx,
  input  logic        xd_valid,
  input  logic [12:0] xd_i,
  input  logic [12:0] xd_q,
  input  logic [9:0]  xd_idx,
  input  logic        adapt,
  input  logic [1:0]  set_reg,
  input  logic [15:0] mu,
  input  logic [23:0] eps,
  input  logic [30:0] power_floor,
  input  logic        grad0_valid,
  input  logic [4:0]  grad0_tap,
  input  logic [3:0]  grad0_block,
  input  logic        grad0_block_valid,
  input  logic [31:0] grad0_i,
  input  logic [31:0] grad0_q,
  input  logic        grad1_valid,
  input  logic [4:0]  grad1_tap,
  input  logic [3:0]  grad1_block,
  input  logic        grad1_block_valid,
  input  logic [31:0] grad1_i,
  input  logic [31:0] grad1_q,
  output logic        delta0_valid,
  output logic [1:0]  delta0_lane,
  output logic [4:0]  delta0_tap,
  output logic [1:0]  delta0_set,
  output logic [16:0] delta0_i,
  output logic [16:0] delta0_q,
  output logic        delta1_valid,
  output logic [1:0]  delta1_lane,
  output logic [4:0]  delta1_tap,
  output logic [1:0]  delta1_set,
  output logic [16:0] delta1_i,
  output logic [16:0] delta1_q
);

  localparam logic [4:0] CALC_POWER = 5'd1;
  localparam logic [4:0] CALC_ENERGY = 5'd2;
  localparam logic [4:0] CALC_ZEROS = 5'd3;
  localparam logic [4:0] CALC_NORMALISE = 5'd4;
  localparam logic [4:0] CALC_DIVIDE_LAST = 5'd20;
  localparam logic [4:0] CALC_RATIO = 5'd21;
  localparam logic [4:0] CALC_STEP = 5'd22;

  function automatic logic [4:0] leading_zeros(input logic [30:0] value);
    logic [4:0] count;
    count = 5'd31;
    for (int k = 0; k < 31; k++) begin
      if (value[k]) begin
        count = 5'(30 - k);
      end
    end
    return count;
  endfunction

  // Block parameters
  logic        block_valid;
  logic        previous_valid;
  logic [3:0]  block_index;
  logic        block_adapt;
  logic [1:0]  block_set;
  logic [1:0]  previous_set;
  logic [15:0] block_mu;
  logic [23:0] block_eps;
  logic [30:0] block_floor;
  logic        block_clk;

  pcc_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_start_next),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_index <= take_idx[9:6];
    block_adapt <= adapt;
    block_set <= set_reg;
    previous_set <= block_set;
    block_mu <= mu;
    block_eps <= eps;
    block_floor <= power_floor;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (block_start_next) begin
      block_valid <= 1'b1;
      previous_valid <= block_valid;
    end
  end

  // Stage S1: squares over the low seven and high six bits
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic               s1_block_end;
  logic signed [20:0] square_i_low;
  logic signed [18:0] square_i_high;
  logic signed [20:0] square_q_low;
  logic signed [18:0] square_q_high;
  logic               s1_clk;

  pcc_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (xd_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    square_i_low <= $signed(xd_i) * $signed({1'b0, xd_i[6:0]});
    square_i_high <= $signed(xd_i) * $signed(xd_i[12:7]);
    square_q_low <= $signed(xd_q) * $signed({1'b0, xd_q[6:0]});
    square_q_high <= $signed(xd_q) * $signed(xd_q[12:7]);
    s1_first <= (xd_idx[4:0] == 5'd0);
    s1_last <= (xd_idx[4:0] == 5'd31);
    s1_block_end <= (xd_idx[5:0] == 6'd63);
  end

  // Stage S2: sample power
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_block_end;
  logic [25:0] s2_power;
  logic        s2_clk;

  pcc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_power <= 26'((27'(square_i_high) <<< 7) + 27'(square_i_low)
                    + (27'(square_q_high) <<< 7) + 27'(square_q_low));
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_block_end <= s1_block_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= xd_valid;
      s2_valid <= s1_valid;
    end
  end

  // Quarter sums
  // The nine quarters start at zero, so quarters before sample 0 read as
  // zero. Entry 0 is the newest complete quarter.
  logic [28:0] quarter_sum;
  logic [28:0] quarter_sum_next;
  logic [28:0] quarter [9];
  logic        sum_clk;
  logic        quarter_clk;

  assign quarter_sum_next = (s2_first ? 29'd0 : quarter_sum) + 29'(s2_power);

  pcc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    quarter_sum <= quarter_sum_next;
  end

  pcc_clock_gate u_gate_quarter (
    .clk         (clk),
    .enable      (s2_valid && s2_last),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        quarter[k] <= 29'd0;
      end
    end else begin
      quarter[0] <= quarter_sum_next;
      for (int k = 1; k < 9; k++) begin
        quarter[k] <= quarter[k - 1];
      end
    end
  end

  // Snapshot of block parameters at the last sample of a block
  // Take them when x_d of sample 64b+63 arrives, because the next block
  // can start while the step of this one is still being computed.
  logic [3:0]  snap_block;
  logic        snap_adapt;
  logic [15:0] snap_mu;
  logic [23:0] snap_eps;
  logic [30:0] snap_floor;
  logic        snap_clk;

  pcc_clock_gate u_gate_snap (
    .clk         (clk),
    .enable      (xd_valid && (xd_idx[5:0] == 6'd63)),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_block <= xd_idx[9:6];
    snap_adapt <= block_adapt;
    snap_mu <= block_mu;
    snap_eps <= (block_eps < 24'd4096) ? 24'd4096 : block_eps;
    snap_floor <= block_floor;
  end

  // Step sequence
  logic [4:0] calc_step;
  logic       result_ready;
  logic [3:0] result_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_step <= 5'd0;
      result_ready <= 1'b0;
    end else begin
      if (s2_valid && s2_block_end) begin
        calc_step <= CALC_POWER;
      end else if (calc_step == CALC_STEP) begin
        calc_step <= 5'd0;
      end else if (calc_step != 5'd0) begin
        calc_step <= calc_step + 5'd1;
      end
      if (calc_step == CALC_POWER) begin
        result_ready <= 1'b0;
      end else if (calc_step == CALC_STEP) begin
        result_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (calc_step == CALC_STEP) begin
      result_block <= snap_block;
    end
  end

  // Stage clocks shared by both engines
  logic power_clk;
  logic energy_clk;
  logic normalise_clk;
  logic divide_clk;
  logic ratio_clk;
  logic step_clk;

  pcc_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (calc_step == CALC_POWER),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  pcc_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (calc_step == CALC_ENERGY),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  pcc_clock_gate u_gate_normalise (
    .clk         (clk),
    .enable      (calc_step == CALC_NORMALISE),
    .test_enable (scan_en),
    .gated_clk   (normalise_clk)
  );

  pcc_clock_gate u_gate_divide (
    .clk         (clk),
    .enable      ((calc_step >= CALC_NORMALISE) && (calc_step <= CALC_DIVIDE_LAST)),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  pcc_clock_gate u_gate_ratio (
    .clk         (clk),
    .enable      (calc_step == CALC_RATIO),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  pcc_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (calc_step == CALC_STEP),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Engine inputs
  logic        grad_valid [2];
  logic [4:0]  grad_tap [2];
  logic [3:0]  grad_block [2];
  logic        grad_block_valid [2];
  logic [31:0] grad_i [2];
  logic [31:0] grad_q [2];

  assign grad_valid[0] = grad0_valid;
  assign grad_tap[0] = grad0_tap;
  assign grad_block[0] = grad0_block;
  assign grad_block_valid[0] = grad0_block_valid;
  assign grad_i[0] = grad0_i;
  assign grad_q[0] = grad0_q;
  assign grad_valid[1] = grad1_valid;
  assign grad_tap[1] = grad1_tap;
  assign grad_block[1] = grad1_block;
  assign grad_block_valid[1] = grad1_block_valid;
  assign grad_i[1] = grad1_i;
  assign grad_q[1] = grad1_q;

  // Delta outputs
  logic        delta_valid [2];
  logic [1:0]  delta_lane [2];
  logic [4:0]  delta_tap [2];
  logic [1:0]  delta_set [2];
  logic [16:0] delta_i [2];
  logic [16:0] delta_q [2];

  assign delta0_valid = delta_valid[0];
  assign delta0_lane = delta_lane[0];
  assign delta0_tap = delta_tap[0];
  assign delta0_set = delta_set[0];
  assign delta0_i = delta_i[0];
  assign delta0_q = delta_q[0];
  assign delta1_valid = delta_valid[1];
  assign delta1_lane = delta_lane[1];
  assign delta1_tap = delta_tap[1];
  assign delta1_set = delta_set[1];
  assign delta1_i = delta_i[1];
  assign delta1_q = delta_q[1];

  logic readout_busy [2];

  for (genvar e = 0; e < 2; e++) begin : g_engine

    // Power of the lane's regressors
    localparam logic LANE_GROUP = e[0];

    logic [3:0]  lane;
    logic [29:0] power;
    logic [30:0] energy;
    logic        allowed;
    logic [4:0]  zeros;
    logic [30:0] divisor;
    logic [30:0] remainder;
    logic [15:0] quotient;
    logic        trial_fits;
    logic [30:0] difference;
    logic [23:0] ratio_low;
    logic [23:0] ratio_high;
    logic [15:0] step;

    assign lane = {1'b0, LANE_GROUP, snap_block[1:0]};

    always_ff @(posedge power_clk) begin
      power <= 30'(quarter[lane]) + 30'(quarter[lane + 4'd1]);
    end

    // Energy and the update permission
    always_ff @(posedge energy_clk) begin
      energy <= 31'(power) + 31'(snap_eps);
      allowed <= snap_adapt && (31'(power) >= snap_floor);
    end

    // Normalisation
    always_ff @(posedge clk) begin
      if (calc_step == CALC_ZEROS) begin
        zeros <= leading_zeros(energy);
      end
    end

    always_ff @(posedge normalise_clk) begin
      divisor <= energy << zeros;
    end

    // Reciprocal, one quotient bit per cycle
    // The dividend 2^46 - 1 has only ones, so every step shifts in a one.
    assign trial_fits = ({remainder, 1'b1} >= {1'b0, divisor});
    assign difference = 31'({remainder, 1'b1} - {1'b0, divisor});

    always_ff @(posedge divide_clk) begin
      if (calc_step == CALC_NORMALISE) begin
        remainder <= 31'h3FFF_FFFF;
      end else if (trial_fits) begin
        remainder <= difference;
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= {remainder[29:0], 1'b1};
        quotient <= {quotient[14:0], 1'b0};
      end
    end

    // Step
    always_ff @(posedge ratio_clk) begin
      ratio_low <= snap_mu * quotient[7:0];
      ratio_high <= snap_mu * quotient[15:8];
    end

    always_ff @(posedge step_clk) begin
      step <= 16'(((32'(ratio_high) << 8) + 32'(ratio_low)) >> 16);
    end

    // Readout decision at the first tap
    logic       readout_write;
    logic [1:0] readout_lane;
    logic [1:0] readout_set;
    logic       readout_start;

    assign readout_start = grad_valid[e] && (grad_tap[e] == 5'd31);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        readout_write <= 1'b0;
      end else if (readout_start) begin
        readout_write <= grad_block_valid[e] && previous_valid && allowed
                         && (previous_set == block_set);
      end
    end

    always_ff @(posedge clk) begin
      if (readout_start) begin
        readout_lane <= grad_block[e][1:0];
        readout_set <= block_set;
      end
    end

    // Stage U0: gradient taken from the engine
    logic        u0_valid;
    logic [4:0]  u0_tap;
    logic [31:0] u0_i;
    logic [31:0] u0_q;
    logic        u0_clk;

    pcc_clock_gate u_gate_u0 (
      .clk         (clk),
      .enable      (grad_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (u0_clk)
    );

    always_ff @(posedge u0_clk) begin
      u0_i <= grad_i[e];
      u0_q <= grad_q[e];
    end

    // Stage U1: step times each byte of the gradient
    logic               u1_valid;
    logic [4:0]         u1_tap;
    logic [23:0]        part_i0;
    logic [23:0]        part_i1;
    logic [23:0]        part_i2;
    logic signed [24:0] part_i3;
    logic [23:0]        part_q0;
    logic [23:0]        part_q1;
    logic [23:0]        part_q2;
    logic signed [24:0] part_q3;
    logic               u1_clk;

    pcc_clock_gate u_gate_u1 (
      .clk         (clk),
      .enable      (u0_valid),
      .test_enable (scan_en),
      .gated_clk   (u1_clk)
    );

    always_ff @(posedge u1_clk) begin
      part_i0 <= step * u0_i[7:0];
      part_i1 <= step * u0_i[15:8];
      part_i2 <= step * u0_i[23:16];
      part_i3 <= $signed({1'b0, step}) * $signed(u0_i[31:24]);
      part_q0 <= step * u0_q[7:0];
      part_q1 <= step * u0_q[15:8];
      part_q2 <= step * u0_q[23:16];
      part_q3 <= $signed({1'b0, step}) * $signed(u0_q[31:24]);
    end

    // Stage U2: low and high halves, with the rounding bit 2^(31 - z)
    logic               u2_valid;
    logic [4:0]         u2_tap;
    logic [32:0]        round_bit;
    logic [32:0]        low_i;
    logic signed [32:0] high_i;
    logic [32:0]        low_q;
    logic signed [32:0] high_q;
    logic               u2_clk;

    assign round_bit = 33'd1 << (5'd31 - zeros);

    pcc_clock_gate u_gate_u2 (
      .clk         (clk),
      .enable      (u1_valid),
      .test_enable (scan_en),
      .gated_clk   (u2_clk)
    );

    always_ff @(posedge u2_clk) begin
      low_i <= 33'(part_i0) + (33'(part_i1) << 8) + round_bit;
      high_i <= (33'(part_i3) <<< 8) + $signed(33'(part_i2));
      low_q <= 33'(part_q0) + (33'(part_q1) << 8) + round_bit;
      high_q <= (33'(part_q3) <<< 8) + $signed(33'(part_q2));
    end

    // Stage U3: full product without the 14 bits that every shift drops
    logic               u3_valid;
    logic [4:0]         u3_tap;
    logic signed [34:0] full_i;
    logic signed [34:0] full_q;
    logic               u3_clk;

    pcc_clock_gate u_gate_u3 (
      .clk         (clk),
      .enable      (u2_valid),
      .test_enable (scan_en),
      .gated_clk   (u3_clk)
    );

    always_ff @(posedge u3_clk) begin
      full_i <= 35'(($signed(49'(low_i)) + (49'(high_i) <<< 16)) >>> 14);
      full_q <= 35'(($signed(49'(low_q)) + (49'(high_q) <<< 16)) >>> 14);
    end

    // Stage U4: shift by the remaining 18 - z and clamp
    logic signed [34:0] shifted_i;
    logic signed [34:0] shifted_q;
    logic [4:0]         shift;
    logic               u4_clk;

    assign shift = 5'd18 - zeros;
    assign shifted_i = full_i >>> shift;
    assign shifted_q = full_q >>> shift;

    pcc_clock_gate u_gate_u4 (
      .clk         (clk),
      .enable      (u3_valid),
      .test_enable (scan_en),
      .gated_clk   (u4_clk)
    );

    logic [16:0] clamped_i;
    logic [16:0] clamped_q;

    always_ff @(posedge u4_clk) begin
      if (shifted_i > 35'sd65535) begin
        clamped_i <= 17'h0FFFF;
      end else if (shifted_i < -35'sd65536) begin
        clamped_i <= 17'h10000;
      end else begin
        clamped_i <= shifted_i[16:0];
      end
      if (shifted_q > 35'sd65535) begin
        clamped_q <= 17'h0FFFF;
      end else if (shifted_q < -35'sd65536) begin
        clamped_q <= 17'h10000;
      end else begin
        clamped_q <= shifted_q[16:0];
      end
    end

    assign delta_i[e] = clamped_i;
    assign delta_q[e] = clamped_q;

    // Pipeline control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        u0_valid <= 1'b0;
        u1_valid <= 1'b0;
        u2_valid <= 1'b0;
        u3_valid <= 1'b0;
        delta_valid[e] <= 1'b0;
      end else begin
        u0_valid <= grad_valid[e];
        u1_valid <= u0_valid;
        u2_valid <= u1_valid;
        u3_valid <= u2_valid;
        delta_valid[e] <= u3_valid && readout_write;
      end
    end

    always_ff @(posedge clk) begin
      u0_tap <= grad_tap[e];
      u1_tap <= u0_tap;
      u2_tap <= u1_tap;
      u3_tap <= u2_tap;
      delta_tap[e] <= u3_tap;
    end

    assign delta_lane[e] = readout_lane;
    assign delta_set[e] = readout_set;
    assign readout_busy[e] = grad_valid[e] || u0_valid || u1_valid || u2_valid || u3_valid;

    // Check the step and the lane timing
    /* verilator lint_off SYNCASYNCNET */
    step_ready: assert property (@(posedge clk) disable iff (!rst_n)
      readout_start && grad_block_valid[e] |-> result_ready && (result_block == grad_block[e]))
    else $error("engine %0d: step of block %0d not ready at its readout", e, grad_block[e]);

    readout_in_next_block: assert property (@(posedge clk) disable iff (!rst_n)
      readout_start && grad_block_valid[e] |-> block_valid && (block_index == grad_block[e] + 4'd1))
    else $error("engine %0d: block %0d read out outside the next block", e, grad_block[e]);

    delta_meets_fetch: assert property (@(posedge clk) disable iff (!rst_n)
      u3_valid |-> slot_cycle == 5'(5'd31 - u3_tap))
    else $error("engine %0d: delta of tap %0d misses the lane fetch", e, u3_tap);

    energy_floor: assert property (@(posedge clk) disable iff (!rst_n)
      calc_step == CALC_NORMALISE |-> zeros <= 5'd18)
    else $error("engine %0d: energy below 4096", e);
    /* verilator lint_on SYNCASYNCNET */
  end

  // Check the sample stream and the step schedule
  // The checks read the reset only to stay quiet while it is asserted.
  /* verilator lint_off SYNCASYNCNET */
  sample_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    xd_valid |-> ($signed(xd_i) <= 13'sd2563) && ($signed(xd_i) >= -13'sd2563)
                 && ($signed(xd_q) <= 13'sd2563) && ($signed(xd_q) >= -13'sd2563))
  else $error("updater: x_d sample %0d out of range", xd_idx);

  block_end_in_block: assert property (@(posedge clk) disable iff (!rst_n)
    xd_valid && (xd_idx[5:0] == 6'd63) |-> block_valid && (block_index == xd_idx[9:6]))
  else $error("updater: x_d sample %0d outside its block", xd_idx);

  block_start_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    block_start_next |-> take_idx[5:0] == 6'd0)
  else $error("updater: block start at sample %0d", take_idx);

  step_held_in_readout: assert property (@(posedge clk) disable iff (!rst_n)
    calc_step == CALC_ZEROS |-> !readout_busy[0] && !readout_busy[1])
  else $error("updater: step changes during a readout");
  /* verilator lint_on SYNCASYNCNET */

endmodule

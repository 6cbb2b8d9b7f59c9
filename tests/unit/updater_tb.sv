// Updater testbench
module updater_tb;

  localparam int BLOCKS = 160;
  localparam int SAMPLES = 64 * BLOCKS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // Stimulus
  logic [4:0]  slot_cycle;
  logic        block_start_next;
  logic [9:0]  take_idx;
  logic        xd_valid;
  logic [12:0] xd_i;
  logic [12:0] xd_q;
  logic [9:0]  xd_idx;
  logic        adapt;
  logic [1:0]  set_reg;
  logic [15:0] mu;
  logic [23:0] eps;
  logic [30:0] power_floor;
  logic        grad_valid;
  logic [4:0]  grad_tap;
  logic [3:0]  grad_block;
  logic        grad_block_valid;
  logic [31:0] grad_i [2];
  logic [31:0] grad_q [2];

  logic        delta_valid [2];
  logic [1:0]  delta_lane [2];
  logic [4:0]  delta_tap [2];
  logic [1:0]  delta_set [2];
  logic [16:0] delta_i [2];
  logic [16:0] delta_q [2];

  pcc_updater u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle),
    .block_start_next  (block_start_next),
    .take_idx          (take_idx),
    .xd_valid          (xd_valid),
    .xd_i              (xd_i),
    .xd_q              (xd_q),
    .xd_idx            (xd_idx),
    .adapt             (adapt),
    .set_reg           (set_reg),
    .mu                (mu),
    .eps               (eps),
    .power_floor       (power_floor),
    .grad0_valid       (grad_valid),
    .grad0_tap         (grad_tap),
    .grad0_block       (grad_block),
    .grad0_block_valid (grad_block_valid),
    .grad0_i           (grad_i[0]),
    .grad0_q           (grad_q[0]),
    .grad1_valid       (grad_valid),
    .grad1_tap         (grad_tap),
    .grad1_block       (grad_block),
    .grad1_block_valid (grad_block_valid),
    .grad1_i           (grad_i[1]),
    .grad1_q           (grad_q[1]),
    .delta0_valid      (delta_valid[0]),
    .delta0_lane       (delta_lane[0]),
    .delta0_tap        (delta_tap[0]),
    .delta0_set        (delta_set[0]),
    .delta0_i          (delta_i[0]),
    .delta0_q          (delta_q[0]),
    .delta1_valid      (delta_valid[1]),
    .delta1_lane       (delta_lane[1]),
    .delta1_tap        (delta_tap[1]),
    .delta1_set        (delta_set[1]),
    .delta1_i          (delta_i[1]),
    .delta1_q          (delta_q[1])
  );

  // Reference state
  int x_i [SAMPLES];
  int x_q [SAMPLES];
  bit     block_adapt [BLOCKS + 1];
  int     block_set [BLOCKS + 1];
  longint block_mu [BLOCKS + 1];
  longint block_eps [BLOCKS + 1];
  longint block_floor [BLOCKS + 1];
  logic [31:0] gradient [2][2][32];

  int now;
  int taken;
  int take_sample;
  int take_cycle;
  int amplitude;
  int readout_block;
  int readout_start;
  int errors;
  int checked_taps;
  int written_taps;
  int skipped_blocks;
  int clamped_taps;
  bit running;

  function automatic longint quarter_sum(int q);
    longint sum;
    sum = 0;
    if (q >= 0) begin
      for (int n = 32 * q; n < 32 * q + 32; n++) begin
        sum += longint'(x_i[n]) * x_i[n] + longint'(x_q[n]) * x_q[n];
      end
    end
    return sum;
  endfunction

  function automatic longint block_power(int engine, int block);
    int lane;
    lane = 4 * engine + (block % 4);
    return quarter_sum(2 * block - lane) + quarter_sum(2 * block + 1 - lane);
  endfunction

  function automatic int leading_zeros(longint value);
    int count;
    count = 31;
    for (int k = 0; k < 31; k++) begin
      if (value[k]) begin
        count = 30 - k;
      end
    end
    return count;
  endfunction

  // Step arithmetic as the specification writes it
  function automatic void step_of(int engine, int block, output longint power, output int zeros,
                                  output longint ratio, output longint step);
    longint energy;
    power = block_power(engine, block);
    energy = power + ((block_eps[block] > 4096) ? block_eps[block] : 4096);
    zeros = leading_zeros(energy);
    ratio = ((64'sd1 <<< 46) - 1) / (energy <<< zeros);
    step = (block_mu[block] * ratio) >>> 16;
  endfunction

  function automatic longint delta_of(longint step, int zeros, longint value);
    longint delta;
    delta = (step * value + (64'sd1 <<< (31 - zeros))) >>> (32 - zeros);
    if (delta > 65535) begin
      delta = 65535;
    end else if (delta < -65536) begin
      delta = -65536;
    end
    return delta;
  endfunction

  function automatic int random_sample(int limit);
    if (limit == 0) begin
      return 0;
    end
    case ($urandom_range(0, 9))
      0: return limit;
      1: return -limit;
      default: return int'($urandom_range(0, 2 * limit)) - limit;
    endcase
  endfunction

  function automatic logic [31:0] random_gradient();
    int bits;
    logic [31:0] value;
    bits = $urandom_range(1, 32);
    value = $urandom;
    if (bits < 32) begin
      value = 32'($signed(value) >>> (32 - bits));
    end
    return value;
  endfunction

  function automatic int pick_amplitude();
    case ($urandom_range(0, 7))
      0: return 0;
      1: return 3;
      2: return 40;
      3: return 300;
      4: return 1200;
      default: return 2563;
    endcase
  endfunction

  // Check one delta against the reference
  task automatic check_delta(int engine, int block, int tap);
    longint power;
    longint ratio;
    longint step;
    int zeros;
    bit write;
    longint want_i;
    longint want_q;
    write = (block >= 0) && block_adapt[block] && (block_set[block] == block_set[block + 1]);
    if (block >= 0) begin
      step_of(engine, block, power, zeros, ratio, step);
      write = write && (power >= block_floor[block]);
      want_i = delta_of(step, zeros, longint'($signed(gradient[engine][0][tap])));
      want_q = delta_of(step, zeros, longint'($signed(gradient[engine][1][tap])));
    end
    if (delta_valid[engine] != write) begin
      $error("engine %0d block %0d tap %0d: delta valid %0d, want %0d", engine, block, tap,
             delta_valid[engine], write);
      errors++;
    end else if (write) begin
      if ((delta_tap[engine] != 5'(tap)) || (delta_lane[engine] != 2'(block % 4))
          || (delta_set[engine] != 2'(block_set[block + 1]))
          || (longint'($signed(delta_i[engine])) != want_i) || (longint'($signed(delta_q[engine])) != want_q)) begin
        $error("engine %0d block %0d tap %0d: got tap %0d lane %0d set %0d delta %0d %0d, want %0d %0d",
               engine, block, tap, delta_tap[engine], delta_lane[engine], delta_set[engine],
               $signed(delta_i[engine]), $signed(delta_q[engine]), want_i, want_q);
        errors++;
      end
      written_taps++;
      if ((want_i == 65535) || (want_i == -65536) || (want_q == 65535) || (want_q == -65536)) begin
        clamped_taps++;
      end
    end
    checked_taps++;
  endtask

  // Check the power, reciprocal and step at the start of a readout
  task automatic check_step(int engine, int block);
    longint power;
    longint ratio;
    longint step;
    int zeros;
    step_of(engine, block, power, zeros, ratio, step);
    if (engine == 0) begin
      if ((u_dut.g_engine[0].power != 30'(power)) || (u_dut.g_engine[0].zeros != 5'(zeros))
          || (u_dut.g_engine[0].quotient != 16'(ratio)) || (u_dut.g_engine[0].step != 16'(step))) begin
        $error("engine 0 block %0d: power %0d zeros %0d R %0d step %0d, want %0d %0d %0d %0d", block,
               u_dut.g_engine[0].power, u_dut.g_engine[0].zeros, u_dut.g_engine[0].quotient,
               u_dut.g_engine[0].step, power, zeros, ratio, step);
        errors++;
      end
    end else begin
      if ((u_dut.g_engine[1].power != 30'(power)) || (u_dut.g_engine[1].zeros != 5'(zeros))
          || (u_dut.g_engine[1].quotient != 16'(ratio)) || (u_dut.g_engine[1].step != 16'(step))) begin
        $error("engine 1 block %0d: power %0d zeros %0d R %0d step %0d, want %0d %0d %0d %0d", block,
               u_dut.g_engine[1].power, u_dut.g_engine[1].zeros, u_dut.g_engine[1].quotient,
               u_dut.g_engine[1].step, power, zeros, ratio, step);
        errors++;
      end
    end
  endtask

  // Drive the sequencer, the fine delay, the registers and the engines
  always @(posedge clk) begin
    int offset;
    xd_valid <= 1'b0;
    block_start_next <= 1'b0;
    grad_valid <= 1'b0;
    if (!rst_n || !running) begin
      now = 0;
      slot_cycle <= 5'd0;
    end else begin
      now++;
      slot_cycle <= 5'(now);

      // Check the deltas of the readout in flight
      offset = now - 1 - readout_start - 5;
      if ((offset >= 0) && (offset < 32)) begin
        for (int e = 0; e < 2; e++) begin
          check_delta(e, readout_block, 31 - offset);
        end
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (delta_valid[e]) begin
            $error("engine %0d: delta outside a readout", e);
            errors++;
          end
        end
      end

      // Change the registers now and then inside a slot
      if ((now % 32 == 9) && ($urandom_range(0, 5) == 0)) begin
        adapt <= ($urandom_range(0, 5) != 0);
        if ($urandom_range(0, 3) == 0) begin
          set_reg <= 2'($urandom_range(0, 3));
        end
        mu <= ($urandom_range(0, 3) == 0) ? 16'hFFFF : 16'($urandom);
        eps <= ($urandom_range(0, 2) == 0) ? 24'($urandom_range(0, 5000)) : 24'($urandom);
        case ($urandom_range(0, 3))
          0: power_floor <= 31'd0;
          1: power_floor <= 31'($urandom_range(0, 1 << 20));
          2: power_floor <= 31'($urandom_range(0, 1 << 28));
          default: power_floor <= 31'h1_0000;
        endcase
      end

      // Decide the sample of the next slot
      if (now % 32 == 31) begin
        take_sample <= -1;
        if ((taken < SAMPLES) && ($urandom_range(0, 9) < 9)) begin
          take_sample <= taken;
          take_cycle <= $urandom_range(0, 27);
          take_idx <= 10'(taken);
          if (taken % 32 == 0) begin
            amplitude = pick_amplitude();
          end
          x_i[taken] = random_sample(amplitude);
          x_q[taken] = random_sample(amplitude);
          if (taken % 64 == 0) begin
            block_start_next <= 1'b1;
            block_adapt[taken / 64] = adapt;
            block_set[taken / 64] = int'(set_reg);
            block_mu[taken / 64] = longint'(mu);
            block_eps[taken / 64] = longint'(eps);
            block_floor[taken / 64] = longint'(power_floor);

            // Read out the previous block at the earliest slot or up to two later
            readout_block <= taken / 64 - 1;
            readout_start <= now + 1 + 32 + 28 + 32 * $urandom_range(0, 2);
          end
          taken <= taken + 1;
        end
      end

      // Deliver x_d before cycle 28
      if ((take_sample >= 0) && (now % 32 == take_cycle)) begin
        xd_valid <= 1'b1;
        xd_i <= 13'(x_i[take_sample]);
        xd_q <= 13'(x_q[take_sample]);
        xd_idx <= 10'(take_sample);
      end

      // Read out one tap per cycle, tap 31 first
      offset = now - readout_start;
      if ((offset >= 0) && (offset < 32)) begin
        if ((offset == 0) && (readout_block >= 0)) begin
          check_step(0, readout_block);
          check_step(1, readout_block);
        end
        grad_valid <= 1'b1;
        grad_tap <= 5'(31 - offset);
        grad_block <= 4'(readout_block);
        grad_block_valid <= (readout_block >= 0);
        for (int e = 0; e < 2; e++) begin
          gradient[e][0][31 - offset] = random_gradient();
          gradient[e][1][31 - offset] = random_gradient();
          grad_i[e] <= gradient[e][0][31 - offset];
          grad_q[e] <= gradient[e][1][31 - offset];
        end
        if ((offset == 31) && (readout_block % 16 == 15)) begin
          $display("block %0d read out, %0d taps written", readout_block, written_taps);
        end
      end
    end
  end

  // Count blocks that the rules leave unwritten
  always @(posedge clk) begin
    if (rst_n && running && grad_valid && (grad_tap == 5'd31) && grad_block_valid) begin
      if (!(block_adapt[readout_block] && (block_set[readout_block] == block_set[readout_block + 1])
            && (block_power(0, readout_block) >= block_floor[readout_block]))) begin
        skipped_blocks++;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checked_taps = 0;
    written_taps = 0;
    skipped_blocks = 0;
    clamped_taps = 0;
    taken = 0;
    take_sample = -1;
    readout_block = -1;
    readout_start = -1000;
    running = 1'b0;
    adapt = 1'b1;
    set_reg = 2'd0;
    mu = 16'h4000;
    eps = 24'h1000;
    power_floor = 31'h1_0000;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    $display("updater_tb: %0d blocks", BLOCKS);
    wait (taken == SAMPLES);
    repeat (200) @(posedge clk);
    $display("updater_tb: %0d taps checked, %0d written, %0d clamped, %0d blocks skipped by rule",
             checked_taps, written_taps, clamped_taps, skipped_blocks);
    if ((written_taps < 1000) || (clamped_taps == 0) || (skipped_blocks == 0)) begin
      $error("too little coverage");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS updater_tb");
    end else begin
      $display("FAIL updater_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

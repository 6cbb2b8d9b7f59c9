// Gradient engine testbench
module engine_tb;

  localparam int SAMPLES = 1400;
  localparam int PHASES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // Stimulus
  logic [4:0]  slot_cycle;
  logic        xd_valid;
  logic [12:0] xd_i;
  logic [12:0] xd_q;
  logic [9:0]  xd_idx;
  logic        err_valid;
  logic [11:0] err_i;
  logic [11:0] err_q;
  logic [9:0]  err_idx;
  logic        err_idx_hi;

  logic        grad_valid [2];
  logic [4:0]  grad_tap [2];
  logic [3:0]  grad_block [2];
  logic        grad_block_valid [2];
  logic [31:0] grad_i [2];
  logic [31:0] grad_q [2];

  for (genvar e = 0; e < 2; e++) begin : g_dut
    pcc_gradient_engine #(
      .ENGINE (e)
    ) u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .slot_cycle       (slot_cycle),
      .xd_valid         (xd_valid),
      .xd_i             (xd_i),
      .xd_q             (xd_q),
      .xd_idx           (xd_idx),
      .err_valid        (err_valid),
      .err_i            (err_i),
      .err_q            (err_q),
      .err_idx          (err_idx),
      .err_idx_hi       (err_idx_hi),
      .grad_valid       (grad_valid[e]),
      .grad_tap         (grad_tap[e]),
      .grad_block       (grad_block[e]),
      .grad_block_valid (grad_block_valid[e]),
      .grad_i           (grad_i[e]),
      .grad_q           (grad_q[e])
    );
  end

  // Updater on the engines' outputs, for its timing checks
  logic        block_start_next;
  logic [9:0]  take_idx;
  logic        delta_valid [2];
  logic [1:0]  delta_lane [2];
  logic [4:0]  delta_tap [2];
  logic [1:0]  delta_set [2];
  logic [16:0] delta_i [2];
  logic [16:0] delta_q [2];
  int          deltas [2];

  pcc_updater u_updater (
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
    .adapt             (1'b1),
    .set_reg           (2'd1),
    .mu                (16'h2000),
    .eps               (24'h1000),
    .power_floor       (31'd0),
    .grad0_valid       (grad_valid[0]),
    .grad0_tap         (grad_tap[0]),
    .grad0_block       (grad_block[0]),
    .grad0_block_valid (grad_block_valid[0]),
    .grad0_i           (grad_i[0]),
    .grad0_q           (grad_q[0]),
    .grad1_valid       (grad_valid[1]),
    .grad1_tap         (grad_tap[1]),
    .grad1_block       (grad_block[1]),
    .grad1_block_valid (grad_block_valid[1]),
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

  // Count deltas and check their lane timing
  for (genvar e = 0; e < 2; e++) begin : g_delta
    always @(posedge clk) begin
      if (rst_n && running && delta_valid[e]) begin
        if (slot_cycle != 5'(32 - int'(delta_tap[e]))) begin
          $error("engine %0d: delta of tap %0d in slot cycle %0d", e, delta_tap[e], slot_cycle);
          errors++;
        end
        deltas[e]++;
      end
    end
  end

  // Reference streams
  int x_i [SAMPLES];
  int x_q [SAMPLES];
  int e_i [SAMPLES];
  int e_q [SAMPLES];
  int slot_end [SAMPLES];

  int cycle;
  int taken;
  int sent;
  int last_error;
  int before_last_error;
  int take_slot;
  int take_cycle;
  int readouts [2];
  int expected_tap [2];
  int checked [2];
  int errors;
  bit running;

  function automatic int random_sample(int limit);
    int value;
    case ($urandom_range(0, 9))
      0: value = limit;
      1: value = -limit;
      default: value = int'($urandom_range(0, 2 * limit)) - limit;
    endcase
    return value;
  endfunction

  function automatic longint expected_gradient(int engine, int block, int tap, bit imaginary);
    longint sum;
    int lane;
    int j;
    sum = 0;
    lane = 4 * engine + (block % 4);
    for (int n = 64 * block; n < 64 * block + 64; n++) begin
      j = n - 32 * lane - tap;
      if (j >= 0) begin
        if (imaginary) begin
          sum += longint'(e_q[n]) * x_i[j] - longint'(e_i[n]) * x_q[j];
        end else begin
          sum += longint'(e_i[n]) * x_i[j] + longint'(e_q[n]) * x_q[j];
        end
      end
    end
    return sum;
  endfunction

  // Drive one phase of traffic
  always @(posedge clk) begin
    xd_valid <= 1'b0;
    err_valid <= 1'b0;
    block_start_next <= 1'b0;
    if (!rst_n || !running) begin
      slot_cycle <= 5'd0;
      cycle <= 0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
      cycle <= cycle + 1;

      // Take a sample while fewer than two wait for their composite
      if (slot_cycle == 5'd31) begin
        take_slot <= -1;
        if ((taken < SAMPLES) && (taken - sent < 2) && ($urandom_range(0, 9) < 8)) begin
          take_slot <= taken;
          take_idx <= 10'(taken);
          block_start_next <= (taken % 64 == 0);
          take_cycle <= $urandom_range(0, 27);
          x_i[taken] = random_sample(2563);
          x_q[taken] = random_sample(2563);
          slot_end[taken] = cycle + 33;
          taken <= taken + 1;
        end
      end

      // Deliver x_d before cycle 28
      if ((take_slot >= 0) && (slot_cycle == 5'(take_cycle))) begin
        xd_valid <= 1'b1;
        xd_i <= 13'(x_i[take_slot]);
        xd_q <= 13'(x_q[take_slot]);
        xd_idx <= 10'(take_slot);
      end

      // Send errors at least 32 cycles apart, now and then a second one
      // soon after, as a held cleaned output would
      if ((sent < taken) && (take_slot != sent) && (cycle >= slot_end[sent] + 11)
          && (cycle - before_last_error >= 34)
          && ((cycle - last_error >= 32)
              || ((cycle - last_error >= 2) && ($urandom_range(0, 19) == 0)))
          && ($urandom_range(0, 3) == 0)) begin
        e_i[sent] = random_sample(2047);
        e_q[sent] = random_sample(2047);
        err_valid <= 1'b1;
        err_i <= 12'(e_i[sent]);
        err_q <= 12'(e_q[sent]);
        err_idx <= 10'(sent);
        err_idx_hi <= (sent >= 1024);
        before_last_error <= last_error;
        last_error <= cycle;
        sent <= sent + 1;
      end
    end
  end

  // Check every readout against a direct sum
  for (genvar e = 0; e < 2; e++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && running && grad_valid[e]) begin
        int block;
        longint want_i;
        longint want_q;
        block = readouts[e] - 1;
        if (grad_tap[e] != 5'(expected_tap[e])) begin
          $error("engine %0d: tap %0d where %0d was due", e, grad_tap[e], expected_tap[e]);
          errors++;
        end
        if (slot_cycle != 5'(27 - int'(grad_tap[e]))) begin
          $error("engine %0d: tap %0d read out in slot cycle %0d", e, grad_tap[e], slot_cycle);
          errors++;
        end
        if (grad_block_valid[e] != (block >= 0)) begin
          $error("engine %0d: block valid %0d for block %0d", e, grad_block_valid[e], block);
          errors++;
        end
        if (block >= 0) begin
          want_i = expected_gradient(e, block, int'(grad_tap[e]), 1'b0);
          want_q = expected_gradient(e, block, int'(grad_tap[e]), 1'b1);
          if ((grad_block[e] != 4'(block)) || (longint'($signed(grad_i[e])) != want_i)
              || (longint'($signed(grad_q[e])) != want_q)) begin
            $error("engine %0d block %0d tap %0d: got %0d %0d block %0d, want %0d %0d", e, block,
                   grad_tap[e], $signed(grad_i[e]), $signed(grad_q[e]), grad_block[e], want_i,
                   want_q);
            errors++;
          end
          checked[e]++;
        end
        if (expected_tap[e] == 0) begin
          expected_tap[e] = 31;
          readouts[e]++;
          if (readouts[e] % 4 == 0) begin
            $display("engine %0d: block %0d checked", e, block);
          end
        end else begin
          expected_tap[e]--;
        end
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
    running = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      taken = 0;
      sent = 0;
      last_error = -100;
      before_last_error = -100;
      take_slot = -1;
      for (int e = 0; e < 2; e++) begin
        deltas[e] = 0;
        readouts[e] = 0;
        expected_tap[e] = 31;
      end
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      running = 1'b1;
      $display("phase %0d: %0d samples", phase, SAMPLES);

      // End the first phase by a reset in mid-traffic
      if (phase == 0) begin
        wait (sent == SAMPLES - 37);
        repeat ($urandom_range(0, 31)) @(posedge clk);
      end else begin
        wait (sent == SAMPLES);
        repeat (200) @(posedge clk);
      end
      for (int e = 0; e < 2; e++) begin
        if (deltas[e] != 32 * (readouts[e] - 1)) begin
          $error("engine %0d: %0d deltas after %0d readouts", e, deltas[e], readouts[e]);
          errors++;
        end
      end
      rst_n = 1'b0;
      running = 1'b0;
      $display("phase %0d: %0d and %0d taps checked, %0d and %0d deltas", phase, checked[0],
               checked[1], deltas[0], deltas[1]);
      @(posedge clk);
    end
    if (checked[0] < 1000 || checked[1] < 1000) begin
      $error("too few taps checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS engine_tb");
    end else begin
      $display("FAIL engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

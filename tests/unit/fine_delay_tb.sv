// Fine delay unit test
`timescale 1ns / 1ps
module fine_delay_tb;

  localparam int NumSamples = 3000;
  localparam int NumRefs = NumSamples + 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [31:0] ref_tdata;
  logic        ref_tvalid;
  logic        ref_tready;
  logic        fd_ready;
  logic        comp_accept;
  logic [4:0]  slot_cycle;
  logic        take_next;
  logic        take;
  logic [9:0]  take_idx;
  logic        take_idx_hi;
  logic [9:0]  next_idx;
  logic        block_start_next;
  logic [1:0]  blk_set;
  logic        clearing;
  logic [7:0]  clear_addr;
  logic        delay_wr;
  logic [30:0] delay_wdata;
  logic [15:0] rate;
  logic [30:0] delay_now;
  logic        clamp_event;
  logic        xd_valid;
  logic [12:0] xd_i;
  logic [12:0] xd_q;
  logic [9:0]  xd_idx;
  logic        xd_idx_hi;

  int ref_i [NumRefs];
  int ref_q [NumRefs];
  int ref_accepted = 0;
  int taken = 0;
  int checked = 0;
  int errors = 0;
  int clamps_seen = 0;
  int clamps_expected = 0;
  int max_abs = 0;
  int accept_delay [$];

  // Model state
  longint model_delay = 0;
  int model_limit = -506;
  bit model_pending = 0;
  longint model_pending_value = 0;
  int expected_i [NumSamples];
  int expected_q [NumSamples];
  longint expected_delay [NumSamples];
  bit expected_clamp [NumSamples];

  always #5 clk = ~clk;

  pcc_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .fd_ready         (fd_ready),
    .comp_accept      (comp_accept),
    .set_reg          (2'd0),
    .slot_cycle       (slot_cycle),
    .take_next        (take_next),
    .take             (take),
    .take_idx         (take_idx),
    .take_idx_hi      (take_idx_hi),
    .next_idx         (next_idx),
    .block_start_next (block_start_next),
    .blk_set          (blk_set),
    .clearing         (clearing),
    .clear_addr       (clear_addr)
  );

  pcc_fine_delay dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_ref_tdata  (ref_tdata),
    .s_axis_ref_tvalid (ref_tvalid),
    .s_axis_ref_tready (ref_tready),
    .next_idx          (next_idx),
    .fd_ready          (fd_ready),
    .take              (take),
    .take_idx          (take_idx),
    .take_idx_hi       (take_idx_hi),
    .slot_cycle        (slot_cycle),
    .delay_wr          (delay_wr),
    .delay_wdata       (delay_wdata),
    .rate              (rate),
    .delay_now         (delay_now),
    .clamp_event       (clamp_event),
    .xd_valid          (xd_valid),
    .xd_i              (xd_i),
    .xd_q              (xd_q),
    .xd_idx            (xd_idx),
    .xd_idx_hi         (xd_idx_hi),
    .clearing          (clearing)
  );

  // Read the reference, zero before the first sample
  function automatic int ref_at(int index, bit q);
    if (index < 0) begin
      return 0;
    end
    return q ? ref_q[index] : ref_i[index];
  endfunction

  // Interpolate as the specification writes it
  function automatic int farrow(int p0, int p1, int p2, int p3, int f);
    int k1;
    int k2;
    int k3;
    int u2;
    int u1;
    int u0;
    k1 = p2 - p0;
    k2 = 2 * p0 - 5 * p1 + 4 * p2 - p3;
    k3 = -p0 + 3 * p1 - 3 * p2 + p3;
    u2 = k2 + ((k3 * f) >>> 10);
    u1 = k1 + ((u2 * f) >>> 10);
    u0 = (u1 * f + 1024) >>> 11;
    return p1 + u0;
  endfunction

  // Form D(n) and x_d[n] when the sample is taken
  task automatic model_take(int n);
    longint start;
    int imax;
    int i;
    int f;
    bit clamp;
    start = model_pending ? model_pending_value : model_delay + longint'($signed(rate));
    model_pending = 0;
    if (start < 0) begin
      start = 0;
    end
    imax = n - 2 - model_limit;
    if (imax > 440) begin
      imax = 440;
    end
    clamp = (start >> 22) > imax;
    if (clamp) begin
      start = longint'(imax) << 22;
    end
    model_delay = start;
    i = int'(start >> 22);
    f = int'((start >> 12) & 1023);
    if (n - i - 66 > model_limit) begin
      model_limit = n - i - 66;
    end
    expected_delay[n] = start;
    expected_clamp[n] = clamp;
    expected_i[n] = farrow(ref_at(n - i + 1, 0), ref_at(n - i, 0), ref_at(n - i - 1, 0), ref_at(n - i - 2, 0), f);
    expected_q[n] = farrow(ref_at(n - i + 1, 1), ref_at(n - i, 1), ref_at(n - i - 1, 1), ref_at(n - i - 2, 1), f);
  endtask

  // Write the delay register between samples
  task automatic write_delay(longint value);
    @(negedge clk);
    delay_wr = 1'b1;
    delay_wdata = 31'(value);
    model_pending = 1;
    model_pending_value = value;
    @(negedge clk);
    delay_wr = 1'b0;
  endtask

  // Wait until a given number of samples is taken
  task automatic wait_taken(int count);
    while (taken < count) begin
      @(posedge clk);
    end
    while (slot_cycle != 5'd10) begin
      @(posedge clk);
    end
  endtask

  // Make the reference: random, then a quarter-rate full-scale tone
  initial begin
    for (int r = 0; r < NumRefs; r++) begin
      if (r >= 1200 && r < 1500) begin
        ref_i[r] = (r % 4 == 0 || r % 4 == 3) ? -2048 : 2047;
        ref_q[r] = (r % 4 == 1 || r % 4 == 2) ? -2048 : 2047;
      end else begin
        ref_i[r] = int'($urandom_range(4095)) - 2048;
        ref_q[r] = int'($urandom_range(4095)) - 2048;
      end
    end
  end

  // Offer the reference always, so the hold-off sets the pace
  assign ref_tvalid = rst_n && ref_accepted < NumRefs;
  assign ref_tdata = {4'hA, 12'(ref_q[ref_accepted % NumRefs]), 4'h5, 12'(ref_i[ref_accepted % NumRefs])};

  always @(posedge clk) begin
    if (ref_tvalid && ref_tready) begin
      if (ref_accepted >= model_limit + 512) begin
        $error("reference %0d accepted past the hold-off limit %0d", ref_accepted, model_limit + 512);
        errors++;
      end

      ref_accepted <= ref_accepted + 1;
    end
  end

  // Follow the takes with the model
  always @(posedge clk) begin
    if (rst_n && take) begin
      if (int'(take_idx) != taken % 1024) begin
        $error("take index %0d, expected %0d", take_idx, taken % 1024);
        errors++;
      end
      if (ref_accepted < taken + 2) begin
        $error("sample %0d taken with only %0d references", taken, ref_accepted);
        errors++;
      end
      model_take(taken);
      accept_delay.push_back(40);
      taken <= taken + 1;
    end
  end

  // Accept a composite some time after each take
  always @(posedge clk) begin
    comp_accept <= 1'b0;
    if (accept_delay.size() > 0) begin
      if (accept_delay[0] == 0) begin
        void'(accept_delay.pop_front());
        comp_accept <= 1'b1;
      end else begin
        accept_delay[0] = accept_delay[0] - 1;
      end
    end
  end

  // Check every interpolated sample
  always @(posedge clk) begin
    if (clamp_event) begin
      clamps_seen++;
    end
    if (rst_n && xd_valid) begin
      if (slot_cycle >= 5'd28) begin
        $error("x_d of sample %0d late in cycle %0d", checked, slot_cycle);
        errors++;
      end
      if (int'(xd_idx) != checked % 1024 || xd_idx_hi != (checked >= 1024)) begin
        $error("x_d index %0d, expected %0d", xd_idx, checked);
        errors++;
      end
      if (longint'(delay_now) != expected_delay[checked]) begin
        $error("sample %0d delay %h, expected %h", checked, delay_now, expected_delay[checked]);
        errors++;
      end
      if (int'($signed(xd_i)) != expected_i[checked] || int'($signed(xd_q)) != expected_q[checked]) begin
        $error("sample %0d x_d (%0d, %0d), expected (%0d, %0d)", checked,
               $signed(xd_i), $signed(xd_q), expected_i[checked], expected_q[checked]);
        errors++;
      end
      if (expected_clamp[checked]) begin
        clamps_expected++;
      end
      if (expected_i[checked] > max_abs) begin
        max_abs = expected_i[checked];
      end
      checked++;
    end
  end

  // Run the delay steps
  initial begin
    delay_wr = 1'b0;
    delay_wdata = 31'd0;
    rate = 16'd0;
    $display("fine_delay_tb: reset");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    $display("fine_delay_tb: delay 37.5 before traffic");
    write_delay(longint'(37) << 22 | longint'(1) << 21);
    wait_taken(200);

    $display("fine_delay_tb: delay 440 and above, clamped");
    write_delay(longint'(511) << 22 | 31'h3F_FFFF);
    wait_taken(260);
    write_delay(longint'(10) << 22);
    wait_taken(400);

    $display("fine_delay_tb: delay raised by 0.5 and 1.5");
    write_delay(longint'(10) << 22 | longint'(1) << 21);
    wait_taken(420);
    write_delay(longint'(12) << 22);
    wait_taken(440);

    $display("fine_delay_tb: delay 0, 64, 128 at consecutive samples");
    write_delay(0);
    wait_taken(600);
    write_delay(longint'(64) << 22);
    wait_taken(601);
    write_delay(longint'(128) << 22);
    wait_taken(700);

    $display("fine_delay_tb: rate drift down through zero");
    write_delay(longint'(1) << 21);
    rate = 16'h8000;
    wait_taken(900);
    rate = 16'h7FFF;
    wait_taken(1150);
    rate = 16'd0;

    $display("fine_delay_tb: quarter-rate tone, sweep of the fraction");
    write_delay(longint'(2) << 22 | longint'(1) << 21);
    wait_taken(1220);
    for (int s = 0; s < 32; s++) begin
      write_delay(longint'(3) << 22 | longint'(s) << 17 | longint'(s) << 3);
      wait_taken(1221 + s * 8);
    end
    rate = 16'h1234;
    wait_taken(1600);

    $display("fine_delay_tb: sweep of large delays");
    for (int s = 0; s < 20; s++) begin
      write_delay(longint'($urandom_range(450)) << 22 | longint'($urandom_range(32'h3F_FFFF)));
      rate = 16'($urandom);
      wait_taken(1600 + s * 60);
    end
    rate = 16'd0;
    wait_taken(NumSamples - 10);

    repeat (40) @(posedge clk);
    $display("fine_delay_tb: %0d samples checked, %0d clamps (%0d expected), largest x_d %0d",
             checked, clamps_seen, clamps_expected, max_abs);
    if (clamps_seen != clamps_expected || clamps_expected == 0) begin
      $error("clamp events %0d, expected %0d", clamps_seen, clamps_expected);
      errors++;
    end
    if (max_abs < 2559) begin
      $error("the overshoot case was not reached");
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("fine_delay_tb: 1 passed, 0 failed");
    end else begin
      $display("fine_delay_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $error("fine_delay_tb: watchdog");
    $finish;
  end

endmodule

// Canceller unit testbench
module canceller_tb;

  localparam int SAMPLES = 2600;
  localparam int CLEAR_CYCLES = 40;
  localparam int FIRST_PSUM = 45;

  // Composite modes
  localparam int FOLLOW = 0;
  localparam int ALWAYS = 1;
  localparam int PRESSURE = 2;
  localparam int GAPS = 3;
  localparam int LEAD = 4;
  localparam int SHORT_LEAD = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         psum_valid;
  logic [287:0] psum_i_all;
  logic [287:0] psum_q_all;
  logic [31:0]  comp_tdata;
  logic         comp_tvalid;
  logic         comp_tready;
  logic [31:0]  clean_tdata;
  logic         clean_tvalid;
  logic         clean_tready;
  logic         clearing;
  logic         comp_accept;
  logic         err_valid;
  logic [11:0]  err_i;
  logic [11:0]  err_q;
  logic [9:0]   err_idx;
  logic         err_idx_hi;
  logic         late_event;
  logic         sat_event;

  pcc_canceller u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .psum_valid          (psum_valid),
    .psum_i_all          (psum_i_all),
    .psum_q_all          (psum_q_all),
    .s_axis_comp_tdata   (comp_tdata),
    .s_axis_comp_tvalid  (comp_tvalid),
    .s_axis_comp_tready  (comp_tready),
    .m_axis_clean_tdata  (clean_tdata),
    .m_axis_clean_tvalid (clean_tvalid),
    .m_axis_clean_tready (clean_tready),
    .stream_open         (1'b1),
    .clearing            (clearing),
    .comp_accept         (comp_accept),
    .err_valid           (err_valid),
    .err_i               (err_i),
    .err_q               (err_q),
    .err_idx             (err_idx),
    .err_idx_hi          (err_idx_hi),
    .late_event          (late_event),
    .sat_event           (sat_event)
  );

  // Per-sample reference data
  logic [11:0] comp_i [SAMPLES];
  logic [11:0] comp_q [SAMPLES];
  longint      sum_i [SAMPLES];
  longint      sum_q [SAMPLES];
  longint      ready_at [SAMPLES];
  longint      offered_at [SAMPLES];
  longint      accepted_at [SAMPLES];

  int     errors = 0;
  longint cycle = 0;
  int     mode = FOLLOW;
  int     offer_start = 0;
  logic   hold = 1'b0;
  logic   bad_round = 1'b0;
  logic   bad_pointer = 1'b0;
  logic   bad_late = 1'b0;

  // Expected cleaned component
  function automatic logic [12:0] expected(input logic [11:0] d, input longint s);
    longint value;
    longint bias;
    bias = bad_round ? 0 : 8192;
    value = ((longint'(signed'(d)) <<< 14) - s + bias) >>> 14;
    if (value > 2047) begin
      return {1'b1, 12'h7ff};
    end
    if (value < -2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, 12'(value)};
  endfunction

  // Split a sum over eight lanes, unevenly
  function automatic logic [287:0] spread(input longint total);
    logic [287:0] lanes;
    longint rest;
    rest = total;
    for (int l = 0; l < 7; l++) begin
      longint part;
      part = total / 8 + longint'($urandom_range(32'hffff_ffff)) - 64'sd2147483648;
      lanes[36*l +: 36] = 36'(part);
      rest -= part;
    end
    lanes[36*7 +: 36] = 36'(rest);
    return lanes;
  endfunction

  // Fraction bits of an estimate, often at the rounding boundary
  function automatic longint pick_fraction();
    case ($urandom_range(7))
      0: return 8192;
      1: return 8191;
      2: return 0;
      default: return longint'($urandom_range(16383));
    endcase
  endfunction

  // Make a sample: mostly a close estimate, sometimes a far one that saturates
  task automatic make_sample(input int n);
    longint target_i;
    longint target_q;
    comp_i[n] = 12'($urandom);
    comp_q[n] = 12'($urandom);
    target_i = longint'($urandom_range(4200)) - 2100;
    target_q = longint'($urandom_range(4200)) - 2100;
    if ($urandom_range(7) == 0) begin
      target_i = $urandom_range(1) ? 2048 : -2049;
    end
    sum_i[n] = (longint'(signed'(comp_i[n])) - target_i) * 16384 + pick_fraction();
    sum_q[n] = (longint'(signed'(comp_q[n])) - target_q) * 16384 + pick_fraction();
    if ($urandom_range(15) == 0) begin
      sum_i[n] = (longint'($urandom_range(1048575)) - 524288) * 262144 +
                 longint'($urandom_range(262143));
      sum_q[n] = -sum_i[n];
    end
  endtask

  // Bench state, cleared by every reset
  int     issued;
  int     matched;
  int     offered;
  int     accepted;
  int     cleaned;
  longint epoch_cycle;
  longint last_psum;
  longint last_accept;
  logic   accept_before;
  logic   tvalid_before;
  logic   late_seen;
  logic   out_pending;
  int     late_count;
  int     late_expected;
  int     sat_count;
  int     sat_expected;
  int     short_wait;
  logic [31:0] held_tdata;

  initial begin
    for (int n = 0; n < SAMPLES; n++) begin
      make_sample(n);
      ready_at[n] = -1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      issued = 0;
      matched = 0;
      offered = 0;
      accepted = 0;
      cleaned = 0;
      epoch_cycle = 0;
      last_psum = -100;
      last_accept = -100;
      accept_before = 1'b0;
      tvalid_before = 1'b0;
      late_seen = 1'b0;
      out_pending = 1'b0;
      late_count = 0;
      late_expected = 0;
      sat_count = 0;
      sat_expected = 0;
      short_wait = 1;
      psum_valid = 1'b0;
      comp_tvalid = 1'b0;
      clean_tready = 1'b0;
      clearing = 1'b1;
      if (comp_tready) begin
        $error("canceller_tb: tready high in reset");
        errors++;
      end
    end else begin
      logic other_ready;
      logic estimate_ready;
      logic ready_model;
      logic late_model;
      logic accept;
      cycle++;
      epoch_cycle++;

      // Check the accept rule cycle by cycle
      // The inputs still hold the values driven for the cycle before.
      other_ready = !clearing && cycle - last_accept >= 32 && !accept_before && !out_pending;
      estimate_ready = issued > accepted && accepted < SAMPLES && cycle >= ready_at[accepted];
      ready_model = other_ready && estimate_ready;
      if (comp_tready != ready_model) begin
        $error("canceller_tb: tready %b in cycle %0d, expected %b", comp_tready, cycle,
               ready_model);
        errors++;
      end

      // Check the late flag: offered while every other condition for tready held and the
      // estimate was neither queued nor entering the queue, once per sample
      late_model = other_ready && !estimate_ready && tvalid_before && accepted < SAMPLES;
      if (late_event != (late_model && !late_seen)) begin
        $error("canceller_tb: late_event %b in cycle %0d, expected %b (composite %0d %s, estimate %s)",
               late_event, cycle, late_model && !late_seen, accepted,
               offered > accepted ? $sformatf("offered in cycle %0d", offered_at[accepted]) : "not offered",
               issued > accepted ? $sformatf("queued from cycle %0d", ready_at[accepted]) : "not issued");
        errors++;
      end
      late_expected += int'(late_model && !late_seen);
      late_count += int'(late_event);
      if (accept_before) begin
        late_seen = 1'b0;
      end else if (late_model) begin
        late_seen = 1'b1;
      end

      // Check the cleaned sample and the error
      if (comp_accept != accept_before) begin
        $error("canceller_tb: comp_accept %b, expected %b", comp_accept, accept_before);
        errors++;
      end
      if (err_valid) begin
        logic [12:0] want_i;
        logic [12:0] want_q;
        want_i = expected(comp_i[cleaned], sum_i[cleaned]);
        want_q = expected(comp_q[cleaned], sum_q[cleaned]);
        if (cycle != accepted_at[cleaned] + 2) begin
          $error("canceller_tb: sample %0d cleaned %0d cycles after its accept", cleaned,
                 cycle - accepted_at[cleaned]);
          errors++;
        end
        if (err_i != want_i[11:0] || err_q != want_q[11:0]) begin
          $error("canceller_tb: cleaned sample %0d is %h %h, expected %h %h", cleaned, err_i,
                 err_q, want_i[11:0], want_q[11:0]);
          errors++;
        end
        if (err_idx != 10'(cleaned) || err_idx_hi != (cleaned >= 1024)) begin
          $error("canceller_tb: sample %0d tagged %0d, %b", cleaned, err_idx, err_idx_hi);
          errors++;
        end
        if (!clean_tvalid || clean_tdata != {{4{err_q[11]}}, err_q, {4{err_i[11]}}, err_i}) begin
          $error("canceller_tb: sample %0d not on the output stream", cleaned);
          errors++;
        end
        if (sat_event != (want_i[12] || want_q[12])) begin
          $error("canceller_tb: sat_event %b for sample %0d", sat_event, cleaned);
          errors++;
        end
        sat_expected += int'(want_i[12] || want_q[12]);
        out_pending = 1'b1;
        held_tdata = clean_tdata;
        cleaned++;
      end else if (sat_event) begin
        $error("canceller_tb: sat_event without a sample");
        errors++;
      end
      if (clean_tvalid != out_pending || (out_pending && clean_tdata != held_tdata)) begin
        $error("canceller_tb: output stream not held in cycle %0d", cycle);
        errors++;
      end
      sat_count += int'(sat_event);

      // Drive the next cycle: output back-pressure
      if (mode == PRESSURE) begin
        clean_tready = $urandom_range(39) == 0 ? !clean_tready : clean_tready;
      end else if (mode == LEAD || mode == SHORT_LEAD) begin
        clean_tready = 1'b1;
      end else begin
        clean_tready = $urandom_range(19) != 0;
      end
      if (out_pending && clean_tready) begin
        out_pending = 1'b0;
      end

      // Partial sums
      // With a lead they come every 32 cycles from FIRST_PSUM on, up to three ahead of the
      // accepted composites. With a short lead each one comes only after the previous accept,
      // late enough that its composite waits past the spacing.
      matched += int'(comp_accept);
      psum_valid = 1'b0;
      if (issued < SAMPLES && cycle - last_psum >= 32 && !clearing) begin
        logic issue;
        case (mode)
          LEAD: issue = issued < matched + 3 && epoch_cycle >= FIRST_PSUM;
          SHORT_LEAD: issue = issued == accepted && epoch_cycle >= FIRST_PSUM &&
                              (issued == 0 || cycle >= last_accept + 26 + short_wait);
          default: issue = issued < matched + 2 && $urandom_range(3) != 0;
        endcase
        if (issue) begin
          psum_valid = 1'b1;
          psum_i_all = spread(sum_i[issued]);
          psum_q_all = spread(sum_q[issued]);
          ready_at[issued] = cycle + 6;
          last_psum = cycle;
          issued++;
        end
      end

      // Composite stream, dropping tvalid after each transfer
      if (accept_before) begin
        comp_tvalid = 1'b0;
      end
      if (!hold && !comp_tvalid && offered < SAMPLES && offered == accepted) begin
        logic offer;
        case (mode)
          FOLLOW: offer = issued > offered &&
                          cycle >= ready_at[offered] + longint'($urandom_range(12)) - 2;
          ALWAYS: offer = 1'b1;
          LEAD, SHORT_LEAD: offer = epoch_cycle >= offer_start;
          default: offer = $urandom_range(15) == 0;
        endcase
        if (offer) begin
          comp_tvalid = 1'b1;
          comp_tdata = {4'($urandom), comp_q[offered], 4'($urandom), comp_i[offered]};
          offered_at[offered] = cycle;
          offered++;
        end
      end

      tvalid_before = comp_tvalid;
      clearing = epoch_cycle < CLEAR_CYCLES;
      accept = comp_tvalid && comp_tready;
      accept_before = accept;
      if (accept) begin
        if (mode == LEAD && accepted > 0 && cycle - last_accept != 32) begin
          $error("canceller_tb: composite %0d accepted %0d cycles after the one before, expected 32",
                 accepted, cycle - last_accept);
          errors++;
        end
        accepted_at[accepted] = cycle;
        last_accept = cycle;
        short_wait = 1 + int'($urandom_range(19));
        accepted++;
      end
    end
  end

  // Flag the composite after each accept as late, a planted fault
  // That is what a flag raised whenever the estimate is not yet queued gives while each estimate
  // enters the queue after its composite is offered.
  always @(negedge clk) begin
    if (bad_late && mode == LEAD && rst_n && comp_accept) begin
      force late_event = 1'b1;
      @(negedge clk);
      release late_event;
    end
  end

  // Reset the canceller between runs
  task automatic core_reset(input int next_mode, input int next_offer_start);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    mode = next_mode;
    offer_start = next_offer_start;
    hold = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Stop offering composites after a number of accepts and let the last one leave
  task automatic finish_run(input int samples);
    wait (accepted >= samples);
    hold = 1'b1;
    wait (cleaned == offered);
    repeat (40) @(negedge clk);
  endtask

  // Check the late events of one run
  task automatic check_run(input string what, input int want_late);
    $display("canceller_tb: %s: %0d samples, %0d late events, %0d expected by the definition",
             what, cleaned, late_count, late_expected);
    if (late_count != late_expected || (want_late >= 0 && late_count != want_late)) begin
      $error("canceller_tb: %s: %0d late events, expected %0d", what, late_count,
             want_late >= 0 ? want_late : late_expected);
      errors++;
    end
  endtask

  // Stimulus
  initial begin
    int leads [16];
    bad_round = $test$plusargs("bad_round");
    bad_pointer = $test$plusargs("bad_pointer");
    bad_late = $test$plusargs("bad_late");
    if ($test$plusargs("trace")) begin
      $dumpfile("canceller_tb.vcd");
      $dumpvars(0, canceller_tb);
    end
    psum_valid = 1'b0;
    psum_i_all = '0;
    psum_q_all = '0;
    comp_tdata = '0;
    comp_tvalid = 1'b0;
    clean_tready = 1'b0;
    clearing = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    $display("canceller_tb: composites that follow their estimates");
    mode = FOLLOW;
    wait (accepted >= 700);
    $display("canceller_tb: composites always valid");
    mode = ALWAYS;
    wait (accepted >= 1300);
    $display("canceller_tb: back-pressure on the cleaned stream");
    mode = PRESSURE;
    wait (accepted >= 1900);
    $display("canceller_tb: random composite gaps");
    mode = GAPS;
    wait (cleaned >= SAMPLES);
    repeat (40) @(negedge clk);
    check_run("mixed traffic", -1);
    if (sat_count != sat_expected || sat_expected < 50 || late_expected < 50) begin
      $error("canceller_tb: %0d saturated and %0d late samples, too few or miscounted",
             sat_count, late_expected);
      errors++;
    end

    // Offer the first composite from the reset on, before any estimate exists
    $display("canceller_tb: estimates ahead, first composite offered during the clearing");
    core_reset(LEAD, 1);
    finish_run(300);
    check_run("first composite offered during the clearing", 1);

    // Let each estimate enter the queue 11 down to 1 cycles after its composite is offered,
    // then in the same cycle, then before it
    // The first composite is offered this many cycles after its estimate is queued, and the
    // following estimates enter 30 minus this many cycles after their composites are offered.
    leads = '{19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 40, 70};
    foreach (leads[k]) begin
      int first;
      int last;
      core_reset(LEAD, FIRST_PSUM + 6 + leads[k]);
      finish_run(40);

      // Measure when each estimate entered the queue against the offer of its composite
      first = 1000;
      last = -1000;
      for (int n = 1; n < cleaned; n++) begin
        int entry;
        entry = int'(ready_at[n] - 1 - offered_at[n]);
        first = entry < first ? entry : first;
        last = entry > last ? entry : last;
      end
      if (leads[k] <= 30 && (first != 30 - leads[k] || last != 30 - leads[k])) begin
        $error("canceller_tb: estimates entered %0d to %0d cycles after their composites, expected %0d", first,
               last, 30 - leads[k]);
        errors++;
      end
      if (first != last) begin
        check_run($sformatf("estimates entering the queue %0d to %0d cycles after their composites are offered",
                            first, last), 0);
      end else if (first >= 0) begin
        check_run($sformatf("estimates entering the queue %0d cycles after their composites are offered", first), 0);
      end else begin
        check_run($sformatf("estimates queued %0d cycles before their composites are offered", -first), 0);
      end
    end

    $display("canceller_tb: short lead, every composite waits for its estimate");
    core_reset(SHORT_LEAD, 1);
    finish_run(100);
    check_run("short lead", cleaned);

    if (errors == 0) begin
      $display("canceller_tb: PASS");
    end else begin
      $display("canceller_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Force the queue's read pointer to 3 for one cycle, which the bound queue check must catch
  initial begin
    wait (bad_pointer && accepted >= 100);
    @(negedge clk);
    $display("canceller_tb: read pointer forced to 3");
    force u_dut.queue_read = 2'd3;
    @(negedge clk);
    release u_dut.queue_read;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $error("canceller_tb: time-out");
    $finish;
  end

endmodule

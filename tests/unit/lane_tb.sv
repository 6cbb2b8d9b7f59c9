// FIR lane unit testbench
module lane_tb;

  localparam int LANES = 2;
  localparam int BLOCK = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Sequencer stand-in
  logic [4:0] slot_cycle;
  logic       take_next;
  logic       take;
  logic       block_start_next;
  logic [1:0] blk_set;
  logic       clearing;
  logic [7:0] clear_addr;
  logic [1:0] set_request;
  int         take_percent;
  logic       hold_block;

  // Lane inputs and outputs
  logic [12:0] xd_i;
  logic [12:0] xd_q;
  logic [12:0] hist_i [LANES + 1];
  logic [12:0] hist_q [LANES + 1];
  logic        delta_valid [LANES];
  logic [4:0]  delta_tap;
  logic [1:0]  delta_set;
  logic [16:0] delta_i;
  logic [16:0] delta_q;
  logic        reset_pending;
  logic        coef_req [LANES];
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_wmask;
  logic        coef_ack [LANES];
  logic [31:0] coef_rdata [LANES];
  logic        psum_valid [LANES];
  logic [35:0] psum_i [LANES];
  logic [35:0] psum_q [LANES];
  logic [3:0]  active_page [LANES];

  assign hist_i[0] = xd_i;
  assign hist_q[0] = xd_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pcc_fir_lane #(.LANE(l)) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .slot_cycle       (slot_cycle),
      .take_next        (take_next),
      .take             (take),
      .block_start_next (block_start_next),
      .blk_set          (blk_set),
      .hist_in_i        (hist_i[l]),
      .hist_in_q        (hist_q[l]),
      .hist_out_i       (hist_i[l + 1]),
      .hist_out_q       (hist_q[l + 1]),
      .delta_valid      (delta_valid[l]),
      .delta_tap        (delta_tap),
      .delta_set        (delta_set),
      .delta_i          (delta_i),
      .delta_q          (delta_q),
      .clearing         (clearing),
      .clear_addr       (clear_addr),
      .reset_pending    (reset_pending),
      .coef_req         (coef_req[l]),
      .coef_we          (coef_we),
      .coef_addr        (coef_addr),
      .coef_wdata       (coef_wdata),
      .coef_wmask       (coef_wmask),
      .coef_ack         (coef_ack[l]),
      .coef_rdata       (coef_rdata[l]),
      .psum_valid       (psum_valid[l]),
      .psum_i           (psum_i[l]),
      .psum_q           (psum_q[l]),
      .active_page      (active_page[l])
    );
  end

  // Reference state
  logic [31:0] bank [LANES][256];
  logic [3:0]  page [LANES];
  logic [3:0]  pending [LANES];
  logic signed [12:0] history_i [$];
  logic signed [12:0] history_q [$];
  longint      expect_i [LANES][$];
  longint      expect_q [LANES][$];
  int          errors = 0;
  int          psum_checks = 0;
  int          read_checks = 0;
  int          update_writes = 0;
  int          flips = 0;
  longint      cycle = 0;

  function automatic logic signed [15:0] word_i(input logic [31:0] word);
    return signed'(word[15:0]);
  endfunction

  function automatic logic signed [15:0] word_q(input logic [31:0] word);
    return signed'(word[31:16]);
  endfunction

  function automatic logic [15:0] clamp16(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Compute the lane sums of sample n directly
  task automatic expect_sums(input int n);
    for (int l = 0; l < LANES; l++) begin
      longint sum_i = 0;
      longint sum_q = 0;
      for (int t = 0; t < 32; t++) begin
        int j = n - 32 * l - t;
        longint h_i = 0;
        longint h_q = 0;
        logic [31:0] c;
        if (j >= 0) begin
          h_i = longint'(history_i[j]);
          h_q = longint'(history_q[j]);
        end
        c = bank[l][{blk_set, page[l][blk_set], 5'(t)}];
        sum_i += h_i * word_i(c) - h_q * word_q(c);
        sum_q += h_i * word_q(c) + h_q * word_i(c);
      end
      expect_i[l].push_back(sum_i);
      expect_q[l].push_back(sum_q);
    end
  endtask

  // Update sweep state
  int          sweep_lane;
  logic [1:0]  sweep_set;
  int          sweep_skip;
  int          sweep_slots_left;
  logic        sweep_active;
  logic        whole_sweeps = 1'b0;
  int          quiet_cycles;
  logic [16:0] delta_pool [8];

  initial begin
    delta_pool[0] = 17'h0ffff;
    delta_pool[1] = 17'h10000;
    delta_pool[2] = 17'h00001;
    delta_pool[3] = 17'h1ffff;
    delta_pool[4] = 17'h00000;
    delta_pool[5] = 17'h07fff;
    delta_pool[6] = 17'h18000;
    delta_pool[7] = 17'h00100;
  end

  function automatic logic [16:0] pick_delta();
    if ($urandom_range(3) == 0) begin
      return delta_pool[$urandom_range(7)];
    end
    return 17'($urandom);
  endfunction

  function automatic logic [12:0] pick_sample();
    case ($urandom_range(7))
      0: return 13'h1000;
      1: return 13'h0fff;
      default: return 13'($urandom);
    endcase
  endfunction

  int current_sample;
  int upcoming_sample;
  int decided;

  // Drive one delta and apply it to the reference state
  task automatic send_delta(input int l, input logic [1:0] set, input int t);
    logic [16:0] d_i;
    logic [16:0] d_q;
    logic [31:0] old;
    logic signed [17:0] new_i;
    logic signed [17:0] new_q;
    d_i = pick_delta();
    d_q = pick_delta();
    delta_valid[l] <= 1'b1;
    delta_tap <= 5'(t);
    delta_set <= set;
    delta_i <= d_i;
    delta_q <= d_q;
    old = bank[l][{set, page[l][set], 5'(t)}];
    new_i = 18'(word_i(old)) + 18'(signed'(d_i));
    new_q = 18'(word_q(old)) + 18'(signed'(d_q));
    bank[l][{set, ~page[l][set], 5'(t)}] = {clamp16(longint'(new_q)), clamp16(longint'(new_i))};
    update_writes++;
  endtask

  // Sequencer, fine delay and updater stand-ins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 5'd0;
      take_next <= 1'b0;
      take <= 1'b0;
      block_start_next <= 1'b0;
      blk_set <= 2'd0;
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      for (int l = 0; l < LANES; l++) begin
        delta_valid[l] <= 1'b0;
        page[l] = 4'd0;
        pending[l] = 4'd0;
        expect_i[l].delete();
        expect_q[l].delete();
      end
      current_sample = -1;
      upcoming_sample = -1;
      decided = 0;
      sweep_active = 1'b0;
      sweep_slots_left = 0;
      history_i.delete();
      history_q.delete();
    end else begin
      cycle++;
      slot_cycle <= slot_cycle + 5'd1;

      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        for (int l = 0; l < LANES; l++) begin
          bank[l][clear_addr] = 32'd0;
        end
        if (clear_addr == 8'd255) begin
          clearing <= 1'b0;
        end
      end

      // Decide the next slot in cycle 30 so that take_next shows in cycle 31
      take_next <= 1'b0;
      block_start_next <= 1'b0;
      upcoming_sample = slot_cycle == 5'd30 ? -1 : upcoming_sample;
      if (slot_cycle == 5'd30 && !clearing && $urandom_range(99) < take_percent) begin
        if (!(decided % BLOCK == 0 && (sweep_active || hold_block))) begin
          take_next <= 1'b1;
          block_start_next <= decided % BLOCK == 0;
          upcoming_sample = decided;
          decided++;
        end
      end
      take <= take_next;

      // Record the sums at the end of a take slot, before the pages swap
      if (slot_cycle == 5'd31) begin
        if (current_sample >= 0) begin
          expect_sums(current_sample);
        end
        current_sample = upcoming_sample;
      end
      if (block_start_next) begin
        blk_set <= set_request;
        for (int l = 0; l < LANES; l++) begin
          if (pending[l] != 4'd0) begin
            flips++;
          end
          page[l] = page[l] ^ pending[l];
          pending[l] = 4'd0;
        end
      end

      // Present x_d in cycle 12 of a take slot
      if (slot_cycle == 5'd11 && current_sample >= 0) begin
        logic [12:0] value_i;
        logic [12:0] value_q;
        value_i = pick_sample();
        value_q = pick_sample();
        xd_i <= value_i;
        xd_q <= value_q;
        history_i.push_back(signed'(value_i));
        history_q.push_back(signed'(value_q));
        if (history_i.size() != current_sample + 1) begin
          $error("lane_tb: history out of step");
          errors++;
        end
      end

      // Sweep taps 31 to 0 in cycles 1 to 31 and 0, one cycle before the fetch
      for (int l = 0; l < LANES; l++) begin
        delta_valid[l] <= 1'b0;
      end
      if (sweep_active) begin
        int t;
        t = 31 - int'(slot_cycle);
        if (t != sweep_skip) begin
          send_delta(sweep_lane, sweep_set, t);
        end
        if (t == 0) begin
          sweep_active = 1'b0;
          if (sweep_skip < 0) begin
            pending[sweep_lane][sweep_set] = 1'b1;
          end
        end
      end else if (slot_cycle == 5'd0 && sweep_slots_left > 0) begin
        sweep_slots_left--;
        if ($urandom_range(2) != 0) begin
          sweep_active = 1'b1;
          sweep_lane = $urandom_range(LANES - 1);
          sweep_set = blk_set;
          sweep_skip = !whole_sweeps && $urandom_range(9) == 0 ? $urandom_range(30) : -1;
          send_delta(sweep_lane, sweep_set, 31);
        end
      end
    end
  end

  // Check sums and acknowledges
  always @(posedge clk) begin
    if (rst_n) begin
      quiet_cycles = (delta_valid[0] || delta_valid[1]) ? 0 : quiet_cycles + 1;
      for (int l = 0; l < LANES; l++) begin
        if (!coef_ack[l] && coef_rdata[l] != 32'd0) begin
          $error("lane %0d: coef_rdata not zero without coef_ack", l);
          errors++;
        end
        if (psum_valid[l]) begin
          if (slot_cycle != 5'd5 || expect_i[l].size() == 0) begin
            $error("lane %0d: psum_valid in cycle %0d with %0d sums expected", l, slot_cycle,
                   expect_i[l].size());
            errors++;
          end else begin
            longint want_i;
            longint want_q;
            want_i = expect_i[l].pop_front();
            want_q = expect_q[l].pop_front();
            psum_checks++;
            if (psum_i[l] != 36'(want_i) || psum_q[l] != 36'(want_q)) begin
              $error("lane %0d: psum %h %h, expected %h %h", l, psum_i[l], psum_q[l],
                     36'(want_i), 36'(want_q));
              errors++;
            end
          end
        end else if (slot_cycle == 5'd6 && expect_i[l].size() != 0) begin
          $error("lane %0d: psum_valid missing", l);
          errors++;
        end
      end
    end
  end

  // Check the pages on the falling edge
  // The stand-in flips its pages with blocking assignments on the rising edge, so a
  // check on that edge would race with it.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (active_page[l] != page[l]) begin
          $error("lane %0d: active_page %h, expected %h", l, active_page[l], page[l]);
          errors++;
        end
      end
    end
  end

  // Register accesses, one lane at a time, driven and sampled on the falling edge
  task automatic coef_access(input int l, input logic write, input logic [7:0] addr,
                             input logic [31:0] data, input logic [3:0] mask,
                             output logic [31:0] rdata);
    int waited;
    waited = 0;
    @(negedge clk);
    coef_req[l] = 1'b1;
    coef_we = write;
    coef_addr = addr;
    coef_wdata = data;
    coef_wmask = mask;
    do begin
      @(negedge clk);
      waited++;
    end while (!coef_ack[l] && waited < 400);
    if (!coef_ack[l]) begin
      $error("lane %0d: no coef_ack", l);
      errors++;
    end
    rdata = coef_rdata[l];
    coef_req[l] = 1'b0;
  endtask

  task automatic coef_write(input int l, input logic [7:0] addr, input logic [31:0] data,
                            input logic [3:0] mask);
    logic [31:0] ignored;
    coef_access(l, 1'b1, addr, data, mask, ignored);
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        bank[l][addr][8*b +: 8] = data[8*b +: 8];
      end
    end
  endtask

  task automatic coef_check(input int l, input logic [7:0] addr);
    logic [31:0] rdata;
    logic        stable;
    coef_access(l, 1'b0, addr, 32'd0, 4'd0, rdata);
    stable = quiet_cycles > 6 || addr[7:6] == 2'd3;
    if (stable) begin
      read_checks++;
      if (rdata != bank[l][addr]) begin
        $error("lane %0d: word %h reads %h, expected %h", l, addr, rdata, bank[l][addr]);
        errors++;
      end
    end
  endtask

  // Load a set page with random coefficients, extremes included
  task automatic load_page(input int l, input logic [1:0] set, input logic page_bit);
    for (int t = 0; t < 32; t++) begin
      logic [31:0] word;
      word = $urandom;
      if (t == 3) begin
        word = 32'h8000_8000;
      end
      if (t == 4) begin
        word = 32'h7fff_8000;
      end
      coef_write(l, {set, page_bit, 5'(t)}, word, 4'hf);
    end
  endtask

  // Look into a lane's port 0 and bank
  function automatic logic lane_issue(input int l);
    return l == 0 ? g_lane[0].u_lane.axi_issue : g_lane[1].u_lane.axi_issue;
  endfunction

  function automatic logic lane_conflict(input int l);
    return l == 0 ? g_lane[0].u_lane.axi_conflict : g_lane[1].u_lane.axi_conflict;
  endfunction

  function automatic logic lane_step_valid(input int l);
    return l == 0 ? g_lane[0].u_lane.step_valid : g_lane[1].u_lane.step_valid;
  endfunction

  function automatic logic [31:0] lane_port(input int l, output logic select, output logic write,
                                            output logic [3:0] mask, output logic [7:0] addr);
    if (l == 0) begin
      select = g_lane[0].u_lane.port_select;
      write = g_lane[0].u_lane.port_write;
      mask = g_lane[0].u_lane.port_mask;
      addr = g_lane[0].u_lane.port_addr;
      return g_lane[0].u_lane.port_data;
    end
    select = g_lane[1].u_lane.port_select;
    write = g_lane[1].u_lane.port_write;
    mask = g_lane[1].u_lane.port_mask;
    addr = g_lane[1].u_lane.port_addr;
    return g_lane[1].u_lane.port_data;
  endfunction

  function automatic logic [31:0] bank_word(input int l, input logic [7:0] addr);
    return l == 0 ? g_lane[0].u_lane.u_bank.u_macro.memory[addr] : g_lane[1].u_lane.u_bank.u_macro.memory[addr];
  endfunction

  // Access a lane while a core reset is pending, with port 0 busy with the clearing or a sweep
  // The access must be issued at the first edge that sees coef_req, or the second when it writes the
  // tap that port 1 reads, and be done in the bank at the edge after the issue.
  int pending_checks = 0;
  int pending_held_back = 0;

  task automatic pending_access(input int l, input logic write, input logic [7:0] addr,
                                input logic [31:0] data, input logic [3:0] mask, input string busy,
                                input bit aim_conflict = 1'b0);
    int issue_edge;
    int waited;
    logic held_back;
    logic [31:0] word;
    logic [31:0] want;
    logic [31:0] rdata;
    logic [31:0] seen_data;
    logic [7:0] seen_addr;
    logic [3:0] seen_mask;
    logic seen_select;
    logic seen_write;
    string what;
    string action;
    pending_checks++;

    // Offer the access and look at port 0 before the first edge
    // An aimed write goes to the tap that port 1 reads at that edge, so it must be held back a cycle.
    @(negedge clk);
    if (aim_conflict) begin
      addr[4:0] = 5'd30 - slot_cycle;
    end
    action = "read";
    if (write) begin
      action = "write";
    end
    what = $sformatf("lane %0d: coefficient %s of word %h with a core reset pending", l, action, addr);
    coef_req[l] = 1'b1;
    coef_we = write;
    coef_addr = addr;
    coef_wdata = data;
    coef_wmask = mask;
    #1;
    if (busy == "clearing" ? !clearing : !lane_step_valid(l)) begin
      $error("%s: port 0 not busy with the %s at the first edge", what, busy);
      errors++;
    end

    // Find the issue edge
    issue_edge = 0;
    held_back = 1'b0;
    for (int edges = 1; edges <= 2 && issue_edge == 0; edges++) begin
      if (lane_issue(l)) begin
        issue_edge = edges;
      end else if (edges == 1 && lane_conflict(l)) begin
        held_back = 1'b1;
      end
      @(negedge clk);
      #1;
    end
    pending_held_back += int'(held_back);
    if (aim_conflict && !held_back) begin
      $error("%s: the write did not meet port 1's read of its tap", what);
      errors++;
    end
    if (issue_edge == 0 || (issue_edge == 2 && !held_back)) begin
      $error("%s: not issued ahead of the %s (issue edge %0d)", what, busy, issue_edge);
      errors++;
    end else begin
      // Check what port 0 presents to the bank at the next edge
      seen_data = lane_port(l, seen_select, seen_write, seen_mask, seen_addr);
      if (!seen_select || seen_write != write || seen_addr != addr ||
          (write && (seen_mask != mask || seen_data != data))) begin
        $error("%s: port 0 presents select %b write %b word %h mask %h data %h", what, seen_select,
               seen_write, seen_addr, seen_mask, seen_data);
        errors++;
      end

      // Check the bank after its edge
      word = bank_word(l, addr);
      @(negedge clk);
      #1;
      want = word;
      if (write) begin
        for (int b = 0; b < 4; b++) begin
          if (mask[b]) begin
            want[8*b +: 8] = data[8*b +: 8];
          end
        end
      end
      if (bank_word(l, addr) != want) begin
        $error("%s: not done in the bank at edge %0d, word reads %h, expected %h", what, issue_edge + 1,
               bank_word(l, addr), want);
        errors++;
      end
    end

    // Wait for the acknowledge
    waited = 0;
    while (!coef_ack[l] && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    rdata = coef_rdata[l];
    coef_req[l] = 1'b0;
    if (!coef_ack[l]) begin
      $error("%s: no coef_ack", what);
      errors++;
    end else if (!write && issue_edge != 0 && rdata != want) begin
      $error("%s: reads %h, the bank held %h", what, rdata, want);
      errors++;
    end
  endtask

  // Assert the core reset that was pending
  task automatic pending_reset_ends();
    @(negedge clk);
    rst_n = 1'b0;
    reset_pending = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (!clearing);
    repeat (4) @(posedge clk);
  endtask

  // Stimulus
  initial begin
    logic [31:0] rdata;
    logic bad_delta;
    logic bad_order;
    logic bad_pending;
    bad_delta = $test$plusargs("bad_delta");
    bad_order = $test$plusargs("bad_order");
    bad_pending = $test$plusargs("bad_pending");
    if ($test$plusargs("trace")) begin
      $dumpfile("lane_tb.vcd");
      $dumpvars(0, lane_tb);
    end
    reset_pending = 1'b0;
    coef_req[0] = 1'b0;
    coef_req[1] = 1'b0;
    coef_we = 1'b0;
    coef_addr = 8'd0;
    coef_wdata = 32'd0;
    coef_wmask = 4'd0;
    xd_i = 13'd0;
    xd_q = 13'd0;
    take_percent = 0;
    set_request = 2'd0;
    hold_block = 1'b0;
    quiet_cycles = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    $display("lane_tb: clearing");
    wait (!clearing);
    repeat (4) @(posedge clk);

    $display("lane_tb: read back of the cleared bank");
    for (int k = 0; k < 16; k++) begin
      coef_check(k % LANES, 8'($urandom));
    end

    $display("lane_tb: load sets 0 to 2, page 0, and set 3 page 1");
    for (int l = 0; l < LANES; l++) begin
      load_page(l, 2'd0, 1'b0);
      load_page(l, 2'd1, 1'b0);
      load_page(l, 2'd2, 1'b0);
      load_page(l, 2'd3, 1'b1);
    end
    for (int k = 0; k < 32; k++) begin
      coef_check(k % LANES, 8'($urandom));
    end

    if (bad_delta) begin
      $display("lane_tb: sending a delta one cycle late, the tap check must fail");
      @(negedge clk iff slot_cycle == 5'd2);
      force delta_valid[0] = 1'b1;
      force delta_tap = 5'd31;
      force delta_set = blk_set;
      @(negedge clk);
      release delta_valid[0];
      release delta_tap;
      release delta_set;
      repeat (4) @(posedge clk);
      $display("lane_tb: FAIL, the misaligned delta was not flagged");
      $finish;
    end

    $display("lane_tb: samples with random gaps, set 0");
    take_percent = 70;
    repeat (160 * 32) @(posedge clk);

    if (bad_order) begin
      $display("lane_tb: fetching from the wrong sub-ring for one cycle, the fetch check must fail");
      @(negedge clk iff g_lane[0].u_lane.sample_slot && slot_cycle == 5'd3);
      force g_lane[0].u_lane.fetch_group = 1'b1;
      @(negedge clk);
      release g_lane[0].u_lane.fetch_group;
      repeat (4) @(posedge clk);
      $display("lane_tb: FAIL, the wrong fetch was not flagged");
      $finish;
    end

    $display("lane_tb: set changes at block starts");
    for (int k = 0; k < 6; k++) begin
      set_request = 2'(k % 3);
      repeat (BLOCK * 40) @(posedge clk);
    end

    $display("lane_tb: update sweeps with page swaps and register traffic");
    take_percent = 85;
    for (int k = 0; k < 24; k++) begin
      set_request = 2'($urandom_range(2));
      sweep_slots_left = 3;
      for (int a = 0; a < 8; a++) begin
        int l;
        logic [7:0] addr;
        l = $urandom_range(LANES - 1);
        case ($urandom_range(2))
          0: begin
            addr = {2'd3, 6'($urandom)};
            coef_write(l, addr, $urandom, 4'($urandom));
          end
          1: begin
            addr = {blk_set, page[l][blk_set], 5'($urandom)};
            coef_write(l, addr, bank[l][addr], 4'hf);
          end
          default: begin
            coef_check(l, 8'($urandom));
          end
        endcase
      end
      repeat (BLOCK * 36) @(posedge clk);
    end

    $display("lane_tb: every slot takes a sample");
    take_percent = 100;
    repeat (200 * 32) @(posedge clk);

    $display("lane_tb: drain and read back every word");
    take_percent = 0;
    hold_block = 1'b1;
    repeat (4 * 32) @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 256; a++) begin
        coef_check(l, 8'(a));
      end
    end

    $display("lane_tb: core reset in mid-run");
    take_percent = 80;
    hold_block = 1'b0;
    repeat (50 * 32 + 7) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    take_percent = 0;
    set_request = 2'd0;
    wait (!clearing);
    for (int l = 0; l < LANES; l++) begin
      load_page(l, 2'd0, 1'b0);
    end
    take_percent = 80;
    repeat (60 * 32) @(posedge clk);
    take_percent = 0;
    repeat (3 * 32) @(posedge clk);

    // The pending reset clears the banks, so the bank model stays valid
    $display("lane_tb: coefficient accesses ahead of the clearing while a core reset is pending");
    if (bad_pending) begin
      $display("lane_tb: leaving reset_pending low, the check must fail");
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    reset_pending = !bad_pending;
    pending_access(0, 1'b1, 8'h00, 32'h0000_4000, 4'hf, "clearing");
    pending_access(1, 1'b0, 8'hf3, 32'd0, 4'h0, "clearing");
    pending_access(1, 1'b1, 8'h21, 32'h1234_5678, 4'h6, "clearing");
    pending_access(0, 1'b1, 8'h40, 32'hCAFE_F00D, 4'hf, "clearing", 1'b1);
    pending_reset_ends();
    coef_check(0, 8'h00);
    coef_check(1, 8'h21);

    $display("lane_tb: coefficient accesses ahead of update sweeps while a core reset is pending");
    whole_sweeps = 1'b1;
    for (int k = 0; k < 4; k++) begin
      int lane;
      logic [7:0] addr;
      for (int l = 0; l < LANES; l++) begin
        load_page(l, 2'd0, 1'b0);
      end
      take_percent = 85;
      sweep_slots_left = 8;
      wait (sweep_active && slot_cycle == 5'd4 + 5'(4 * k));
      reset_pending = !bad_pending;
      lane = sweep_lane;
      addr = 8'($urandom);
      if (k % 2 == 0) begin
        pending_access(lane, 1'b1, addr, $urandom, 4'hf, "update sweep");
      end else begin
        pending_access(lane, 1'b0, addr, 32'd0, 4'h0, "update sweep");
      end
      sweep_slots_left = 0;
      take_percent = 0;
      pending_reset_ends();
      coef_check(lane, addr);
    end
    whole_sweeps = 1'b0;
    if (pending_checks != 8) begin
      $error("lane_tb: %0d accesses with a core reset pending, expected 8", pending_checks);
      errors++;
    end

    if (psum_checks < 500 || flips < 10 || update_writes < 500) begin
      $error("lane_tb: too little coverage: %0d sums, %0d swaps, %0d update writes", psum_checks,
             flips, update_writes);
      errors++;
    end
    $display("lane_tb: %0d sums, %0d reads, %0d update writes, %0d page swaps, %0d accesses with a reset pending (%0d held back) checked",
             psum_checks, read_checks, update_writes, flips, pending_checks, pending_held_back);
    if (errors == 0) begin
      $display("lane_tb: PASS");
    end else begin
      $display("lane_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

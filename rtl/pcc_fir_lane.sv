// FIR lane
module pcc_fir_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  slot_cycle,
  input  logic        take_next,
  input  logic        take,
  input  logic        block_start_next,
  input  logic [1:0]  blk_set,

  input  logic [12:0] hist_in_i,
  input  logic [12:0] hist_in_q,
  output logic [12:0] hist_out_i,
  output logic [12:0] hist_out_q,

  input  logic        delta_valid,
  input  logic [4:0]  delta_tap,
  input  logic [1:0]  delta_set,
  input  logic [16:0] delta_i,
  input  logic [16:0] delta_q,

  input  logic        clearing,
  input  logic [7:0]  clear_addr,

  // A core reset is on its way: the lane serves a coefficient access first
  input  logic        reset_pending,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  input  logic [3:0]  coef_wmask,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,

  output logic        psum_valid,
  output logic [35:0] psum_i,
  output logic [35:0] psum_q,

  output logic [3:0]  active_page
);

  // Register the updater's delta at the lane
  // The delta bus crosses from the middle band, so it gets a whole cycle of
  // wire and is registered here, one cycle before it meets the fetch.
  logic        step_valid;
  logic [4:0]  step_tap;
  logic [1:0]  step_set;
  logic [16:0] step_i;
  logic [16:0] step_q;
  logic        step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= delta_valid;
    end
  end

  pcc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_tap <= delta_tap;
    step_set <= delta_set;
    step_i <= delta_i;
    step_q <= delta_q;
  end

  // Slot strobes
  logic last_cycle;
  logic [3:0] clear_select;
  logic final_product;
  logic sample_slot;
  logic previous_sample_slot;
  logic [4:0] next_cycle;
  logic       fetch_group;
  logic [1:0] ring_window;

  assign next_cycle = slot_cycle + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cycle <= 1'b0;
      clear_select <= 4'd0;
      final_product <= 1'b0;
      sample_slot <= 1'b0;
      previous_sample_slot <= 1'b0;
      fetch_group <= 1'b0;
      ring_window <= 2'd0;
    end else begin
      last_cycle <= slot_cycle == 5'd30;
      clear_select <= {4{slot_cycle == 5'd4}};
      final_product <= slot_cycle == 5'd3;
      fetch_group <= next_cycle[4];
      ring_window <= (2'd1 << next_cycle[4]) | {2{slot_cycle == 5'd30}};
      if (last_cycle) begin
        sample_slot <= take_next;
        previous_sample_slot <= sample_slot;
      end
    end
  end

  // History sub-rings
  // The history, oldest first, is held as ring0 and ring1 with 16 and 15 entries.
  // In cycles 0 to 15 of a sample slot only ring0 rotates, in cycles 16 to 30 only
  // ring1, and the fetch reads the head of the rotating one. In cycle 31 they shift
  // as one line, ring0's tail taking ring1's head and ring1's tail taking the input.
  // A slot without a sample leaves them still. Two halves rather than four keep the
  // selects small enough for the outline (design review finding DR-26).
  logic [25:0] ring0 [16];
  logic [25:0] ring1 [15];
  logic [25:0] hist_in;
  logic [25:0] ring1_head;
  logic [25:0] ring1_entry;
  logic [25:0] ring_out;
  logic [25:0] hist_out;
  logic        ring_shift;
  logic [1:0]  ring_enable;
  logic [1:0]  ring_clk;
  logic        out_enable;
  logic        out_clk;

  assign hist_in = {hist_in_q, hist_in_i};
  assign ring_shift = last_cycle | clearing;
  assign ring1_head = last_cycle ? hist_in : ring1[0];

  // Shift zeros in while the banks are cleared, so that samples before the first read as zero
  assign ring1_entry = clearing ? 26'd0 : ring1_head;

  // Select the head of the rotating sub-ring
  assign ring_out = fetch_group ? ring1_head : ring0[0];

  // Clock each sub-ring in its own cycles of a sample slot
  for (genvar g = 0; g < 2; g++) begin : g_ring_gate
    assign ring_enable[g] = clearing | (sample_slot & ring_window[g]);

    pcc_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[g])
    );
  end

  // Rotate or shift each sub-ring
  always_ff @(posedge ring_clk[0]) begin
    for (int k = 0; k < 15; k++) begin
      ring0[k] <= ring0[k + 1];
    end
    ring0[15] <= ring_shift ? ring1[0] : ring0[0];
  end

  always_ff @(posedge ring_clk[1]) begin
    for (int k = 0; k < 14; k++) begin
      ring1[k] <= ring1[k + 1];
    end
    ring1[14] <= ring1_entry;
  end

  assign out_enable = (last_cycle & sample_slot) | clearing;

  pcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The sub-rings are all zero long before clearing ends, so hist_out clears too
  always_ff @(posedge out_clk) begin
    hist_out <= ring0[0];
  end

  assign hist_out_i = hist_out[12:0];
  assign hist_out_q = hist_out[25:13];

  // Align the sample with the fetched coefficient
  logic [25:0] sample_fetch;
  logic [25:0] sample_mult;

  always_ff @(posedge clk) begin
    sample_fetch <= ring_out;
    sample_mult <= sample_fetch;
  end

  // Coefficient fetch on port 1
  logic [4:0]  fetch_tap;
  logic [4:0]  next_tap;
  logic        read_disable;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic [31:0] coef_fetch;

  assign next_tap = 5'd30 - slot_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_disable <= 1'b1;
    end else begin
      read_disable <= clearing;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tap <= next_tap;
  end

  // Take the set straight from the sequencer so that a new block reads its new set in cycle 0
  assign read_addr = {blk_set, active_page[blk_set], fetch_tap};

  always_ff @(posedge clk) begin
    coef_fetch <= read_data;
  end

  // Complex multiply and accumulate
  logic [29:0] product_i;
  logic [29:0] product_q;
  logic [35:0] acc_i;
  logic [35:0] acc_q;
  logic [35:0] sum_i;
  logic [35:0] sum_q;
  logic        psum_load;
  logic        psum_clk;

  pcc_complex_mult u_mult (
    .clk       (clk),
    .sample_i  (sample_mult[12:0]),
    .sample_q  (sample_mult[25:13]),
    .coef_i    (coef_fetch[15:0]),
    .coef_q    (coef_fetch[31:16]),
    .product_i (product_i),
    .product_q (product_q)
  );

  // Load the accumulator with tap 31, the first product of a slot
  logic [35:0] acc_base_i;
  logic [35:0] acc_base_q;

  // Copies of the clear select share its fanout of 72 bits
  assign acc_base_i[17:0] = clear_select[0] ? 18'd0 : acc_i[17:0];
  assign acc_base_i[35:18] = clear_select[1] ? 18'd0 : acc_i[35:18];
  assign acc_base_q[17:0] = clear_select[2] ? 18'd0 : acc_q[17:0];
  assign acc_base_q[35:18] = clear_select[3] ? 18'd0 : acc_q[35:18];

  pcc_prefix_adder #(.WIDTH(36)) u_acc_add_i (
    .a        (acc_base_i),
    .b        ({{6{product_i[29]}}, product_i}),
    .carry_in (1'b0),
    .sum      (sum_i)
  );

  pcc_prefix_adder #(.WIDTH(36)) u_acc_add_q (
    .a        (acc_base_q),
    .b        ({{6{product_q[29]}}, product_q}),
    .carry_in (1'b0),
    .sum      (sum_q)
  );

  always_ff @(posedge clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  assign psum_load = final_product & previous_sample_slot;

  pcc_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (psum_load),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_i <= sum_i;
    psum_q <= sum_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= psum_load;
    end
  end

  // Coefficient update
  logic [17:0] update_sum_i;
  logic [17:0] update_sum_q;
  logic [15:0] update_i;
  logic [15:0] update_q;
  logic [7:0]  update_addr;

  function automatic logic [15:0] clamp16(input logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      return 16'h7fff;
    end
    if (value[17] && value[16:15] != 2'b11) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  pcc_prefix_adder #(.WIDTH(18)) u_update_add_i (
    .a        ({{2{coef_fetch[15]}}, coef_fetch[15:0]}),
    .b        ({step_i[16], step_i}),
    .carry_in (1'b0),
    .sum      (update_sum_i)
  );

  pcc_prefix_adder #(.WIDTH(18)) u_update_add_q (
    .a        ({{2{coef_fetch[31]}}, coef_fetch[31:16]}),
    .b        ({step_q[16], step_q}),
    .carry_in (1'b0),
    .sum      (update_sum_q)
  );

  assign update_i = clamp16(update_sum_i);
  assign update_q = clamp16(update_sum_q);
  assign update_addr = {step_set, ~active_page[step_set], step_tap};

  // Count the deltas of one sweep, tap 31 down to tap 0
  logic [5:0] delta_run;
  logic       sweep_done;
  logic [3:0] swap_pending;

  assign sweep_done = step_valid && step_tap == 5'd0 && delta_run == 6'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_run <= 6'd0;
    end else if (step_valid && step_tap == 5'd31) begin
      delta_run <= 6'd1;
    end else if (step_valid && delta_run == {1'b0, ~step_tap}) begin
      delta_run <= delta_run + 6'd1;
    end else begin
      delta_run <= 6'd0;
    end
  end

  // Swap the pages of finished updates at the next block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 4'd0;
      active_page <= 4'd0;
    end else begin
      if (block_start_next) begin
        active_page <= active_page ^ swap_pending;
      end
      swap_pending <= (block_start_next ? 4'd0 : swap_pending) |
                      (sweep_done ? 4'(1) << step_set : 4'd0);
    end
  end

  // Port 0 arbitration: clearing, then updates, then register accesses
  // Once a core reset is on its way, the clearing and the updates stop and a register access goes
  // straight to the port, so that it is done before the lane enters reset, which undoes the rest.
  logic        axi_presented;
  logic        axi_data;
  logic        axi_read_presented;
  logic        axi_read_data;
  logic        axi_busy;
  logic        axi_conflict;
  logic        axi_first;
  logic        axi_issue;
  logic        port_select;
  logic        port_write;
  logic [3:0]  port_mask;
  logic [7:0]  port_addr;
  logic [31:0] port_data;
  logic [31:0] port_read_data;
  logic        port_enable;
  logic        port_clk;

  assign axi_busy = axi_presented | axi_data | coef_ack;

  // Hold back a register write to the tap that port 1 reads in the same cycle
  assign axi_conflict = coef_we && coef_addr[4:0] == next_tap;
  assign axi_first = reset_pending || (!clearing && !step_valid);
  assign axi_issue = coef_req && !axi_busy && !axi_conflict && axi_first;
  assign port_enable = axi_issue || ((clearing || step_valid) && !reset_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= 1'b0;
    end else begin
      port_select <= port_enable;
    end
  end

  pcc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (axi_first) begin
      port_write <= coef_we;
      port_mask <= coef_wmask;
      port_addr <= coef_addr;
      port_data <= coef_wdata;
    end else if (clearing) begin
      port_write <= 1'b1;
      port_mask <= 4'hf;
      port_addr <= clear_addr;
      port_data <= 32'd0;
    end else begin
      port_write <= 1'b1;
      port_mask <= 4'hf;
      port_addr <= update_addr;
      port_data <= {update_q, update_i};
    end
  end

  // Acknowledge a register access once its read data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_presented <= 1'b0;
      axi_data <= 1'b0;
      axi_read_presented <= 1'b0;
      axi_read_data <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      axi_presented <= axi_issue;
      axi_data <= axi_presented;
      axi_read_presented <= axi_issue & ~coef_we;
      axi_read_data <= axi_read_presented;
      coef_ack <= axi_data;
    end
  end

  always_ff @(posedge clk) begin
    coef_rdata <= axi_read_data ? port_read_data : 32'd0;
  end

  // Coefficient bank
  pcc_sram_256x32 u_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (~port_select),
    .web0    (~port_write),
    .wmask0  (port_mask),
    .addr0   (port_addr),
    .din0    (port_data),
    .dout0   (port_read_data),
    .csb1    (read_disable),
    .addr1   (read_addr),
    .dout1   (read_data)
  );

  // Track the tap and set of each fetch for the checks
  // Only the checks below read these registers, so synthesis removes them.
  logic [1:0][4:0] check_tap;
  logic [1:0][1:0] check_set;

  always_ff @(posedge clk) begin
    check_tap[0] <= fetch_tap;
    check_tap[1] <= check_tap[0];
    check_set[0] <= blk_set;
    check_set[1] <= check_set[0];
  end

  // Keep a plain shift register of the history for the fetch check
  logic [25:0] check_history [31];
  logic [25:0] check_sample;

  always_ff @(posedge clk) begin
    if (clearing) begin
      for (int k = 0; k < 31; k++) begin
        check_history[k] <= 26'd0;
      end
    end else if (last_cycle && sample_slot) begin
      for (int k = 0; k < 30; k++) begin
        check_history[k] <= check_history[k + 1];
      end
      check_history[30] <= hist_in;
    end
  end

  assign check_sample = check_history[~fetch_tap];

  // Check the update alignment and the slot flags
  // The checks read the reset only to stay quiet while it is asserted.
  /* verilator lint_off SYNCASYNCNET */
  delta_meets_tap: assert property (@(posedge clk) disable iff (!rst_n)
    !step_valid || step_tap == check_tap[1])
  else $error("lane %0d: delta for tap %0d meets the fetch of tap %0d", LANE, step_tap,
              check_tap[1]);

  delta_meets_set: assert property (@(posedge clk) disable iff (!rst_n)
    !step_valid || step_set == check_set[1])
  else $error("lane %0d: delta for set %0d meets a fetch from set %0d", LANE, step_set,
              check_set[1]);

  delta_after_clearing: assert property (@(posedge clk) disable iff (!rst_n)
    !step_valid || !clearing)
  else $error("lane %0d: delta while the bank is cleared", LANE);

  sweep_in_block: assert property (@(posedge clk) disable iff (!rst_n)
    !block_start_next || delta_run == 6'd0)
  else $error("lane %0d: an update sweep spans a block start", LANE);

  fetch_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !sample_slot || last_cycle || ring_out == check_sample)
  else $error("lane %0d: fetch of tap %0d reads %h, the history holds %h", LANE, fetch_tap,
              ring_out, check_sample);

  take_matches: assert property (@(posedge clk) disable iff (!rst_n)
    slot_cycle != 5'd0 || take == sample_slot)
  else $error("lane %0d: take does not follow take_next", LANE);
  /* verilator lint_on SYNCASYNCNET */

endmodule

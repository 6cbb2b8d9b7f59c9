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

  // Slot strobes
  logic last_cycle;
  logic first_product;
  logic final_product;
  logic sample_slot;
  logic previous_sample_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cycle <= 1'b0;
      first_product <= 1'b0;
      final_product <= 1'b0;
      sample_slot <= 1'b0;
      previous_sample_slot <= 1'b0;
    end else begin
      last_cycle <= slot_cycle == 5'd30;
      first_product <= slot_cycle == 5'd4;
      final_product <= slot_cycle == 5'd3;
      if (last_cycle) begin
        sample_slot <= take_next;
        previous_sample_slot <= sample_slot;
      end
    end
  end

  // History ring
  logic [25:0] ring [31];
  logic [25:0] hist_in;
  logic [25:0] ring_out;
  logic [25:0] ring_entry;
  logic [25:0] hist_out;
  logic        ring_clk;
  logic        out_enable;
  logic        out_clk;

  assign hist_in = {hist_in_q, hist_in_i};
  assign ring_out = last_cycle ? hist_in : ring[0];

  // Shift zeros in while the banks are cleared, so that samples before the first read as zero
  assign ring_entry = clearing ? 26'd0 : ring_out;

  pcc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (sample_slot | clearing),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Rotate through a sample slot and shift the input in at its cycle 31
  // A slot without a sample leaves the ring as it is.
  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < 30; k++) begin
      ring[k] <= ring[k + 1];
    end
    ring[30] <= ring_entry;
  end

  assign out_enable = (last_cycle & sample_slot) | clearing;

  pcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The ring is all zero long before clearing ends, so hist_out clears too
  always_ff @(posedge out_clk) begin
    hist_out <= ring[0];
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

  assign acc_base_i = first_product ? 36'd0 : acc_i;
  assign acc_base_q = first_product ? 36'd0 : acc_q;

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
    .b        ({delta_i[16], delta_i}),
    .carry_in (1'b0),
    .sum      (update_sum_i)
  );

  pcc_prefix_adder #(.WIDTH(18)) u_update_add_q (
    .a        ({{2{coef_fetch[31]}}, coef_fetch[31:16]}),
    .b        ({delta_q[16], delta_q}),
    .carry_in (1'b0),
    .sum      (update_sum_q)
  );

  assign update_i = clamp16(update_sum_i);
  assign update_q = clamp16(update_sum_q);
  assign update_addr = {delta_set, ~active_page[delta_set], delta_tap};

  // Count the deltas of one sweep, tap 31 down to tap 0
  logic [5:0] delta_run;
  logic       sweep_done;
  logic [3:0] swap_pending;

  assign sweep_done = delta_valid && delta_tap == 5'd0 && delta_run == 6'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_run <= 6'd0;
    end else if (delta_valid && delta_tap == 5'd31) begin
      delta_run <= 6'd1;
    end else if (delta_valid && delta_run == {1'b0, ~delta_tap}) begin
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
                      (sweep_done ? 4'(1) << delta_set : 4'd0);
    end
  end

  // Port 0 arbitration: clearing, then updates, then register accesses
  logic        axi_presented;
  logic        axi_data;
  logic        axi_read_presented;
  logic        axi_read_data;
  logic        axi_busy;
  logic        axi_conflict;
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
  assign axi_issue = coef_req && !axi_busy && !clearing && !delta_valid && !axi_conflict;
  assign port_enable = clearing | delta_valid | axi_issue;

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
    if (clearing) begin
      port_write <= 1'b1;
      port_mask <= 4'hf;
      port_addr <= clear_addr;
      port_data <= 32'd0;
    end else if (delta_valid) begin
      port_write <= 1'b1;
      port_mask <= 4'hf;
      port_addr <= update_addr;
      port_data <= {update_q, update_i};
    end else begin
      port_write <= coef_we;
      port_mask <= coef_wmask;
      port_addr <= coef_addr;
      port_data <= coef_wdata;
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
    .clk    (clk),
    .csb0   (~port_select),
    .web0   (~port_write),
    .wmask0 (port_mask),
    .addr0  (port_addr),
    .din0   (port_data),
    .dout0  (port_read_data),
    .csb1   (read_disable),
    .addr1  (read_addr),
    .dout1  (read_data)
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

  // Check the update alignment and the slot flags
  // The checks read the reset only to stay quiet while it is asserted.
  /* verilator lint_off SYNCASYNCNET */
  delta_meets_tap: assert property (@(posedge clk) disable iff (!rst_n)
    !delta_valid || delta_tap == check_tap[1])
  else $error("lane %0d: delta for tap %0d meets the fetch of tap %0d", LANE, delta_tap,
              check_tap[1]);

  delta_meets_set: assert property (@(posedge clk) disable iff (!rst_n)
    !delta_valid || delta_set == check_set[1])
  else $error("lane %0d: delta for set %0d meets a fetch from set %0d", LANE, delta_set,
              check_set[1]);

  delta_after_clearing: assert property (@(posedge clk) disable iff (!rst_n)
    !delta_valid || !clearing)
  else $error("lane %0d: delta while the bank is cleared", LANE);

  sweep_in_block: assert property (@(posedge clk) disable iff (!rst_n)
    !block_start_next || delta_run == 6'd0)
  else $error("lane %0d: an update sweep spans a block start", LANE);

  take_matches: assert property (@(posedge clk) disable iff (!rst_n)
    slot_cycle != 5'd0 || take == sample_slot)
  else $error("lane %0d: take does not follow take_next", LANE);
  /* verilator lint_on SYNCASYNCNET */

endmodule

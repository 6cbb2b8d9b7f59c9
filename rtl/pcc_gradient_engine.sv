// Gradient engine
module pcc_gradient_engine #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  slot_cycle,
  input  logic        xd_valid,
  input  logic [12:0] xd_i,
  input  logic [12:0] xd_q,
  input  logic [9:0]  xd_idx,
  input  logic        err_valid,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic [9:0]  err_idx,
  input  logic        err_idx_hi,
  output logic        grad_valid,
  output logic [4:0]  grad_tap,
  output logic [3:0]  grad_block,
  output logic        grad_block_valid,
  output logic [31:0] grad_i,
  output logic [31:0] grad_q
);

  // The queue is read in this slot cycle. Tap t then reaches the
  // accumulator in cycle (27 - t) mod 32, the updater adds five stages and
  // the lane registers the delta once more, so it meets the lane's fetch of
  // tap t in cycle (33 - t) mod 32.
  localparam logic [4:0] TAKE_CYCLE = 5'd22;

  localparam logic LANE_GROUP = ENGINE[0];

  // History write
  logic        write_pending;
  logic [9:0]  write_idx;
  logic [12:0] write_i;
  logic [12:0] write_q;
  logic        write_clk;

  pcc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (xd_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_idx <= xd_idx;
    write_i <= xd_i;
    write_q <= xd_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= xd_valid;
    end
  end

  // Error queue
  logic [34:0] queue_entry0;
  logic [34:0] queue_entry1;
  logic [1:0]  queue_count;
  logic        queue_write_ptr;
  logic        queue_read_ptr;
  logic        queue_pop;
  logic [34:0] queue_head;
  logic        queue_clk0;
  logic        queue_clk1;

  assign queue_pop = (slot_cycle == TAKE_CYCLE) && (queue_count != 2'd0);
  assign queue_head = queue_read_ptr ? queue_entry1 : queue_entry0;

  pcc_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (err_valid && !queue_write_ptr),
    .test_enable (scan_en),
    .gated_clk   (queue_clk0)
  );

  pcc_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (err_valid && queue_write_ptr),
    .test_enable (scan_en),
    .gated_clk   (queue_clk1)
  );

  always_ff @(posedge queue_clk0) begin
    queue_entry0 <= {err_idx_hi, err_idx, err_q, err_i};
  end

  always_ff @(posedge queue_clk1) begin
    queue_entry1 <= {err_idx_hi, err_idx, err_q, err_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
    end else begin
      if (err_valid) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (queue_pop) begin
        queue_read_ptr <= !queue_read_ptr;
      end
      if (err_valid && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (!err_valid && queue_pop) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Current error
  logic        sweep_active;
  logic        current_hi;
  logic [9:0]  current_idx;
  logic [11:0] current_q;
  logic [11:0] current_i;
  logic        current_clk;

  pcc_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    {current_hi, current_idx, current_q, current_i} <= queue_head;
  end

  // Hold the sweep for exactly one slot after each read of the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (slot_cycle == TAKE_CYCLE) begin
      sweep_active <= (queue_count != 2'd0);
    end
  end

  // History address of the tap
  logic [4:0] sweep_tap;
  logic [7:0] sweep_offset;
  logic [8:0] sweep_addr;
  logic       sweep_negative;
  logic       sweep_first;

  assign sweep_tap = TAKE_CYCLE - slot_cycle;
  assign sweep_offset = {LANE_GROUP, current_idx[7:6], sweep_tap};
  assign sweep_addr = current_idx[8:0] - {1'b0, sweep_offset};
  assign sweep_negative = !current_hi && (current_idx < {2'b00, sweep_offset});
  assign sweep_first = (current_idx[5:0] == 6'd0);

  // Stage A: address at the macro
  logic       a_valid;
  logic [4:0] a_tap;
  logic       a_first;
  logic       a_negative;
  logic [8:0] a_addr;
  logic       a_clk;

  pcc_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (sweep_active),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_tap <= sweep_tap;
    a_first <= sweep_first;
    a_negative <= sweep_negative;
    a_addr <= sweep_addr;
  end

  // History macro
  // Port 0 only writes, and the sign bits above each half are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  logic [31:0] port0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  pcc_sram_512x32 u_history (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (!write_pending),
    .web0    (1'b0),
    .wmask0  (4'hF),
    .addr0   (write_idx[8:0]),
    .din0    ({{3{write_q[12]}}, write_q, {3{write_i[12]}}, write_i}),
    .dout0   (port0_data),
    .csb1    (!a_valid),
    .addr1   (a_addr),
    .dout1   (read_data)
  );

  // Stage D: read data after the falling edge
  logic       d_valid;
  logic [4:0] d_tap;
  logic       d_first;
  logic       d_negative;

  always_ff @(posedge clk) begin
    d_tap <= a_tap;
    d_first <= a_first;
    d_negative <= a_negative;
  end

  // Stage X: regressor, zero before the first sample
  logic              x_valid;
  logic [4:0]        x_tap;
  logic              x_first;
  logic signed [12:0] x_i;
  logic signed [12:0] x_q;
  logic signed [11:0] mult_e_i;
  logic signed [11:0] mult_e_q;
  logic              x_clk;
  logic              error_clk;

  pcc_clock_gate u_gate_x (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_i <= d_negative ? 13'sd0 : read_data[12:0];
    x_q <= d_negative ? 13'sd0 : read_data[28:16];
  end

  always_ff @(posedge clk) begin
    x_tap <= d_tap;
    x_first <= d_first;
  end

  // Load the error into the multiplier as its first tap arrives, because
  // the current error is replaced before the sweep leaves this stage
  pcc_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (d_valid && (d_tap == 5'd31)),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    mult_e_i <= current_i;
    mult_e_q <= current_q;
  end

  // Stage M1: partial products over the low seven and high six bits of x
  logic               m1_valid;
  logic [4:0]         m1_tap;
  logic               m1_first;
  logic signed [19:0] ii_low;
  logic signed [17:0] ii_high;
  logic signed [19:0] qq_low;
  logic signed [17:0] qq_high;
  logic signed [19:0] qi_low;
  logic signed [17:0] qi_high;
  logic signed [19:0] iq_low;
  logic signed [17:0] iq_high;
  logic               m1_clk;

  pcc_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    ii_low <= mult_e_i * $signed({1'b0, x_i[6:0]});
    ii_high <= mult_e_i * $signed(x_i[12:7]);
    qq_low <= mult_e_q * $signed({1'b0, x_q[6:0]});
    qq_high <= mult_e_q * $signed(x_q[12:7]);
    qi_low <= mult_e_q * $signed({1'b0, x_i[6:0]});
    qi_high <= mult_e_q * $signed(x_i[12:7]);
    iq_low <= mult_e_i * $signed({1'b0, x_q[6:0]});
    iq_high <= mult_e_i * $signed(x_q[12:7]);
  end

  always_ff @(posedge clk) begin
    m1_tap <= x_tap;
    m1_first <= x_first;
  end

  // Stage M2: e times conj(x)
  logic               m2_valid;
  logic [4:0]         m2_tap;
  logic               m2_first;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;
  logic               m2_clk;

  pcc_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    product_i <= (26'(ii_high) <<< 7) + 26'(ii_low) + (26'(qq_high) <<< 7) + 26'(qq_low);
    product_q <= (26'(qi_high) <<< 7) + 26'(qi_low) - (26'(iq_high) <<< 7) - 26'(iq_low);
  end

  always_ff @(posedge clk) begin
    m2_tap <= m1_tap;
    m2_first <= m1_first;
  end

  // Pipeline valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      d_valid <= 1'b0;
      x_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      a_valid <= sweep_active;
      d_valid <= a_valid;
      x_valid <= d_valid;
      m1_valid <= x_valid;
      m2_valid <= m1_valid;
    end
  end

  // Accumulator ring
  // The ring turns once per error, so its head always holds the tap in
  // stage M2. Its contents need no reset: the first error after reset has
  // index 0 and loads every tap.
  logic [31:0] ring_i [32];
  logic [31:0] ring_q [32];
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic        ring_clk;

  pcc_clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  assign sum_i = (m2_first ? 32'd0 : ring_i[0]) + 32'(product_i);
  assign sum_q = (m2_first ? 32'd0 : ring_q[0]) + 32'(product_q);

  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < 31; k++) begin
      ring_i[k] <= ring_i[k + 1];
      ring_q[k] <= ring_q[k + 1];
    end
    ring_i[31] <= sum_i;
    ring_q[31] <= sum_q;
  end

  // Block of the finished gradient
  logic [3:0] finished_block;
  logic       finished_block_valid;
  logic       block_clk;

  pcc_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (m1_valid && (m1_tap == 5'd31)),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    finished_block <= current_idx[9:6] - 4'd1;
    finished_block_valid <= current_hi || (current_idx[9:6] != 4'd0);
  end

  // Readout at the first product of a block
  assign grad_valid = m2_valid && m2_first;
  assign grad_tap = m2_tap;
  assign grad_block = finished_block;
  assign grad_block_valid = finished_block_valid;
  assign grad_i = ring_i[0];
  assign grad_q = ring_q[0];

  // Check the queue and the history ports
  // The checks read the reset only to stay quiet while it is asserted.
  /* verilator lint_off SYNCASYNCNET */
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    err_valid && (queue_count == 2'd2) |-> queue_pop)
  else $error("engine %0d: error queue overflow", ENGINE);

  history_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    write_pending && a_valid |-> write_idx[8:0] != a_addr)
  else $error("engine %0d: history word %0d written and read in one cycle", ENGINE, a_addr);

  history_holds_error: assert property (@(posedge clk) disable iff (!rst_n)
    queue_pop |-> 10'(write_idx - queue_head[33:24]) <= 10'd256)
  else $error("engine %0d: x_d of error %0d is not in the history", ENGINE, queue_head[33:24]);
  /* verilator lint_on SYNCASYNCNET */

endmodule

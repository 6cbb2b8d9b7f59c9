// Canceller
module pcc_canceller #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         psum_valid,
  input  logic [287:0] psum_i_all,
  input  logic [287:0] psum_q_all,

  // Bits 31:28 and 15:12 of the composite are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axis_comp_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_comp_tvalid,
  output logic         s_axis_comp_tready,

  output logic [31:0]  m_axis_clean_tdata,
  output logic         m_axis_clean_tvalid,
  input  logic         m_axis_clean_tready,
  // Closed at once by a core reset, long before this unit's own reset asserts
  input  logic         stream_open,

  input  logic         clearing,
  output logic         comp_accept,
  output logic [11:0]  comp_i,
  output logic [11:0]  comp_q,

  output logic         err_valid,
  output logic [11:0]  err_i,
  output logic [11:0]  err_q,
  output logic [9:0]   err_idx,
  output logic         err_idx_hi,

  output logic         late_event,
  output logic         sat_event
);

  localparam int LANES = 8;

  // Pipeline valid bits
  logic [4:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], psum_valid};
    end
  end

  // Carry the partial sums east in two stages
  logic [35:0] relay_i [LANES];
  logic [35:0] relay_q [LANES];
  logic [35:0] east_i [LANES];
  logic [35:0] east_q [LANES];
  logic        relay_clk;
  logic        east_clk;

  pcc_clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (psum_valid),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    for (int l = 0; l < LANES; l++) begin
      relay_i[l] <= psum_i_all[36*l +: 36];
      relay_q[l] <= psum_q_all[36*l +: 36];
    end
  end

  pcc_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_i <= relay_i;
    east_q <= relay_q;
  end

  // Add eight to four
  logic [36:0] quad_i [4];
  logic [36:0] quad_q [4];
  logic [36:0] quad_sum_i [4];
  logic [36:0] quad_sum_q [4];
  logic        quad_clk;

  for (genvar k = 0; k < 4; k++) begin : g_quad
    pcc_prefix_adder #(.WIDTH(37)) u_add_i (
      .a        ({east_i[2*k][35], east_i[2*k]}),
      .b        ({east_i[2*k+1][35], east_i[2*k+1]}),
      .carry_in (1'b0),
      .sum      (quad_sum_i[k])
    );

    pcc_prefix_adder #(.WIDTH(37)) u_add_q (
      .a        ({east_q[2*k][35], east_q[2*k]}),
      .b        ({east_q[2*k+1][35], east_q[2*k+1]}),
      .carry_in (1'b0),
      .sum      (quad_sum_q[k])
    );
  end

  pcc_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_i <= quad_sum_i;
    quad_q <= quad_sum_q;
  end

  // Add four to two
  logic [37:0] pair_i [2];
  logic [37:0] pair_q [2];
  logic [37:0] pair_sum_i [2];
  logic [37:0] pair_sum_q [2];
  logic        pair_clk;

  for (genvar k = 0; k < 2; k++) begin : g_pair
    pcc_prefix_adder #(.WIDTH(38)) u_add_i (
      .a        ({quad_i[2*k][36], quad_i[2*k]}),
      .b        ({quad_i[2*k+1][36], quad_i[2*k+1]}),
      .carry_in (1'b0),
      .sum      (pair_sum_i[k])
    );

    pcc_prefix_adder #(.WIDTH(38)) u_add_q (
      .a        ({quad_q[2*k][36], quad_q[2*k]}),
      .b        ({quad_q[2*k+1][36], quad_q[2*k+1]}),
      .carry_in (1'b0),
      .sum      (pair_sum_q[k])
    );
  end

  pcc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_i <= pair_sum_i;
    pair_q <= pair_sum_q;
  end

  // Add two to one
  logic [38:0] total_i;
  logic [38:0] total_q;
  logic [38:0] total_sum_i;
  logic [38:0] total_sum_q;
  logic        total_clk;

  pcc_prefix_adder #(.WIDTH(39)) u_total_add_i (
    .a        ({pair_i[0][37], pair_i[0]}),
    .b        ({pair_i[1][37], pair_i[1]}),
    .carry_in (1'b0),
    .sum      (total_sum_i)
  );

  pcc_prefix_adder #(.WIDTH(39)) u_total_add_q (
    .a        ({pair_q[0][37], pair_q[0]}),
    .b        ({pair_q[1][37], pair_q[1]}),
    .carry_in (1'b0),
    .sum      (total_sum_q)
  );

  pcc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= total_sum_i;
    total_q <= total_sum_q;
  end

  // Negate and round: 2^13 - S = ~S + 2^13 + 1
  // The fourteen low bits of each result only carry into the bits kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] round_total_i;
  logic [39:0] round_total_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] round_i;
  logic [25:0] round_q;

  pcc_prefix_adder #(.WIDTH(40)) u_round_add_i (
    .a        (~{total_i[38], total_i}),
    .b        (40'd8192),
    .carry_in (1'b1),
    .sum      (round_total_i)
  );

  pcc_prefix_adder #(.WIDTH(40)) u_round_add_q (
    .a        (~{total_q[38], total_q}),
    .b        (40'd8192),
    .carry_in (1'b1),
    .sum      (round_total_q)
  );

  // Shift by 14
  assign round_i = round_total_i[39:14];
  assign round_q = round_total_q[39:14];

  // Estimate queue
  localparam int POINTER = $clog2(QUEUE_DEPTH);

  logic [25:0]        entry_i [QUEUE_DEPTH];
  logic [25:0]        entry_q [QUEUE_DEPTH];
  logic [25:0]        head_i;
  logic [25:0]        head_q;
  logic [POINTER-1:0] queue_write;
  logic [POINTER-1:0] queue_read;
  logic [POINTER:0]   queue_count;
  logic [POINTER:0]   queue_count_next;
  logic               push;
  logic               pop;

  assign push = stage_valid[4];

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic [25:0] value_i;
    logic [25:0] value_q;
    logic        entry_clk;

    pcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write == POINTER'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_i <= round_i;
      value_q <= round_q;
    end

    assign entry_i[k] = value_i;
    assign entry_q[k] = value_q;
  end

  // Register the head of the queue
  // The head is read only by a composite accepted at least one cycle after its estimate was written
  // and after the read pointer last moved, because tready is registered and accepts are 32 cycles
  // apart. The register takes the queue selection out of the subtract-and-saturate cycle.
  always_ff @(posedge clk) begin
    head_i <= entry_i[queue_read];
    head_q <= entry_q[queue_read];
  end

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    return pointer == POINTER'(QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign queue_count_next = queue_count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= advance(queue_write);
      end
      if (pop) begin
        queue_read <= advance(queue_read);
      end
      queue_count <= queue_count_next;
    end
  end

  // Composite input register
  logic        accept;
  logic        comp_valid;
  logic        comp_clk;
  logic        comp_open;
  logic        clean_valid;

  // Close both handshakes at the stream gate, which clears at once, so the ports and this unit agree
  // The top closes s_axis_comp_tready at its port with the same gate.
  assign comp_open = s_axis_comp_tready && stream_open;
  assign m_axis_clean_tvalid = clean_valid && stream_open;

  assign accept = s_axis_comp_tvalid & comp_open;

  pcc_clock_gate u_comp_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (comp_clk)
  );

  always_ff @(posedge comp_clk) begin
    comp_i <= s_axis_comp_tdata[11:0];
    comp_q <= s_axis_comp_tdata[27:16];
  end

  // Subtract the estimate and saturate
  function automatic logic [12:0] saturate(input logic [26:0] value);
    if (!value[26] && value[25:11] != 15'd0) begin
      return {1'b1, 12'h7ff};
    end
    if (value[26] && value[25:11] != 15'h7fff) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, value[11:0]};
  endfunction

  logic [26:0] difference_i;
  logic [26:0] difference_q;
  logic [12:0] clean_i;
  logic [12:0] clean_q;

  pcc_prefix_adder #(.WIDTH(27)) u_clean_add_i (
    .a        ({{15{comp_i[11]}}, comp_i}),
    .b        ({head_i[25], head_i}),
    .carry_in (1'b0),
    .sum      (difference_i)
  );

  pcc_prefix_adder #(.WIDTH(27)) u_clean_add_q (
    .a        ({{15{comp_q[11]}}, comp_q}),
    .b        ({head_q[25], head_q}),
    .carry_in (1'b0),
    .sum      (difference_q)
  );

  assign clean_i = saturate(difference_i);
  assign clean_q = saturate(difference_q);

  // Output register, which also carries the error to the engines
  logic [9:0] sample_idx;
  logic       sample_idx_hi;
  logic       out_clk;

  assign pop = comp_valid;

  pcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (comp_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    err_i <= clean_i[11:0];
    err_q <= clean_q[11:0];
    err_idx <= sample_idx;
    err_idx_hi <= sample_idx_hi;
  end

  assign m_axis_clean_tdata = {{4{err_q[11]}}, err_q, {4{err_i[11]}}, err_i};

  // Count composite samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_idx <= 10'd0;
      sample_idx_hi <= 1'b0;
    end else if (comp_valid) begin
      sample_idx <= sample_idx + 10'd1;
      if (sample_idx == 10'd1023) begin
        sample_idx_hi <= 1'b1;
      end
    end
  end

  // Accept rules: estimate queued, 32 cycles since the last accept, output path empty
  logic [5:0] gap;
  logic       ready_base;
  logic       late_seen;

  assign ready_base = !clearing && queue_count_next != '0 && gap >= 6'd31 && !comp_valid;

  // Register tready; the stream inputs arrive late in the cycle, so each meets only the last gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_comp_tready <= 1'b0;
      gap <= 6'd32;
    end else begin
      s_axis_comp_tready <= ready_base && !accept &&
                            !(m_axis_clean_tvalid && !m_axis_clean_tready);
      if (accept) begin
        gap <= 6'd1;
      end else if (gap != 6'd32) begin
        gap <= gap + 6'd1;
      end
    end
  end

  // Flag a composite that waits for its estimate, once per sample
  // A composite is late in a cycle in which it is offered and every other condition for tready holds
  // (clearing over, spacing passed, output stage empty, no refused cleaned sample, none accepted now),
  // while its estimate is neither queued nor entering the queue. With the output stage empty, the
  // queue's next count is the number of estimates queued or entering.
  logic late_base;
  logic late_now;

  assign late_base = !clearing && queue_count_next == '0 && gap >= 6'd31 && !comp_valid && stream_open;
  assign late_now = late_base && s_axis_comp_tvalid && !accept &&
                    !(m_axis_clean_tvalid && !m_axis_clean_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_seen <= 1'b0;
      late_event <= 1'b0;
    end else begin
      late_event <= late_now && !late_seen;
      if (accept) begin
        late_seen <= 1'b0;
      end else if (late_now) begin
        late_seen <= 1'b1;
      end
    end
  end

  // Output flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_valid <= 1'b0;
      err_valid <= 1'b0;
      sat_event <= 1'b0;
      comp_accept <= 1'b0;
      comp_valid <= 1'b0;
    end else begin
      clean_valid <= comp_valid || (m_axis_clean_tvalid && !m_axis_clean_tready);
      err_valid <= comp_valid;
      sat_event <= comp_valid && (clean_i[12] || clean_q[12]);
      comp_accept <= accept;
      comp_valid <= accept;
    end
  end

  // Check the queue bound kept by the sequencer and the accept rules
  // The checks read the reset only to stay quiet while it is asserted.
  /* verilator lint_off SYNCASYNCNET */
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && queue_count == (POINTER + 1)'(QUEUE_DEPTH) && !pop))
  else $error("canceller: estimate queue overflow");

  output_free: assert property (@(posedge clk) disable iff (!rst_n)
    !comp_valid || !(m_axis_clean_tvalid && !m_axis_clean_tready))
  else $error("canceller: cleaned sample overwritten before it was taken");

  head_current: assert property (@(posedge clk) disable iff (!rst_n)
    !comp_valid || (head_i == entry_i[queue_read] && head_q == entry_q[queue_read]))
  else $error("canceller: estimate read before the head register took it");

  estimate_present: assert property (@(posedge clk) disable iff (!rst_n)
    !comp_valid || queue_count != '0)
  else $error("canceller: composite accepted without an estimate");
  /* verilator lint_on SYNCASYNCNET */

endmodule

// Fine delay and cubic interpolator
module pcc_fine_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bits 31:28 and 15:12 of a sample are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axis_ref_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_ref_tvalid,
  output logic        s_axis_ref_tready,

  input  logic [9:0]  next_idx,
  output logic        fd_ready,

  input  logic        take,
  input  logic [9:0]  take_idx,
  input  logic        take_idx_hi,
  input  logic [4:0]  slot_cycle,

  input  logic        delay_wr,
  input  logic [30:0] delay_wdata,
  input  logic [15:0] rate,
  output logic [30:0] delay_now,
  output logic        clamp_event,

  output logic        xd_valid,
  output logic [12:0] xd_i,
  output logic [12:0] xd_q,
  output logic [9:0]  xd_idx,
  output logic        xd_idx_hi,

  input  logic        clearing
);

  // Slot cycles of the steps after the take
  localparam logic [4:0] CycleClamp = 5'd1;
  localparam logic [4:0] CycleLimit = 5'd2;
  localparam logic [4:0] CycleResult = 5'd18;

  // Limit after reset, L(-1) = -506 modulo 1024
  localparam logic [9:0] LimitReset = 10'd518;

  logic        accept;
  logic [9:0]  ref_count;
  logic [9:0]  written_count;
  logic [9:0]  ref_after;
  logic [9:0]  ref_ahead;
  logic [9:0]  ref_span;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_strobe;
  logic        write_clk;

  logic        pending;
  logic [30:0] pending_value;
  logic        pending_clk;

  logic        taking;
  logic        step_clamp;
  logic        step_limit;
  logic        step_result;

  logic signed [31:0] start_sum;
  logic [30:0] start_value;
  logic [9:0]  span;
  logic [8:0]  imax;
  logic        over_limit;
  logic        delay_clk;

  logic [9:0]  limit;
  logic [9:0]  candidate;
  logic [9:0]  candidate_gap;
  logic        limit_clk;

  logic [3:0]  read_phase;
  logic [3:0]  capture_phase;
  logic        reading;
  logic        capturing;
  logic [9:0]  read_idx;
  logic [9:0]  read_age;
  logic        read_valid;
  logic        read_valid_q;
  logic        read_clk;
  // The window holds each half sign-extended, and only 12 bits of it are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tap_clk;

  logic signed [11:0] p0 [2];
  logic signed [11:0] p1 [2];
  logic signed [11:0] p2 [2];
  logic signed [11:0] p3 [2];

  logic signed [13:0] k1 [2];
  logic signed [15:0] k2 [2];
  logic signed [14:0] k3 [2];
  logic signed [20:0] m3_low [2];
  logic signed [20:0] m3_high [2];
  logic signed [25:0] m3 [2];
  logic signed [16:0] u2 [2];
  logic signed [22:0] m2_low [2];
  logic signed [22:0] m2_high [2];
  logic signed [27:0] m2 [2];
  logic signed [16:0] u1 [2];
  logic signed [22:0] m1_low [2];
  logic signed [22:0] m1_high [2];
  logic signed [27:0] m1 [2];
  logic signed [15:0] u0 [2];
  logic signed [12:0] result [2];
  logic        out_clk;

  logic signed [5:0] f_low;
  logic signed [5:0] f_high;

  // Accept the reference
  assign accept = s_axis_ref_tvalid && s_axis_ref_tready;

  // Run the gated clocks of reset flops during reset
  // A flop behind a closed gate sees no clock edge, and a simulation that starts with
  // the reset already low sees no reset edge either; opening the gate clears it.

  pcc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_count <= 10'd0;
      written_count <= 10'd0;
    end else begin
      ref_count <= ref_count + 10'd1;
      if (!written_count[9]) begin
        written_count <= written_count + 10'd1;
      end
    end
  end

  // Stage the window write
  always_ff @(posedge write_clk) begin
    write_addr <= ref_count[8:0];
    write_data <= {{4{s_axis_ref_tdata[27]}}, s_axis_ref_tdata[27:16],
                   {4{s_axis_ref_tdata[11]}}, s_axis_ref_tdata[11:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= accept;
    end
  end

  // Hold the reference off
  // Every difference below is taken modulo 1024. The next reference index stays
  // between L + 68 and L + 512 and between next_idx and next_idx + 446, so each
  // difference is its true value.
  assign ref_after = ref_count + {9'd0, accept};
  assign ref_ahead = ref_after - limit;
  assign ref_span = ref_count - next_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_ref_tready <= 1'b0;
      fd_ready <= 1'b0;
    end else begin
      s_axis_ref_tready <= !clearing && ref_ahead < 10'd512;
      fd_ready <= ref_span >= 10'd2;
    end
  end

  // Keep a pending delay write
  pcc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (delay_wr),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_value <= delay_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (delay_wr) begin
      pending <= 1'b1;
    end else if (take) begin
      pending <= 1'b0;
    end
  end

  // Time the steps of a taken sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
    end else if (take) begin
      taking <= 1'b1;
    end else if (step_result) begin
      taking <= 1'b0;
    end
  end

  assign step_clamp = taking && slot_cycle == CycleClamp;
  assign step_limit = taking && slot_cycle == CycleLimit;
  assign step_result = taking && slot_cycle == CycleResult;

  // Add the rate or take the written delay, and stop at zero
  assign start_sum = pending ? {1'b0, pending_value}
                             : $signed({1'b0, delay_now}) + 32'(signed'(rate));
  assign span = take_idx - limit;

  always_ff @(posedge clk) begin
    start_value <= start_sum[31] ? 31'd0 : start_sum[30:0];
    imax <= span > 10'd442 ? 9'd440 : 9'(span - 10'd2);
  end

  // Clamp the integer delay
  assign over_limit = start_value[30:22] > imax;

  pcc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (step_clamp || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_now <= 31'd0;
    end else if (over_limit) begin
      delay_now <= {imax, 22'd0};
    end else begin
      delay_now <= start_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= step_clamp && over_limit;
    end
  end

  // Raise the protection limit
  // The candidate is registered a cycle before the comparison, which keeps
  // the two subtractions out of one cycle.
  logic [9:0] candidate_held;
  logic       limit_update;

  assign candidate = take_idx - 10'(delay_now[30:22]) - 10'd66;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_update <= 1'b0;
    end else begin
      limit_update <= step_limit;
    end
  end

  always_ff @(posedge clk) begin
    candidate_held <= candidate;
  end

  assign candidate_gap = candidate_held - limit;

  pcc_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_update || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= LimitReset;
    end else if (!candidate_gap[9] && candidate_gap != 10'd0) begin
      limit <= candidate_held;
    end
  end

  // Read the four window entries, oldest first
  assign reading = |read_phase;
  assign capturing = |capture_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 4'd0;
      capture_phase <= 4'd0;
      read_valid_q <= 1'b0;
    end else begin
      read_phase <= {read_phase[2:0], step_limit};
      capture_phase <= read_phase;
      read_valid_q <= reading && read_valid;
    end
  end

  pcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (step_limit || reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (step_limit) begin
      read_idx <= take_idx - 10'(delay_now[30:22]) - 10'd2;
    end else begin
      read_idx <= read_idx + 10'd1;
    end
  end

  // Zero an entry never written since reset
  // The age is at most 954 for any entry a sample reads, so it does not wrap.
  assign read_age = ref_count - read_idx;
  assign read_valid = read_age <= written_count;

  // Window macro
  // Port 1's select is an OR of four phase flops, short enough for its clock gate.
  pcc_sram_512x32 u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (!write_strobe),
    .web0    (!write_strobe),
    .wmask0  (4'hF),
    .addr0   (write_addr),
    .din0    (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .csb1    (!reading),
    .addr1   (read_idx[8:0]),
    .dout1   (read_data)
  );

  // Shift the read data into the taps
  pcc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (capturing),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    p3 <= p2;
    p2 <= p1;
    p1 <= p0;
    if (read_valid_q) begin
      p0[0] <= read_data[11:0];
      p0[1] <= read_data[27:16];
    end else begin
      p0[0] <= 12'sd0;
      p0[1] <= 12'sd0;
    end
  end

  // Run the Farrow pipeline
  // The stages load every cycle and need no reset: the taps and the fraction hold
  // still from the last capture to the result, which is taken only in CycleResult.
  assign f_low = $signed({1'b0, delay_now[16:12]});
  assign f_high = $signed({1'b0, delay_now[21:17]});

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      // Form the polynomial coefficients
      k1[c] <= 14'(p2[c]) - 14'(p0[c]);
      k2[c] <= 16'(p0[c]) * 16'sd2 - 16'(p1[c]) * 16'sd5 + 16'(p2[c]) * 16'sd4 - 16'(p3[c]);
      k3[c] <= 15'(p1[c]) * 15'sd3 - 15'(p0[c]) - 15'(p2[c]) * 15'sd3 + 15'(p3[c]);

      // Multiply k3 by the fraction
      m3_low[c] <= 21'(k3[c]) * 21'(f_low);
      m3_high[c] <= 21'(k3[c]) * 21'(f_high);
      m3[c] <= 26'(m3_low[c]) + (26'(m3_high[c]) <<< 5);
      u2[c] <= 17'(k2[c]) + 17'(m3[c] >>> 10);

      // Multiply u2 by the fraction
      m2_low[c] <= 23'(u2[c]) * 23'(f_low);
      m2_high[c] <= 23'(u2[c]) * 23'(f_high);
      m2[c] <= 28'(m2_low[c]) + (28'(m2_high[c]) <<< 5);
      u1[c] <= 17'(k1[c]) + 17'(m2[c] >>> 10);

      // Multiply u1 by the fraction and round
      m1_low[c] <= 23'(u1[c]) * 23'(f_low);
      m1_high[c] <= 23'(u1[c]) * 23'(f_high);
      m1[c] <= 28'(m1_low[c]) + (28'(m1_high[c]) <<< 5);
      u0[c] <= 16'((m1[c] + 28'sd1024) >>> 11);
    end
  end

  // Add the centre tap and hold the result
  assign result[0] = 13'(p1[0]) + 13'(u0[0]);
  assign result[1] = 13'(p1[1]) + 13'(u0[1]);

  pcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (step_result),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    xd_i <= result[0];
    xd_q <= result[1];
    xd_idx <= take_idx;
    xd_idx_hi <= take_idx_hi;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xd_valid <= 1'b0;
    end else begin
      xd_valid <= step_result;
    end
  end

endmodule

// Estimate queue bound

module queue_bound (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         psum_valid,
  input [287:0] psum_i_all,
  input [287:0] psum_q_all,
  input [31:0]  s_axis_comp_tdata,
  input         s_axis_comp_tvalid,
  input         m_axis_clean_tready,
  input         clearing
);

  wire [1:0] queue_write;
  wire [1:0] queue_read;

  // Canceller with its pointers brought out by the proof script
  pcc_canceller dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .psum_valid          (psum_valid),
    .psum_i_all          (psum_i_all),
    .psum_q_all          (psum_q_all),
    .s_axis_comp_tdata   (s_axis_comp_tdata),
    .s_axis_comp_tvalid  (s_axis_comp_tvalid),
    .s_axis_comp_tready  (),
    .m_axis_clean_tdata  (),
    .m_axis_clean_tvalid (),
    .m_axis_clean_tready (m_axis_clean_tready),
    .clearing            (clearing),
    .comp_accept         (),
    .err_valid           (),
    .err_i               (),
    .err_q               (),
    .err_idx             (),
    .err_idx_hi          (),
    .late_event          (),
    .sat_event           (),
    .queue_write         (queue_write),
    .queue_read          (queue_read)
  );

  // Start in reset, then let every input take any value
  reg started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // Check that neither pointer reaches 3
  always @*
    assert (queue_write != 2'd3 && queue_read != 2'd3);

`ifdef NEGATIVE
  // Claim a bound that the queue does reach, which the proof must refute
  always @*
    assert (queue_write != 2'd2);
`endif

endmodule

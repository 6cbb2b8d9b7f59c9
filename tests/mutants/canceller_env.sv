// Canceller proof environment

module canceller_env (
  input  logic         core_clk,
  input  logic         core_rst_n,
  // The late core reset and its settled flag, free: the proof covers every sequence that u_core_late gives
  input  logic         core_late_n,
  input  logic         core_settled,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         fd_ready,
  input  logic [1:0]   set_reg,
  input  logic         psum_valid,
  input  logic [287:0] psum_i_all,
  input  logic [287:0] psum_q_all,
  input  logic [31:0]  s_axis_comp_tdata,
  input  logic         s_axis_comp_tvalid,
  input  logic         m_axis_clean_tready,

  output logic         s_axis_comp_tready,
  output logic [31:0]  m_axis_clean_tdata,
  output logic         m_axis_clean_tvalid,
  output logic         comp_accept,
  output logic         err_valid,
  output logic [11:0]  err_i,
  output logic [11:0]  err_q,
  output logic [9:0]   err_idx,
  output logic         err_idx_hi,
  output logic         late_event,
  output logic         sat_event,
  output logic [4:0]   slot_cycle,
  output logic         take_next,
  output logic         take,
  output logic [9:0]   take_idx,
  output logic         take_idx_hi,
  output logic [9:0]   next_idx,
  output logic         block_start_next,
  output logic [1:0]   blk_set,
  output logic         clearing,
  output logic [7:0]   clear_addr
);

  // Copies of the sequencer and the canceller, and the stream gate, connected as in shamal_pcc
  logic sequencer_rst_n;
  logic canceller_rst_n;
  logic stream_gate_n;
  logic stream_settled;
  logic stream_open;

  pcc_reset_copy u_sequencer_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (sequencer_rst_n)
  );

  pcc_reset_copy u_canceller_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (canceller_rst_n)
  );

  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_stream_gate (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (stream_gate_n)
  );

  always_ff @(posedge core_clk) begin
    stream_settled <= core_settled;
  end

  assign stream_open = stream_gate_n && stream_settled;

  // Sequencer, which holds the streams off while the banks are cleared
  pcc_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (sequencer_rst_n),
    .fd_ready         (fd_ready),
    .comp_accept      (comp_accept),
    .set_reg          (set_reg),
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

  // Canceller
  pcc_canceller u_canceller (
    .clk                 (core_clk),
    .rst_n               (canceller_rst_n),
    .scan_en             (scan_en),
    .psum_valid          (psum_valid),
    .psum_i_all          (psum_i_all),
    .psum_q_all          (psum_q_all),
    .s_axis_comp_tdata   (s_axis_comp_tdata),
    .s_axis_comp_tvalid  (s_axis_comp_tvalid),
    .s_axis_comp_tready  (s_axis_comp_tready),
    .m_axis_clean_tdata  (m_axis_clean_tdata),
    .m_axis_clean_tvalid (m_axis_clean_tvalid),
    .m_axis_clean_tready (m_axis_clean_tready),
    .stream_open         (stream_open),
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

endmodule

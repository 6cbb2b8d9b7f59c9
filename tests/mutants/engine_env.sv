// Gradient engine proof environment

module engine_env (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_late_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        fd_ready,
  input  logic        comp_accept,
  input  logic [1:0]  set_reg,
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
  output logic [31:0] grad_q,
  output logic [4:0]  slot_cycle,
  output logic        take_next,
  output logic        take,
  output logic [9:0]  take_idx,
  output logic        take_idx_hi,
  output logic [9:0]  next_idx,
  output logic        block_start_next,
  output logic [1:0]  blk_set,
  output logic        clearing,
  output logic [7:0]  clear_addr
);

  // Reset copies of the sequencer and engine 1, connected to them as in shamal_pcc
  // The copies load the late reset from a free input, which covers every sequence that u_core_late can
  // give. With u_core_late itself in the environment the search ends undecided within its limit.
  logic sequencer_rst_n;
  logic engine_rst_n;

  pcc_reset_copy u_sequencer_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (sequencer_rst_n)
  );

  pcc_reset_copy u_engine_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (engine_rst_n)
  );

  // Sequencer, which paces the engine by the slot counter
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

  // Engine 1
  pcc_gradient_engine #(.ENGINE(1)) u_engine (
    .clk              (core_clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .slot_cycle       (slot_cycle),
    .xd_valid         (xd_valid),
    .xd_i             (xd_i),
    .xd_q             (xd_q),
    .xd_idx           (xd_idx),
    .err_valid        (err_valid),
    .err_i            (err_i),
    .err_q            (err_q),
    .err_idx          (err_idx),
    .err_idx_hi       (err_idx_hi),
    .grad_valid       (grad_valid),
    .grad_tap         (grad_tap),
    .grad_block       (grad_block),
    .grad_block_valid (grad_block_valid),
    .grad_i           (grad_i),
    .grad_q           (grad_q)
  );

endmodule

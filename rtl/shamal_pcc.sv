// Shamal-PCC top
module shamal_pcc #(
  parameter int NUM_LANES = 8
) (
  input  logic        core_clk,
  input  logic        axil_clk,
  // Each reset feeds both kinds of synchroniser, asserting at once and on a clock edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  input  logic        axil_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [31:0] s_axis_ref_tdata,
  input  logic        s_axis_ref_tvalid,
  output logic        s_axis_ref_tready,

  input  logic [31:0] s_axis_comp_tdata,
  input  logic        s_axis_comp_tvalid,
  output logic        s_axis_comp_tready,

  output logic [31:0] m_axis_clean_tdata,
  output logic        m_axis_clean_tvalid,
  input  logic        m_axis_clean_tready,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  // The scan chains are stitched into the netlist after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NUM_ENGINES = NUM_LANES / 4;

  // Reset copies
  logic core_late_n;
  logic core_pending;
  logic core_settled;
  logic regs_rst_n;
  logic axil_on_core_n;
  logic regs_link_rst_n;
  logic axil_rst_sync_n;
  logic axil_link_rst_n;
  logic core_up_axil_n;
  logic core_hold;
  logic core_down;

  // Sequencer outputs
  logic [4:0] slot_cycle;
  logic       take_next;
  logic       take;
  logic [9:0] take_idx;
  logic       take_idx_hi;
  logic [9:0] next_idx;
  logic       block_start_next;
  logic [1:0] blk_set;
  logic       clearing;
  logic [7:0] clear_addr;

  // Fine delay outputs
  logic        fd_ready;
  logic [30:0] delay_now;
  logic        clamp_event;
  logic        xd_valid;
  logic [12:0] xd_i;
  logic [12:0] xd_q;
  logic [9:0]  xd_idx;
  // The engines keep their own count of entries written.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        xd_idx_hi;
  /* verilator lint_on UNUSEDSIGNAL */

  // Lane chain and partial sums
  // The oldest sample leaves the last lane unused, and every lane ends its sum in
  // the same cycle, so lane 0's strobe serves the canceller.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]             hist_i [NUM_LANES+1];
  logic [12:0]             hist_q [NUM_LANES+1];
  logic [NUM_LANES-1:0]    psum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [36*NUM_LANES-1:0] psum_i_all;
  logic [36*NUM_LANES-1:0] psum_q_all;
  logic [4*NUM_LANES-1:0]  active_page;
  logic [NUM_LANES-1:0]    lane_delta_valid;
  logic [4:0]              lane_delta_tap [NUM_LANES];
  logic [1:0]              lane_delta_set [NUM_LANES];
  logic [16:0]             lane_delta_i [NUM_LANES];
  logic [16:0]             lane_delta_q [NUM_LANES];

  // Canceller outputs
  logic        comp_accept;
  logic        err_valid;
  logic [11:0] err_i;
  logic [11:0] err_q;
  logic [9:0]  err_idx;
  logic        err_idx_hi;
  logic        late_event;
  logic        sat_event;
  logic        sample_event;
  logic [11:0] comp_i;
  logic [11:0] comp_q;

  // Block power sums
  logic [1:0]  block_tag;
  logic [29:0] comp_power;
  logic [29:0] clean_power;

  // Gradients and deltas
  logic        grad_valid [NUM_ENGINES];
  logic [4:0]  grad_tap [NUM_ENGINES];
  logic [3:0]  grad_block [NUM_ENGINES];
  logic        grad_block_valid [NUM_ENGINES];
  logic [31:0] grad_i [NUM_ENGINES];
  logic [31:0] grad_q [NUM_ENGINES];
  logic        delta_valid [NUM_ENGINES];
  logic [1:0]  delta_lane [NUM_ENGINES];
  logic [4:0]  delta_tap [NUM_ENGINES];
  logic [1:0]  delta_set [NUM_ENGINES];
  logic [16:0] delta_i [NUM_ENGINES];
  logic [16:0] delta_q [NUM_ENGINES];

  // Register values
  logic        adapt;
  logic [1:0]  set_reg;
  logic [15:0] mu;
  logic [23:0] eps;
  logic [30:0] power_floor;
  logic [15:0] rate;
  logic        delay_wr;
  logic [30:0] delay_wdata;

  // Coefficient access
  logic [NUM_LANES-1:0]    coef_req;
  logic                    coef_we;
  logic [7:0]              coef_addr;
  logic [31:0]             coef_wdata;
  logic [3:0]              coef_wmask;
  logic [NUM_LANES-1:0]    coef_ack;
  logic [32*NUM_LANES-1:0] coef_rdata;

  // AXI hand-off
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        irq_pending;

  // Synchronise the core reset for the core logic
  // The AXI slave takes requests up to the second axil_clk edge after core_rst_n falls, which is the
  // fourth core_clk edge at the latest. Once the fall is seen, a lane serves a coefficient access ahead
  // of the clearing and the updates, so the access is done in its bank by the eighth edge and answered
  // to the register file by the tenth, at which every unit's reset copy asserts. Only the stream
  // handshakes close at once, through the stream gates below.
  pcc_reset_late u_core_late (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .late_n   (core_late_n),
    .pending  (core_pending),
    .settled  (core_settled)
  );

  pcc_reset_copy u_regs_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (regs_rst_n)
  );

  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_reset_core (
    .clk       (core_clk),
    .rst_in_n  (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_on_core_n)
  );

  assign regs_link_rst_n = regs_rst_n & axil_on_core_n;

  // Synchronise both resets for the AXI slave
  // Only the AXI reset clears the slave's outputs at once. The core reset reaches the slave through
  // u_core_down, at the second axil_clk edge after core_rst_n falls, and acts on axil_clk edges only.
  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_axil_reset (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_rst_sync_n)
  );

  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_reset_link (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_link_rst_n)
  );

  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_down (
    .clk       (axil_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_up_axil_n)
  );

  // Keep the slave closed while a core reset is on its way
  // A core reset shorter than the minimum releases u_core_down before the reset copies assert, and a
  // request taken then would meet a register file in reset.
  always_ff @(posedge axil_clk) begin
    core_hold <= core_pending;
  end

  assign core_down = !core_up_axil_n || core_hold;

  // Copies of the core reset by unit
  // Each unit takes its reset from a copy placed among its own registers, so that the release reaches
  // every cleared register within a cycle. One net from the synchroniser to all of them missed
  // recovery at the slow corner, and so did a copy cleared by the synchroniser across the die.
  logic                   sequencer_rst_n;
  logic                   fine_delay_rst_n;
  logic                   canceller_rst_n;
  logic                   updater_rst_n;

  pcc_reset_copy u_sequencer_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (sequencer_rst_n)
  );

  pcc_reset_copy u_fine_delay_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (fine_delay_rst_n)
  );

  pcc_reset_copy u_canceller_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (canceller_rst_n)
  );

  pcc_reset_copy u_updater_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .sync_n    (core_late_n),
    .scan_mode (scan_mode),
    .rst_out_n (updater_rst_n)
  );

  // Stream gates
  // core_rst_n closes the stream handshakes at once, through a synchroniser by each stream edge, while
  // the units run on until their copies assert. A gate opens once no low is left in u_core_late, well
  // within the bank clearing, during which the units hold their own readies low. Each unit sees its
  // streams through the gate, so the unit and the port agree on every transfer. The canceller gates its
  // own handshakes, so that the late composite and cleaned sample inputs meet only their last gate.
  logic ref_gate_n;
  logic stream_gate_n;
  logic ref_settled;
  logic stream_settled;
  logic ref_open;
  logic stream_open;
  logic fd_tready;
  logic comp_tready;

  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_ref_gate (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ref_gate_n)
  );

  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_stream_gate (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (stream_gate_n)
  );

  always_ff @(posedge core_clk) begin
    ref_settled <= core_settled;
    stream_settled <= core_settled;
  end

  assign ref_open = ref_gate_n && ref_settled;
  assign stream_open = stream_gate_n && stream_settled;

  assign s_axis_ref_tready = fd_tready && ref_open;
  assign s_axis_comp_tready = comp_tready && stream_open;

  // Sequencer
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

  // Fine delay
  pcc_fine_delay u_fine_delay (
    .clk               (core_clk),
    .rst_n             (fine_delay_rst_n),
    .scan_en           (scan_en),
    .s_axis_ref_tdata  (s_axis_ref_tdata),
    .s_axis_ref_tvalid (s_axis_ref_tvalid && ref_open),
    .s_axis_ref_tready (fd_tready),
    .next_idx          (next_idx),
    .fd_ready          (fd_ready),
    .take              (take),
    .take_idx          (take_idx),
    .take_idx_hi       (take_idx_hi),
    .slot_cycle        (slot_cycle),
    .delay_wr          (delay_wr),
    .delay_wdata       (delay_wdata),
    .rate              (rate),
    .delay_now         (delay_now),
    .clamp_event       (clamp_event),
    .xd_valid          (xd_valid),
    .xd_i              (xd_i),
    .xd_q              (xd_q),
    .xd_idx            (xd_idx),
    .xd_idx_hi         (xd_idx_hi),
    .clearing          (clearing)
  );

  assign hist_i[0] = xd_i;
  assign hist_q[0] = xd_q;

  // FIR lanes
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    localparam int Engine = l / 4;

    // Decode the delta bus of the lane's engine
    assign lane_delta_valid[l] = delta_valid[Engine] && delta_lane[Engine] == 2'(l % 4);
    assign lane_delta_tap[l] = delta_tap[Engine];
    assign lane_delta_set[l] = delta_set[Engine];
    assign lane_delta_i[l] = delta_i[Engine];
    assign lane_delta_q[l] = delta_q[Engine];

    logic lane_rst_n;

    pcc_reset_copy u_lane_reset (
      .clk       (core_clk),
      .rst_in_n  (core_rst_n),
      .sync_n    (core_late_n),
      .scan_mode (scan_mode),
      .rst_out_n (lane_rst_n)
    );

    pcc_fir_lane #(.LANE(l)) u_lane (
      .clk              (core_clk),
      .rst_n            (lane_rst_n),
      .scan_en          (scan_en),
      .slot_cycle       (slot_cycle),
      .take_next        (take_next),
      .take             (take),
      .block_start_next (block_start_next),
      .blk_set          (blk_set),
      .hist_in_i        (hist_i[l]),
      .hist_in_q        (hist_q[l]),
      .hist_out_i       (hist_i[l+1]),
      .hist_out_q       (hist_q[l+1]),
      .delta_valid      (lane_delta_valid[l]),
      .delta_tap        (lane_delta_tap[l]),
      .delta_set        (lane_delta_set[l]),
      .delta_i          (lane_delta_i[l]),
      .delta_q          (lane_delta_q[l]),
      .clearing         (clearing),
      .clear_addr       (clear_addr),
      .reset_pending    (core_pending),
      .coef_req         (coef_req[l]),
      .coef_we          (coef_we),
      .coef_addr        (coef_addr),
      .coef_wdata       (coef_wdata),
      .coef_wmask       (coef_wmask),
      .coef_ack         (coef_ack[l]),
      .coef_rdata       (coef_rdata[32*l +: 32]),
      .psum_valid       (psum_valid[l]),
      .psum_i           (psum_i_all[36*l +: 36]),
      .psum_q           (psum_q_all[36*l +: 36]),
      .active_page      (active_page[4*l +: 4])
    );
  end

  // Canceller
  pcc_canceller u_canceller (
    .clk                 (core_clk),
    .rst_n               (canceller_rst_n),
    .scan_en             (scan_en),
    .psum_valid          (psum_valid[0]),
    .psum_i_all          (psum_i_all),
    .psum_q_all          (psum_q_all),
    .s_axis_comp_tdata   (s_axis_comp_tdata),
    .s_axis_comp_tvalid  (s_axis_comp_tvalid),
    .s_axis_comp_tready  (comp_tready),
    .m_axis_clean_tdata  (m_axis_clean_tdata),
    .m_axis_clean_tvalid (m_axis_clean_tvalid),
    .m_axis_clean_tready (m_axis_clean_tready),
    .stream_open         (stream_open),
    .clearing            (clearing),
    .comp_accept         (comp_accept),
    .comp_i              (comp_i),
    .comp_q              (comp_q),
    .err_valid           (err_valid),
    .err_i               (err_i),
    .err_q               (err_q),
    .err_idx             (err_idx),
    .err_idx_hi          (err_idx_hi),
    .late_event          (late_event),
    .sat_event           (sat_event)
  );

  // Block power monitor, beside the canceller
  pcc_power_monitor u_power (
    .clk         (core_clk),
    .rst_n       (canceller_rst_n),
    .scan_en     (scan_en),
    .comp_i      (comp_i),
    .comp_q      (comp_q),
    .err_valid   (err_valid),
    .err_i       (err_i),
    .err_q       (err_q),
    .err_idx     (err_idx),
    .block_tag   (block_tag),
    .comp_power  (comp_power),
    .clean_power (clean_power)
  );

  // Count a sent cleaned sample one cycle later, at the east edge
  always_ff @(posedge core_clk or negedge canceller_rst_n) begin
    if (!canceller_rst_n) begin
      sample_event <= 1'b0;
    end else begin
      sample_event <= m_axis_clean_tvalid && m_axis_clean_tready;
    end
  end

  // Gradient engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic engine_rst_n;

    pcc_reset_copy u_engine_reset (
      .clk       (core_clk),
      .rst_in_n  (core_rst_n),
      .sync_n    (core_late_n),
      .scan_mode (scan_mode),
      .rst_out_n (engine_rst_n)
    );

    pcc_gradient_engine #(.ENGINE(e)) u_engine (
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
      .grad_valid       (grad_valid[e]),
      .grad_tap         (grad_tap[e]),
      .grad_block       (grad_block[e]),
      .grad_block_valid (grad_block_valid[e]),
      .grad_i           (grad_i[e]),
      .grad_q           (grad_q[e])
    );
  end

  // Updater
  pcc_updater u_updater (
    .clk               (core_clk),
    .rst_n             (updater_rst_n),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle),
    .block_start_next  (block_start_next),
    .take_idx          (take_idx),
    .xd_valid          (xd_valid),
    .xd_i              (xd_i),
    .xd_q              (xd_q),
    .xd_idx            (xd_idx),
    .adapt             (adapt),
    .set_reg           (set_reg),
    .mu                (mu),
    .eps               (eps),
    .power_floor       (power_floor),
    .grad0_valid       (grad_valid[0]),
    .grad0_tap         (grad_tap[0]),
    .grad0_block       (grad_block[0]),
    .grad0_block_valid (grad_block_valid[0]),
    .grad0_i           (grad_i[0]),
    .grad0_q           (grad_q[0]),
    .grad1_valid       (grad_valid[1]),
    .grad1_tap         (grad_tap[1]),
    .grad1_block       (grad_block[1]),
    .grad1_block_valid (grad_block_valid[1]),
    .grad1_i           (grad_i[1]),
    .grad1_q           (grad_q[1]),
    .delta0_valid      (delta_valid[0]),
    .delta0_lane       (delta_lane[0]),
    .delta0_tap        (delta_tap[0]),
    .delta0_set        (delta_set[0]),
    .delta0_i          (delta_i[0]),
    .delta0_q          (delta_q[0]),
    .delta1_valid      (delta_valid[1]),
    .delta1_lane       (delta_lane[1]),
    .delta1_tap        (delta_tap[1]),
    .delta1_set        (delta_set[1]),
    .delta1_i          (delta_i[1]),
    .delta1_q          (delta_q[1])
  );

  // Register file
  pcc_regs #(.NUM_LANES(NUM_LANES)) u_regs (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_n        (regs_rst_n),
    .link_rst_n   (regs_link_rst_n),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .resp_valid   (resp_valid),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata),
    .irq_pending  (irq_pending),
    .adapt        (adapt),
    .set_reg      (set_reg),
    .mu           (mu),
    .eps          (eps),
    .power_floor  (power_floor),
    .rate         (rate),
    .delay_wr     (delay_wr),
    .delay_wdata  (delay_wdata),
    .delay_now    (delay_now),
    .clearing     (clearing),
    .late_event   (late_event),
    .sat_event    (sat_event),
    .clamp_event  (clamp_event),
    .sample_event (sample_event),
    .active_page  (active_page),
    .block_tag    (block_tag),
    .comp_power   (comp_power),
    .clean_power  (clean_power),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_wmask   (coef_wmask),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata)
  );

  // AXI4-Lite slave
  pcc_axil_slave u_axil_slave (
    .clk            (axil_clk),
    .scan_en        (scan_en),
    .axil_rst_n     (axil_rst_sync_n),
    .link_rst_n     (axil_link_rst_n),
    .core_down      (core_down),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .irq_pending    (irq_pending)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule

// AXI4-Lite slave and register file unit test
`timescale 1ns / 1ps
module axil_tb;

  localparam real CorePeriod = 9.433;
  localparam real AxilPeriod = 18.866;
  localparam int NumLanes = 8;
  localparam logic [31:0] IdValue = 32'h5043_0802;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

  logic [15:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [15:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        irq;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        irq_pending;

  logic        adapt;
  logic [1:0]  set_reg;
  logic [15:0] mu;
  logic [23:0] eps;
  logic [30:0] power_floor;
  logic [15:0] rate;
  logic        delay_wr;
  logic [30:0] delay_wdata;
  logic [30:0] delay_now;
  logic        clearing;
  logic [7:0]  clear_addr;
  logic [4:0]  slot_cycle;
  logic        late_event = 1'b0;
  logic        sat_event = 1'b0;
  logic        clamp_event = 1'b0;
  logic        sample_event = 1'b0;
  logic [1:0]  block_tag = 2'd2;
  logic [29:0] comp_power = 30'h1234_5678;
  logic [29:0] clean_power = 30'h0765_4321;

  logic [NumLanes-1:0]    coef_req;
  logic                   coef_we;
  logic [7:0]             coef_addr;
  logic [31:0]            coef_wdata;
  logic [3:0]             coef_wmask;
  logic [NumLanes-1:0]    coef_ack;
  logic [32*NumLanes-1:0] coef_rdata;

  // Planted faults
  bit bad_ready_clear = 1'b0;
  bit bad_ready_gate = 1'b0;
  bit bad_cut_okay = 1'b0;
  bit bad_no_strobe = 1'b0;
  bit bad_no_hold = 1'b0;

  int errors = 0;
  int error_limit = 20;
  int checks = 0;
  int window_changes = 0;
  int short_kept = 0;

  // Report an error and go on, up to a limit
  task automatic fail(input string message);
    errors++;
    $display("axil_tb: error at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("axil_tb: FAIL with %0d errors, run stopped", errors);
      $fatal(1, "axil_tb: error limit reached");
    end
  endtask

  // Clocks with rising edges aligned
  // The half periods are whole picoseconds, so that the two clocks never drift apart.
  initial begin
    forever begin
      #4.717;
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #4.716;
      core_clk = 1'b0;
    end
  end

  // Reset synchronisers, wired as in the top
  logic core_late_n;
  logic core_pending;
  logic core_settled;
  logic regs_rst_n;
  logic axil_on_core_n;
  logic regs_link_rst_n;
  logic axil_rst_sync_n;
  logic axil_link_rst_n;
  logic core_up_axil_n;
  logic core_down;
  logic sequencer_rst_n;

  pcc_reset_late u_core_late (
    .clk (core_clk), .rst_in_n (core_rst_n), .late_n (core_late_n), .pending (core_pending),
    .settled (core_settled));
  pcc_reset_copy u_regs_reset (
    .clk (core_clk), .rst_in_n (core_rst_n), .sync_n (core_late_n), .scan_mode (1'b0),
    .rst_out_n (regs_rst_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_reset_core (
    .clk (core_clk), .rst_in_n (axil_rst_n), .scan_mode (1'b0), .rst_out_n (axil_on_core_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_axil_reset (
    .clk (axil_clk), .rst_in_n (axil_rst_n), .scan_mode (1'b0), .rst_out_n (axil_rst_sync_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_reset_link (
    .clk (axil_clk), .rst_in_n (axil_rst_n), .scan_mode (1'b0), .rst_out_n (axil_link_rst_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_down (
    .clk (axil_clk), .rst_in_n (core_rst_n), .scan_mode (1'b0), .rst_out_n (core_up_axil_n));
  pcc_reset_copy u_sequencer_reset (
    .clk (core_clk), .rst_in_n (core_rst_n), .sync_n (core_late_n), .scan_mode (1'b0),
    .rst_out_n (sequencer_rst_n));

  assign regs_link_rst_n = regs_rst_n & axil_on_core_n;
  logic core_hold;

  always_ff @(posedge axil_clk) begin
    core_hold <= core_pending;
  end

  assign core_down = !core_up_axil_n || (core_hold && !bad_no_hold);

  pcc_sequencer u_sequencer (
    .clk (core_clk), .rst_n (sequencer_rst_n), .fd_ready (1'b0), .comp_accept (1'b0),
    .set_reg (set_reg), .slot_cycle (slot_cycle), .take_next (), .take (), .take_idx (),
    .take_idx_hi (), .next_idx (), .block_start_next (), .blk_set (), .clearing (clearing),
    .clear_addr (clear_addr));

  pcc_axil_slave u_slave (
    .clk (axil_clk), .scan_en (1'b0), .axil_rst_n (axil_rst_sync_n),
    .link_rst_n (axil_link_rst_n), .core_down (core_down),
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
    .s_axil_wdata (wdata), .s_axil_wstrb (wstrb), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
    .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (bready),
    .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
    .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (rready),
    .irq (irq), .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr),
    .req_wdata (req_wdata), .req_wstrb (req_wstrb), .resp_valid (resp_valid),
    .resp_error (resp_error), .resp_rdata (resp_rdata), .irq_pending (irq_pending));

  pcc_regs #(.NUM_LANES(NumLanes)) u_regs (
    .clk (core_clk), .scan_en (1'b0), .rst_n (regs_rst_n), .link_rst_n (regs_link_rst_n),
    .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .req_wstrb (req_wstrb), .resp_valid (resp_valid), .resp_error (resp_error),
    .resp_rdata (resp_rdata), .irq_pending (irq_pending), .adapt (adapt), .set_reg (set_reg),
    .mu (mu), .eps (eps), .power_floor (power_floor), .rate (rate), .delay_wr (delay_wr),
    .delay_wdata (delay_wdata), .delay_now (delay_now), .clearing (clearing),
    .late_event (late_event), .sat_event (sat_event), .clamp_event (clamp_event),
    .sample_event (sample_event), .active_page (32'hA5C3_0F96), .block_tag (block_tag),
    .comp_power (comp_power), .clean_power (clean_power), .coef_req (coef_req),
    .coef_we (coef_we), .coef_addr (coef_addr), .coef_wdata (coef_wdata),
    .coef_wmask (coef_wmask), .coef_ack (coef_ack), .coef_rdata (coef_rdata));

  // Stand in for the fine delay's delay register
  always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      delay_now <= 31'd0;
    end else if (delay_wr) begin
      delay_now <= delay_wdata;
    end
  end

  // Stand in for the lanes' coefficient ports
  logic [31:0] coef_mem [NumLanes * 256];
  int coef_wait [NumLanes];

  initial begin
    for (int i = 0; i < NumLanes * 256; i++) begin
      coef_mem[i] = 32'd0;
    end
  end

  for (genvar l = 0; l < NumLanes; l++) begin : g_lane
    always_ff @(posedge core_clk or negedge sequencer_rst_n) begin
      if (!sequencer_rst_n) begin
        coef_ack[l] <= 1'b0;
        coef_rdata[32*l +: 32] <= 32'd0;
        coef_wait[l] <= 0;
      end else begin
        coef_ack[l] <= 1'b0;
        coef_rdata[32*l +: 32] <= 32'd0;
        if (coef_req[l] && !coef_ack[l] && !clearing) begin
          if (coef_wait[l] == 0) begin
            coef_wait[l] <= 1 + int'($urandom_range(6));
          end else if (coef_wait[l] == 1) begin
            coef_wait[l] <= 0;
            coef_ack[l] <= 1'b1;
            if (coef_we) begin
              for (int b = 0; b < 4; b++) begin
                if (coef_wmask[b]) begin
                  coef_mem[l * 256 + int'(coef_addr)][8*b +: 8] <= coef_wdata[8*b +: 8];
                end
              end
            end else begin
              coef_rdata[32*l +: 32] <= coef_mem[l * 256 + int'(coef_addr)];
            end
          end else begin
            coef_wait[l] <= coef_wait[l] - 1;
          end
        end
      end
    end
  end

  // Check that the outputs move only at axil_clk edges while axil_rst_n is high
  bit started = 1'b0;
  realtime axil_edge_time = -1.0;

  always @(posedge axil_clk) begin
    axil_edge_time = $realtime;
  end

  always @(awready or wready or arready or bvalid or bresp or rvalid or rresp or rdata or irq) begin
    if (started && axil_rst_n && $realtime != axil_edge_time) begin
      fail($sformatf("slave outputs changed %0.3f ns after an edge, between axil_clk edges (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     $realtime - axil_edge_time, awready, wready, arready, bvalid, rvalid));
    end
  end

  // Check that an AXI reset clears the outputs at once
  always @(negedge axil_rst_n) begin
    #0.1;
    if (started && (awready || wready || arready || bvalid || rvalid)) begin
      fail($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b still set", awready,
                     wready, arready, bvalid, rvalid));
    end
  end

  // Address decoding for the expected normal response
  function automatic bit mapped(input logic [15:0] addr);
    return addr[15:6] == 10'd0 || addr[15:13] == 3'b100;
  endfunction

  // Follow requests and responses at every axil_clk edge
  int axil_edge = 0;
  int fall_edge = -100;
  int slave_handshakes = 0;
  int slave_responses = 0;
  int slverr_cut = 0;
  int okay_answered = 0;
  bit outstanding = 1'b0;
  bit outstanding_write = 1'b0;
  bit outstanding_mapped = 1'b0;
  bit request_cut = 1'b0;
  int request_fall_edge = -100;
  bit held_valid = 1'b0;
  logic [1:0] held_resp;
  logic [31:0] held_data;
  bit bvalid_q = 1'b0;
  bit rvalid_q = 1'b0;
  realtime accept_time = -1.0;

  always @(negedge core_rst_n) begin
    fall_edge = axil_edge;
    if (outstanding && !bvalid && !rvalid) begin
      request_cut = 1'b1;
      request_fall_edge = fall_edge;
    end
    if (bvalid || rvalid) begin
      held_valid = 1'b1;
      held_resp = bvalid ? bresp : rresp;
      held_data = rdata;
    end
  end

  always @(posedge axil_clk) begin
    axil_edge++;
    if (!axil_rst_n) begin
      outstanding = 1'b0;
      request_cut = 1'b0;
      held_valid = 1'b0;
      bvalid_q = 1'b0;
      rvalid_q = 1'b0;
      if (started && (awready || wready || arready || bvalid || rvalid)) begin
        fail("AXI reset: an output is set at an edge");
      end
    end else if (started) begin
      bit write_taken;
      bit read_taken;
      write_taken = awvalid && awready && wvalid && wready;
      read_taken = arvalid && arready;

      // Check the readies against the core reset
      if (!core_rst_n && axil_edge - fall_edge >= 3 && (awready || wready || arready)) begin
        fail($sformatf("ready high at axil_clk edge %0d after core_rst_n fell (awready %b wready %b arready %b)",
                       axil_edge - fall_edge, awready, wready, arready));
      end
      if (awready != wready) begin
        fail($sformatf("awready %b and wready %b differ", awready, wready));
      end

      // Count the requests taken
      if (write_taken || read_taken) begin
        if (!regs_link_rst_n) begin
          fail($sformatf("request taken at axil_clk edge %0d after core_rst_n fell, with the register file in reset",
                         axil_edge - fall_edge));
        end
        if (outstanding) begin
          fail("second request taken before the first one's response");
        end
        outstanding = 1'b1;
        outstanding_write = write_taken;
        outstanding_mapped = mapped(write_taken ? awaddr : araddr);
        request_cut = axil_edge - fall_edge <= 2;
        request_fall_edge = fall_edge;
        if (write_taken) begin
          accept_time = $realtime;
        end
        slave_handshakes++;
      end

      // Check each new response
      // A response offered up to the second edge after the fall was answered before the core reset
      // reached the AXI domain and is the normal one.
      if ((bvalid && !bvalid_q) || (rvalid && !rvalid_q)) begin
        logic [1:0] resp;
        int offered_edge;
        resp = bvalid ? bresp : rresp;
        offered_edge = axil_edge - 1;
        if (!outstanding || (bvalid && !bvalid_q) != outstanding_write) begin
          fail("a response with no request outstanding");
        end else if (request_cut && offered_edge > request_fall_edge + 2) begin
          if (resp != RespSlverr) begin
            fail($sformatf("a request cut short by the core reset got %0d at axil_clk edge %0d after the fall, expected SLVERR",
                           resp, offered_edge - request_fall_edge));
          end else if (rvalid && rdata != 32'd0) begin
            fail($sformatf("SLVERR read with data %h", rdata));
          end
          slverr_cut++;
        end else begin
          if (resp != (outstanding_mapped ? RespOkay : RespSlverr)) begin
            fail($sformatf("response %0d at axil_clk edge %0d after core_rst_n fell, expected the normal response",
                           resp, offered_edge - request_fall_edge));
          end
          okay_answered += int'(request_cut);
        end
      end

      // Hold an offered response through a core reset
      if (held_valid) begin
        if (!(bvalid || rvalid) && !(bvalid_q && bready) && !(rvalid_q && rready)) begin
          fail("an offered response was dropped");
        end
        if ((bvalid ? bresp : rresp) != held_resp || (rvalid && rdata != held_data)) begin
          fail("an offered response changed");
        end
      end
      if ((bvalid && bready) || (rvalid && rready)) begin
        outstanding = 1'b0;
        held_valid = 1'b0;
        slave_responses++;
      end
      bvalid_q = bvalid;
      rvalid_q = rvalid;
    end
  end

  // Clear the readies at once on a core reset, a planted fault
  always @(negedge core_rst_n) begin
    if (bad_ready_clear) begin
      force u_slave.write_ready = 1'b0;
      force u_slave.read_ready = 1'b0;
    end
  end

  always @(posedge core_rst_n) begin
    if (bad_ready_clear) begin
      release u_slave.write_ready;
      release u_slave.read_ready;
    end
  end

  // Leave the readies ungated by the core reset, a planted fault
  initial begin
    wait (started);
    if (bad_ready_gate) begin
      force u_slave.s_axil_awready = u_slave.write_ready;
      force u_slave.s_axil_wready = u_slave.write_ready;
      force u_slave.s_axil_arready = u_slave.read_ready;
    end
  end

  // Drive idle master outputs
  task automatic master_idle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = 16'd0;
    araddr = 16'd0;
    wdata = 32'd0;
    wstrb = 4'd0;
  endtask

  // Write over AXI4-Lite; a master reset abandons it
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done, input int bready_delay = 0);
    int timeout;
    done = 0;
    resp = 2'b11;
    @(negedge axil_clk);
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1'b1;
    wvalid = 1'b1;
    timeout = 0;
    do begin
      @(posedge axil_clk);
      timeout++;
    end while (!(awready && axil_rst_n) && timeout < 2000 && axil_rst_n);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!axil_rst_n || timeout >= 2000) begin
      master_idle();
      return;
    end
    repeat (bready_delay) @(negedge axil_clk);
    @(negedge axil_clk);
    bready = 1'b1;
    timeout = 0;
    do begin
      @(posedge axil_clk);
      timeout++;
    end while (!bvalid && timeout < 2000 && axil_rst_n);
    resp = bresp;
    done = bvalid && axil_rst_n;
    #1;
    bready = 1'b0;
  endtask

  // Read over AXI4-Lite; a master reset abandons it
  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, input int rready_delay = 0);
    int timeout;
    done = 0;
    resp = 2'b11;
    data = 32'hX;
    @(negedge axil_clk);
    araddr = addr;
    arvalid = 1'b1;
    timeout = 0;
    do begin
      @(posedge axil_clk);
      timeout++;
    end while (!(arready && axil_rst_n) && timeout < 2000 && axil_rst_n);
    #1;
    arvalid = 1'b0;
    if (!axil_rst_n || timeout >= 2000) begin
      master_idle();
      return;
    end
    repeat (rready_delay) @(negedge axil_clk);
    @(negedge axil_clk);
    rready = 1'b1;
    timeout = 0;
    do begin
      @(posedge axil_clk);
      timeout++;
    end while (!rvalid && timeout < 2000 && axil_rst_n);
    resp = rresp;
    data = rdata;
    done = rvalid && axil_rst_n;
    #1;
    rready = 1'b0;
  endtask

  // Expect a value
  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] want,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    checks++;
    if (!done || resp != want || data != value) begin
      fail($sformatf("%s: read %h gave %h resp %0d done %0d, expected %h resp %0d", what, addr, data, resp,
                     done, value, want));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] want, input string what);
    logic [1:0] resp;
    bit done;
    axi_write(addr, value, strb, resp, done);
    checks++;
    if (!done || resp != want) begin
      fail($sformatf("%s: write %h gave resp %0d done %0d, expected %0d", what, addr, resp, done, want));
    end
  endtask

  // Wait for the banks to be cleared
  task automatic wait_cleared();
    while (clearing) begin
      @(posedge core_clk);
    end
  endtask

  // Check the register map
  task automatic register_map();
    $display("axil_tb: register map");
    expect_read(16'h0000, IdValue, RespOkay, "ID");
    expect_read(16'h0004, 32'd0, RespOkay, "CTRL reset");
    expect_read(16'h0018, 32'h1000, RespOkay, "EPS reset");
    expect_read(16'h001C, 32'h1_0000, RespOkay, "POWER_FLOOR reset");
    expect_read(16'h0030, 32'hA5C3_0F96, RespOkay, "ACTIVE_PAGE");
    expect_write(16'h0004, 32'hFFFF_FFFF, 4'hF, RespOkay, "CTRL write");
    expect_read(16'h0004, 32'h7, RespOkay, "CTRL read back");
    expect_write(16'h000C, 32'hFFFF_FFFF, 4'hF, RespOkay, "DELAY write");
    expect_read(16'h000C, 32'h7FFF_FFFF, RespOkay, "DELAY read back");
    expect_write(16'h000C, 32'h0012_3400, 4'h2, RespOkay, "DELAY byte write");
    expect_read(16'h000C, 32'h7FFF_34FF, RespOkay, "DELAY byte read back");
    expect_write(16'h0010, 32'hDEAD_BEEF, 4'hF, RespOkay, "DELAY_RATE write");
    expect_read(16'h0010, 32'h0000_BEEF, RespOkay, "DELAY_RATE read back");
    expect_write(16'h0014, 32'h1234_5678, 4'h1, RespOkay, "MU byte write");
    expect_read(16'h0014, 32'h0000_0078, RespOkay, "MU read back");
    expect_write(16'h0018, 32'hFFFF_FFFF, 4'hC, RespOkay, "EPS bytes write");
    expect_read(16'h0018, 32'h00FF_1000, RespOkay, "EPS read back");
    expect_write(16'h001C, 32'hFFFF_FFFF, 4'hF, RespOkay, "POWER_FLOOR write");
    expect_read(16'h001C, 32'h7FFF_FFFF, RespOkay, "POWER_FLOOR read back");
    expect_write(16'h0024, 32'hFFFF_FFFF, 4'hF, RespOkay, "IRQ_ENABLE write");
    expect_read(16'h0024, 32'h7, RespOkay, "IRQ_ENABLE read back");
    expect_write(16'h0008, 32'hFFFF_FFFF, 4'hF, RespOkay, "STATUS write ignored");
    expect_read(16'h0008, {31'd0, clearing}, RespOkay, "STATUS");

    $display("axil_tb: events, counters and interrupt");
    @(negedge core_clk);
    late_event = 1'b1;
    sat_event = 1'b1;
    @(negedge core_clk);
    late_event = 1'b0;
    clamp_event = 1'b1;
    sample_event = 1'b1;
    @(negedge core_clk);
    sat_event = 1'b0;
    clamp_event = 1'b0;
    @(negedge core_clk);
    sample_event = 1'b0;
    repeat (4) @(posedge axil_clk);
    checks++;
    if (!irq) begin
      fail("irq low with events enabled");
    end
    expect_read(16'h0020, 32'h7, RespOkay, "IRQ_STATUS");
    expect_read(16'h0028, 32'd1, RespOkay, "LATE_COUNT");
    expect_read(16'h002C, 32'd2, RespOkay, "SAT_COUNT");
    expect_read(16'h0034, 32'd2, RespOkay, "SAMPLE_COUNT");
    expect_write(16'h0020, 32'h5, 4'hF, RespOkay, "IRQ_STATUS clear");
    expect_read(16'h0020, 32'h2, RespOkay, "IRQ_STATUS after clear");
    expect_write(16'h0024, 32'h1, 4'hF, RespOkay, "IRQ_ENABLE late only");
    repeat (4) @(posedge axil_clk);
    checks++;
    if (irq) begin
      fail("irq high with its event masked");
    end

    $display("axil_tb: block power pair");
    expect_read(16'h003C, 32'd0, RespOkay, "CLEAN_POWER before a COMP_POWER read");
    expect_read(16'h0038, {block_tag, comp_power}, RespOkay, "COMP_POWER");
    expect_read(16'h003C, {block_tag, clean_power}, RespOkay, "CLEAN_POWER held");

    $display("axil_tb: unmapped addresses");
    expect_read(16'h0040, 32'd0, RespSlverr, "0x0040");
    expect_read(16'h4000, 32'd0, RespSlverr, "0x4000");
    expect_read(16'h7FFC, 32'd0, RespSlverr, "0x7FFC");
    expect_read(16'hA000, 32'd0, RespSlverr, "0xA000");
    expect_write(16'hFFFC, 32'd1, 4'hF, RespSlverr, "0xFFFC");
    expect_read(16'h0004, 32'h7, RespOkay, "CTRL unchanged");

    $display("axil_tb: coefficients");
    wait_cleared();
    expect_write(16'h8000, 32'h1111_2222, 4'hF, RespOkay, "COEF lane 0 write");
    expect_write(16'h9FFC, 32'h3333_4444, 4'hF, RespOkay, "COEF lane 7 write");
    expect_write(16'h9FFC, 32'hAAAA_BBBB, 4'h4, RespOkay, "COEF lane 7 byte write");
    expect_read(16'h8000, 32'h1111_2222, RespOkay, "COEF lane 0 read");
    expect_read(16'h9FFC, 32'h33AA_4444, RespOkay, "COEF lane 7 read");
    expect_read(16'h8404, 32'd0, RespOkay, "COEF lane 1 read");
  endtask

  // Watch a write with no strobe in the core domain, reporting each kind once per write
  bit no_strobe_window = 1'b0;
  bit no_strobe_delay_seen = 1'b0;
  bit no_strobe_coef_seen = 1'b0;
  logic [15:0] no_strobe_addr;

  always @(posedge core_clk) begin
    if (no_strobe_window && delay_wr && !no_strobe_delay_seen) begin
      no_strobe_delay_seen = 1'b1;
      fail($sformatf("write with no strobe to %h: delay_wr pulsed with %h", no_strobe_addr, delay_wdata));
    end
    if (no_strobe_window && coef_req != '0 && !no_strobe_coef_seen) begin
      no_strobe_coef_seen = 1'b1;
      fail($sformatf("write with no strobe to %h: coefficient request %b issued", no_strobe_addr, coef_req));
    end
  end

  // Pulse delay_wr on a DELAY write with no strobe, a planted fault
  initial begin
    bit planted;
    planted = 1'b0;
    wait (started);
    while (bad_no_strobe && !planted) begin
      @(negedge core_clk);
      if (req_valid && req_write && req_wstrb == 4'd0 && req_addr[15:2] == 14'h3) begin
        force delay_wr = 1'b1;
        @(negedge core_clk);
        release delay_wr;
        planted = 1'b1;
      end
    end
  end

  // Write every writable register and one coefficient word with every strobe low
  task automatic no_strobe_writes();
    logic [15:0] addresses [9];
    logic [31:0] values [9];
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    addresses = '{16'h0004, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024, 16'h8A7C};
    $display("axil_tb: writes with every strobe low");
    wait_cleared();

    // Give each register a value that a stray write would change
    expect_write(16'h0004, 32'h5, 4'hF, RespOkay, "CTRL set");
    expect_write(16'h000C, 32'h1234_5678, 4'hF, RespOkay, "DELAY set");
    expect_write(16'h0010, 32'h0000_A5A5, 4'hF, RespOkay, "DELAY_RATE set");
    expect_write(16'h0014, 32'h0000_3C3C, 4'hF, RespOkay, "MU set");
    expect_write(16'h0018, 32'h0012_3456, 4'hF, RespOkay, "EPS set");
    expect_write(16'h001C, 32'h0765_4321, 4'hF, RespOkay, "POWER_FLOOR set");
    expect_write(16'h0024, 32'h5, 4'hF, RespOkay, "IRQ_ENABLE set");
    expect_write(16'h8A7C, 32'h1357_9BDF, 4'hF, RespOkay, "COEF set");
    @(negedge core_clk);
    late_event = 1'b1;
    clamp_event = 1'b1;
    @(negedge core_clk);
    late_event = 1'b0;
    clamp_event = 1'b0;
    for (int i = 0; i < 9; i++) begin
      axi_read(addresses[i], values[i], resp, done);
      if (!done || resp != RespOkay) begin
        fail($sformatf("read %h before the writes with no strobe gave resp %0d done %0d", addresses[i], resp, done));
      end
    end

    // Write the complement, or ones to the status, with no strobe
    for (int i = 0; i < 9; i++) begin
      data = addresses[i] == 16'h0020 ? 32'hFFFF_FFFF : ~values[i];
      no_strobe_addr = addresses[i];
      no_strobe_delay_seen = 1'b0;
      no_strobe_coef_seen = 1'b0;
      no_strobe_window = 1'b1;
      expect_write(addresses[i], data, 4'h0, RespOkay, "write with no strobe");
      repeat (4) @(posedge core_clk);
      no_strobe_window = 1'b0;
    end

    // Read every value back
    for (int i = 0; i < 9; i++) begin
      expect_read(addresses[i], values[i], RespOkay, "read back after a write with no strobe");
    end
  endtask

  // Master that decides on the readies and responses a set time before each axil_clk edge
  int master_handshakes = 0;
  int master_responses = 0;
  int early_cases = 0;
  int early_ready_at_fall = 0;
  int early_before = 0;
  int early_first = 0;
  int early_second = 0;
  int early_after = 0;
  int early_slverr = 0;

  task automatic early_case(input bit write, input real input_delay, input int fall_edge_index,
                            input real fall_before);
    string what;
    realtime fall_time;
    realtime release_time;
    realtime taken_time;
    bit taken;
    bit answered;
    logic [1:0] resp;
    logic [31:0] data;
    int master_before;
    int master_responses_before;
    int slave_before;
    int slave_responses_before;
    int taken_edge;
    what = $sformatf("%s of IRQ_ENABLE, input path %0.1f ns, core_rst_n falls %0.1f ns before edge %0d",
                     write ? "write" : "read", input_delay, fall_before, fall_edge_index);
    early_cases++;

    // Give IRQ_ENABLE a value that the request changes or reads
    expect_write(16'h0024, write ? 32'd0 : 32'd2, 4'hF, RespOkay, "IRQ_ENABLE set");
    repeat (2) @(posedge axil_clk);
    master_before = master_handshakes;
    master_responses_before = master_responses;
    slave_before = slave_handshakes;
    slave_responses_before = slave_responses;
    taken = 1'b0;
    answered = 1'b0;
    resp = 2'b11;
    data = 32'hX;
    fall_time = 0.0;
    release_time = 0.0;
    taken_time = 0.0;

    @(posedge axil_clk);
    fork
      // Offer the request after the edge and decide input_delay before each later edge
      begin
        #1.0;
        if (write) begin
          awaddr = 16'h0024;
          wdata = 32'd7;
          wstrb = 4'hF;
          awvalid = 1'b1;
          wvalid = 1'b1;
          bready = 1'b1;
        end else begin
          araddr = 16'h0024;
          arvalid = 1'b1;
          rready = 1'b1;
        end
        #(AxilPeriod - input_delay - 1.0);
        for (int edges = 0; edges < 200 && !taken; edges++) begin
          bit seen;
          seen = write ? awready && wready : arready;
          if (bvalid || rvalid) begin
            fail($sformatf("early master: a response with no request outstanding (%s)", what));
          end
          @(posedge axil_clk);
          if (seen) begin
            taken = 1'b1;
            taken_time = $realtime;
            master_handshakes++;
          end else begin
            #(AxilPeriod - input_delay);
          end
        end
        #1.0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        if (!taken) begin
          fail($sformatf("early master: request never taken (%s)", what));
        end else begin
          #(AxilPeriod - input_delay - 1.0);
          for (int edges = 0; edges < 200 && !answered; edges++) begin
            bit seen;
            logic [1:0] seen_resp;
            logic [31:0] seen_data;
            seen = write ? bvalid : rvalid;
            seen_resp = write ? bresp : rresp;
            seen_data = rdata;
            @(posedge axil_clk);
            if (seen) begin
              answered = 1'b1;
              resp = seen_resp;
              data = seen_data;
              master_responses++;
            end else begin
              #(AxilPeriod - input_delay);
            end
          end
          if (!answered) begin
            fail($sformatf("early master: no response in 200 axil_clk cycles after the handshake that it counted (%s)",
                           what));
          end

          // Look for a second response
          repeat (8) begin
            #(AxilPeriod - input_delay);
            if (bvalid || rvalid) begin
              fail($sformatf("early master: a second response (%s)", what));
            end
            @(posedge axil_clk);
          end
        end
        bready = 1'b0;
        rready = 1'b0;
      end

      // Reset the core domain alone for 12 core_clk cycles
      begin
        #(fall_edge_index * AxilPeriod - fall_before);
        early_ready_at_fall += int'(write ? awready && wready : arready);
        fall_time = $realtime;
        core_rst_n = 1'b0;
        #(12 * CorePeriod);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    repeat (4) @(posedge axil_clk);

    // Compare the master's count of handshakes and responses with the slave's
    checks++;
    if (master_handshakes - master_before != slave_handshakes - slave_before) begin
      fail($sformatf("handshakes: master counted %0d, slave took %0d (%s)", master_handshakes - master_before,
                     slave_handshakes - slave_before, what));
    end
    if (master_responses - master_responses_before != master_handshakes - master_before ||
        slave_responses - slave_responses_before != slave_handshakes - slave_before) begin
      fail($sformatf("responses: master saw %0d for %0d handshakes, slave gave %0d for %0d (%s)",
                     master_responses - master_responses_before, master_handshakes - master_before,
                     slave_responses - slave_responses_before, slave_handshakes - slave_before, what));
    end
    if (outstanding) begin
      fail($sformatf("slave: request taken with no response (%s)", what));
    end

    // Classify the handshake against the reset
    taken_edge = 0;
    if (taken && taken_time > fall_time) begin
      taken_edge = 1 + int'($floor((taken_time - fall_time - fall_before) / AxilPeriod + 0.5));
    end
    if (taken && taken_time > release_time) begin
      early_after++;
    end else if (taken && taken_edge == 1) begin
      early_first++;
    end else if (taken && taken_edge == 2) begin
      early_second++;
    end else if (taken && taken_edge == 0) begin
      early_before++;
    end else if (taken) begin
      fail($sformatf("early master: request taken at axil_clk edge %0d after core_rst_n fell (%s)", taken_edge, what));
    end
    early_slverr += int'(answered && resp == RespSlverr);

    // Check the effect: undone by the reset unless the request was taken after it
    if (write) begin
      expect_read(16'h0024, taken_time > release_time ? 32'd7 : 32'd0, RespOkay,
                  $sformatf("IRQ_ENABLE after the early master's write (%s)", what));
    end else if (answered && data != (resp == RespOkay && taken_time < release_time ? 32'd2 : 32'd0)) begin
      fail($sformatf("early master: read data %h with resp %0d (%s)", data, resp, what));
    end
  endtask

  // Sweep the input path, the fall offset and the edge before which the core reset falls
  task automatic early_master_sweep();
    real delays [3];
    real offsets [6];
    int edges [4];
    delays = '{6.0, 3.0, 7.5};
    offsets = '{3.0, 5.5, 1.0, 8.0, 12.0, 17.0};
    edges = '{2, 1, 3, 4};
    if (bad_cut_okay) begin
      force u_slave.finish_error = 1'b0;
    end
    $display("axil_tb: early master, edges counted from the offer, so that an idle slave raises its ready at edge 1 and takes the request at edge 2");
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < 3; d++) begin
        $display("axil_tb: early master, %s, input path %0.1f ns", kind == 0 ? "writes" : "reads", delays[d]);
        for (int e = 0; e < 4; e++) begin
          for (int o = 0; o < 6; o++) begin
            // A fall at the master's decision time is a race in either direction
            if (offsets[o] != delays[d]) begin
              early_case(kind == 0, delays[d], edges[e], offsets[o]);
            end
          end
        end
      end
    end
    $display("axil_tb: early master, %0d cases, ready high at the fall in %0d, taken before the fall %0d, at the first edge %0d, at the second %0d, after the release %0d, %0d SLVERR",
             early_cases, early_ready_at_fall, early_before, early_first, early_second, early_after, early_slverr);
    if (early_first == 0 || early_second == 0 || early_ready_at_fall == 0) begin
      fail("early master: no request was taken at the first or second edge after the fall");
    end
  endtask

  // Snapshot of the core registers
  function automatic logic [159:0] core_state();
    return 160'({u_regs.adapt, u_regs.set_reg, u_regs.mu, u_regs.eps, u_regs.power_floor, u_regs.rate,
                 u_regs.irq_enable, u_regs.irq_status, delay_now});
  endfunction

  // Apply one reset case around one transfer
  // kind 0: core, 1: AXI, 2: both with the core released first, 3: both with AXI first.
  // transfer 0: write, 1: read, 2: write with the response held, 3: read with the response held.
  // length: core_clk cycles of the reset.
  task automatic reset_case(int kind, int transfer, int offset, int length);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [159:0] snapshot;
    real core_release_time;

    // Set a known state
    expect_write(16'h0014, 32'h0000_1357, 4'hF, RespOkay, "MU set");
    expect_write(16'h0018, 32'h0000_2000, 4'hF, RespOkay, "EPS set");
    @(posedge axil_clk);

    fork
      begin
        case (transfer)
          0: axi_write(16'h0018, 32'h0000_3000, 4'hF, resp, done);
          1: axi_read(16'h0014, data, resp, done);
          2: axi_write(16'h0018, 32'h0000_3000, 4'hF, resp, done, 12);
          default: axi_read(16'h0014, data, resp, done, 12);
        endcase
      end
      begin
        #(offset * CorePeriod + 1.0);
        if (kind != 1) begin
          core_rst_n = 1'b0;
        end
        if (kind != 0) begin
          axil_rst_n = 1'b0;
        end
        snapshot = core_state();
        fork
          begin
            repeat (length + 4) @(posedge core_clk);
            if (kind == 1 && core_state() != snapshot) begin
              window_changes++;
            end
          end
        join_none
        #(length * CorePeriod);
        core_release_time = $realtime;
        if (kind == 2) begin
          core_rst_n = 1'b1;
          #(3 * CorePeriod);
          axil_rst_n = 1'b1;
        end else if (kind == 3) begin
          axil_rst_n = 1'b1;
          #(3 * CorePeriod);
          core_rst_n = 1'b1;
          core_release_time = $realtime;
        end else begin
          core_rst_n = 1'b1;
          axil_rst_n = 1'b1;
        end
      end
    join
    master_idle();
    wait (core_rst_n && axil_rst_n);
    if (outstanding) begin
      fail($sformatf("request taken with no response, reset kind %0d around transfer %0d at offset %0d", kind,
                     transfer, offset));
    end

    // Access in the first cycle after the reset ends
    // Below the minimum length the outcome is not specified, so MU may keep its value.
    if (kind == 1) begin
      expect_read(16'h0014, 32'h0000_1357, RespOkay, "MU kept through an AXI reset");
    end else if (length < 8) begin
      axi_read(16'h0014, data, resp, done);
      if (!done || resp != RespOkay || (data != 32'h0000_0000 && data != 32'h0000_1357)) begin
        fail($sformatf("MU after a short core reset: read gave %h resp %0d done %0d", data, resp, done));
      end
      short_kept += int'(data == 32'h0000_1357);
    end else begin
      expect_read(16'h0014, 32'h0000_0000, RespOkay, "MU after a core reset");
      // A write held by the master through the reset is accepted after it
      if ((transfer == 0 || transfer == 2) && accept_time > core_release_time) begin
        expect_read(16'h0018, 32'h0000_3000, RespOkay, "EPS written after a core reset");
      end else begin
        expect_read(16'h0018, 32'h0000_1000, RespOkay, "EPS after a core reset");
      end
    end
    expect_read(16'h0000, IdValue, RespOkay, "ID after a reset");
    repeat (3) @(posedge axil_clk);
  endtask

  initial begin
    bad_ready_clear = $test$plusargs("bad_ready_clear");
    bad_ready_gate = $test$plusargs("bad_ready_gate");
    bad_cut_okay = $test$plusargs("bad_cut_okay");
    bad_no_strobe = $test$plusargs("bad_no_strobe");
    bad_no_hold = $test$plusargs("bad_no_hold");
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($test$plusargs("trace")) begin
      $dumpfile("axil_tb.vcd");
      $dumpvars(0, axil_tb);
    end
    master_idle();
    $display("axil_tb: reset");
    #1.0;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(20 * CorePeriod);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    started = 1'b1;
    register_map();
    no_strobe_writes();
    early_master_sweep();

    // Sweep every reset over every core cycle of each transfer
    for (int kind = 0; kind < 4; kind++) begin
      for (int transfer = 0; transfer < 4; transfer++) begin
        $display("axil_tb: reset kind %0d around transfer %0d", kind, transfer);
        for (int offset = 0; offset < 24; offset++) begin
          reset_case(kind, transfer, offset, 8);
        end
      end
    end

    // Try resets of the minimum length and a few core_clk cycles more
    $display("axil_tb: resets of 8 to 11 core_clk cycles");
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        reset_case(kind, offset % 4, offset, 8 + offset % 4);
      end
    end

    // Try resets shorter than the minimum
    // A core reset shorter than the minimum still reaches the register file, after the slave has let
    // go of it, so the slave must stay closed until then.
    $display("axil_tb: resets of 2, 4 and 6 core_clk cycles, below the minimum");
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        reset_case(kind, offset % 4, offset, 2 + 2 * (offset % 3));
      end
    end

    $display("axil_tb: %0d checks, %0d requests cut short got SLVERR, %0d answered before the core reset reached the AXI domain",
             checks, slverr_cut, okay_answered);
    $display("axil_tb: %0d AXI-only resets saw a register change from a write already handed over",
             window_changes);
    $display("axil_tb: %0d short core resets left the register file unchanged", short_kept);
    if (errors == 0) begin
      $display("axil_tb: PASS");
    end else begin
      $display("axil_tb: FAIL with %0d errors", errors);
      $fatal(1, "axil_tb: failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    fail("watchdog");
    $fatal(1, "axil_tb: watchdog");
  end

endmodule

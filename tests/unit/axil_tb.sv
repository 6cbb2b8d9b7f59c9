// AXI4-Lite slave and register file unit test
`timescale 1ns / 1ps
module axil_tb;

  localparam real CorePeriod = 9.433;
  localparam int NumLanes = 8;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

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

  // Reset copies, wired as in the top
  logic core_rst_sync_n;
  logic regs_rst_n;
  logic axil_on_core_n;
  logic axil_rst_sync_n;
  logic core_on_axil_n;
  logic axil_link_rst_n;
  logic core_up_axil_n;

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

  logic [NumLanes-1:0]    coef_req;
  logic                   coef_we;
  logic [7:0]             coef_addr;
  logic [31:0]            coef_wdata;
  logic [3:0]             coef_wmask;
  logic [NumLanes-1:0]    coef_ack;
  logic [32*NumLanes-1:0] coef_rdata;

  int errors = 0;
  int checks = 0;
  int slverr_cut = 0;
  int okay_in_window = 0;
  int window_changes = 0;

  // Clocks with rising edges aligned
  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(CorePeriod) axil_clk = ~axil_clk;

  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_core_reset (
    .clk (core_clk), .rst_in_n (core_rst_n), .scan_mode (1'b0), .rst_out_n (core_rst_sync_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_regs_reset (
    .clk (core_clk), .rst_in_n (core_rst_n), .scan_mode (1'b0), .rst_out_n (regs_rst_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_reset_core (
    .clk (core_clk), .rst_in_n (axil_rst_n), .scan_mode (1'b0), .rst_out_n (axil_on_core_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_axil_reset (
    .clk (axil_clk), .rst_in_n (axil_rst_n), .scan_mode (1'b0), .rst_out_n (axil_rst_sync_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_core_reset_axil (
    .clk (axil_clk), .rst_in_n (core_rst_n), .scan_mode (1'b0), .rst_out_n (core_on_axil_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_axil_reset_link (
    .clk (axil_clk), .rst_in_n (axil_rst_n), .scan_mode (1'b0), .rst_out_n (axil_link_rst_n));
  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_down (
    .clk (axil_clk), .rst_in_n (core_rst_n), .scan_mode (1'b0), .rst_out_n (core_up_axil_n));

  pcc_sequencer u_sequencer (
    .clk (core_clk), .rst_n (core_rst_sync_n), .fd_ready (1'b0), .comp_accept (1'b0),
    .set_reg (set_reg), .slot_cycle (slot_cycle), .take_next (), .take (), .take_idx (),
    .take_idx_hi (), .next_idx (), .block_start_next (), .blk_set (), .clearing (clearing),
    .clear_addr (clear_addr));

  pcc_axil_slave u_slave (
    .clk (axil_clk), .scan_en (1'b0), .axil_rst_n (axil_rst_sync_n),
    .ready_rst_n (axil_rst_sync_n & core_on_axil_n), .link_rst_n (axil_link_rst_n),
    .core_down (!core_up_axil_n),
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
    .s_axil_wdata (wdata), .s_axil_wstrb (wstrb), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
    .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (bready),
    .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
    .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (rready),
    .irq (irq), .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr),
    .req_wdata (req_wdata), .req_wstrb (req_wstrb), .resp_valid (resp_valid),
    .resp_error (resp_error), .resp_rdata (resp_rdata), .irq_pending (irq_pending));

  pcc_regs #(.NUM_LANES(NumLanes)) u_regs (
    .clk (core_clk), .scan_en (1'b0), .rst_n (regs_rst_n), .link_rst_n (regs_rst_n & axil_on_core_n),
    .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .req_wstrb (req_wstrb), .resp_valid (resp_valid), .resp_error (resp_error),
    .resp_rdata (resp_rdata), .irq_pending (irq_pending), .adapt (adapt), .set_reg (set_reg),
    .mu (mu), .eps (eps), .power_floor (power_floor), .rate (rate), .delay_wr (delay_wr),
    .delay_wdata (delay_wdata), .delay_now (delay_now), .clearing (clearing),
    .late_event (late_event), .sat_event (sat_event), .clamp_event (clamp_event),
    .sample_event (sample_event), .active_page (32'hA5C3_0F96), .coef_req (coef_req),
    .coef_we (coef_we), .coef_addr (coef_addr), .coef_wdata (coef_wdata),
    .coef_wmask (coef_wmask), .coef_ack (coef_ack), .coef_rdata (coef_rdata));

  // Stand in for the fine delay's delay register
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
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
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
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

  // Check the port rules at every core edge
  int outstanding = 0;
  bit outstanding_write = 0;
  bit cut_short = 0;
  bit cut_window = 0;
  bit held_valid = 0;
  logic [1:0] held_resp;
  logic [31:0] held_data;
  bit bvalid_q = 0;
  bit rvalid_q = 0;
  real core_fall_time = -1.0;
  real accept_time = -1.0;

  always @(posedge core_clk or negedge core_clk) begin
    if ((!core_rst_n || !axil_rst_n) && (awready || wready || arready)) begin
      $error("a ready is high while a reset is low");
      errors++;
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    if (outstanding > 0 && !bvalid && !rvalid) begin
      cut_short = 1;
    end
    if (bvalid || rvalid) begin
      held_valid = 1;
      held_resp = bvalid ? bresp : rresp;
      held_data = rdata;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      outstanding = 0;
      held_valid = 0;
      cut_short = 0;
      bvalid_q = 0;
      rvalid_q = 0;
    end else begin
      // Count the requests accepted
      if (awvalid && awready && wvalid && wready) begin
        if (!core_rst_n) begin
          $error("write accepted while the core is in reset");
          errors++;
        end
        outstanding++;
        outstanding_write = 1;
        accept_time = $realtime;
      end
      if (arvalid && arready) begin
        if (!core_rst_n) begin
          $error("read accepted while the core is in reset");
          errors++;
        end
        outstanding++;
        outstanding_write = 0;
      end
      if (awvalid && awready && !(wvalid && wready)) begin
        $error("awready without wready");
        errors++;
      end
      if (outstanding > 1) begin
        $error("two requests outstanding");
        errors++;
      end

      // Check each new response
      if ((bvalid && !bvalid_q) || (rvalid && !rvalid_q)) begin
        if (outstanding != 1 || (bvalid && !bvalid_q) != outstanding_write) begin
          $error("a response with no matching request");
          errors++;
        end
        if (cut_short) begin
          if ((bvalid ? bresp : rresp) == 2'b10) begin
            slverr_cut++;
          end else if ($realtime - core_fall_time < 4 * CorePeriod) begin
            okay_in_window++;
          end else begin
            $error("a request cut short by a core reset got OKAY");
            errors++;
          end
        end
        cut_short = 0;
      end

      // Hold an offered response through a core reset
      if (held_valid) begin
        if (!(bvalid || rvalid) && !(bvalid_q && bready) && !(rvalid_q && rready)) begin
          $error("an offered response was dropped");
          errors++;
        end
        if ((bvalid ? bresp : rresp) != held_resp || (rvalid && rdata != held_data)) begin
          $error("an offered response changed");
          errors++;
        end
      end
      if ((bvalid && bready) || (rvalid && rready)) begin
        outstanding--;
        held_valid = 0;
      end
      bvalid_q = bvalid;
      rvalid_q = rvalid;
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
      $error("%s: read %h gave %h resp %0d done %0d, expected %h resp %0d", what, addr, data, resp,
             done, value, want);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] want, input string what);
    logic [1:0] resp;
    bit done;
    axi_write(addr, value, strb, resp, done);
    checks++;
    if (!done || resp != want) begin
      $error("%s: write %h gave resp %0d done %0d, expected %0d", what, addr, resp, done, want);
      errors++;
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
    expect_read(16'h0000, 32'h5043_0801, 2'b00, "ID");
    expect_read(16'h0004, 32'd0, 2'b00, "CTRL reset");
    expect_read(16'h0018, 32'h1000, 2'b00, "EPS reset");
    expect_read(16'h001C, 32'h1_0000, 2'b00, "POWER_FLOOR reset");
    expect_read(16'h0030, 32'hA5C3_0F96, 2'b00, "ACTIVE_PAGE");
    expect_write(16'h0004, 32'hFFFF_FFFF, 4'hF, 2'b00, "CTRL write");
    expect_read(16'h0004, 32'h7, 2'b00, "CTRL read back");
    expect_write(16'h000C, 32'hFFFF_FFFF, 4'hF, 2'b00, "DELAY write");
    expect_read(16'h000C, 32'h7FFF_FFFF, 2'b00, "DELAY read back");
    expect_write(16'h000C, 32'h0012_3400, 4'h2, 2'b00, "DELAY byte write");
    expect_read(16'h000C, 32'h7FFF_34FF, 2'b00, "DELAY byte read back");
    expect_write(16'h0010, 32'hDEAD_BEEF, 4'hF, 2'b00, "DELAY_RATE write");
    expect_read(16'h0010, 32'h0000_BEEF, 2'b00, "DELAY_RATE read back");
    expect_write(16'h0014, 32'h1234_5678, 4'h1, 2'b00, "MU byte write");
    expect_read(16'h0014, 32'h0000_0078, 2'b00, "MU read back");
    expect_write(16'h0018, 32'hFFFF_FFFF, 4'hC, 2'b00, "EPS bytes write");
    expect_read(16'h0018, 32'h00FF_1000, 2'b00, "EPS read back");
    expect_write(16'h001C, 32'hFFFF_FFFF, 4'hF, 2'b00, "POWER_FLOOR write");
    expect_read(16'h001C, 32'h7FFF_FFFF, 2'b00, "POWER_FLOOR read back");
    expect_write(16'h0024, 32'hFFFF_FFFF, 4'hF, 2'b00, "IRQ_ENABLE write");
    expect_read(16'h0024, 32'h7, 2'b00, "IRQ_ENABLE read back");
    expect_write(16'h0008, 32'hFFFF_FFFF, 4'hF, 2'b00, "STATUS write ignored");
    expect_read(16'h0008, {31'd0, clearing}, 2'b00, "STATUS");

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
      $error("irq low with events enabled");
      errors++;
    end
    expect_read(16'h0020, 32'h7, 2'b00, "IRQ_STATUS");
    expect_read(16'h0028, 32'd1, 2'b00, "LATE_COUNT");
    expect_read(16'h002C, 32'd2, 2'b00, "SAT_COUNT");
    expect_read(16'h0034, 32'd2, 2'b00, "SAMPLE_COUNT");
    expect_write(16'h0020, 32'h5, 4'hF, 2'b00, "IRQ_STATUS clear");
    expect_read(16'h0020, 32'h2, 2'b00, "IRQ_STATUS after clear");
    expect_write(16'h0024, 32'h1, 4'hF, 2'b00, "IRQ_ENABLE late only");
    repeat (4) @(posedge axil_clk);
    checks++;
    if (irq) begin
      $error("irq high with its event masked");
      errors++;
    end

    $display("axil_tb: unmapped addresses");
    expect_read(16'h0038, 32'd0, 2'b10, "0x0038");
    expect_read(16'h4000, 32'd0, 2'b10, "0x4000");
    expect_read(16'hA000, 32'd0, 2'b10, "0xA000");
    expect_write(16'hFFFC, 32'd1, 4'hF, 2'b10, "0xFFFC");
    expect_read(16'h0004, 32'h7, 2'b00, "CTRL unchanged");

    $display("axil_tb: coefficients");
    wait_cleared();
    expect_write(16'h8000, 32'h1111_2222, 4'hF, 2'b00, "COEF lane 0 write");
    expect_write(16'h9FFC, 32'h3333_4444, 4'hF, 2'b00, "COEF lane 7 write");
    expect_write(16'h9FFC, 32'hAAAA_BBBB, 4'h4, 2'b00, "COEF lane 7 byte write");
    expect_read(16'h8000, 32'h1111_2222, 2'b00, "COEF lane 0 read");
    expect_read(16'h9FFC, 32'h33AA_4444, 2'b00, "COEF lane 7 read");
    expect_read(16'h8404, 32'd0, 2'b00, "COEF lane 1 read");
  endtask

  // Snapshot of the core registers
  function automatic logic [127:0] core_state();
    return {u_regs.adapt, u_regs.set_reg, u_regs.mu, u_regs.eps, u_regs.power_floor, u_regs.rate,
            u_regs.irq_enable, u_regs.irq_status, delay_now, 22'd0};
  endfunction

  // Apply one reset case around one transfer
  // kind 0: core, 1: AXI, 2: both with the core released first, 3: both with AXI first.
  // transfer 0: write, 1: read, 2: write with the response held, 3: read with the response held.
  task automatic reset_case(int kind, int transfer, int offset, int length);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [127:0] snapshot;
    bit axil_low;
    real release_time;
    real core_release_time;

    // Set a known state
    expect_write(16'h0014, 32'h0000_1357, 4'hF, 2'b00, "MU set");
    expect_write(16'h0018, 32'h0000_2000, 4'hF, 2'b00, "EPS set");
    @(posedge axil_clk);
    axil_low = 0;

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
          axil_low = 1;
        end
        snapshot = core_state();
        fork
          begin
            repeat (2 * length + 4) @(posedge core_clk);
            if (kind == 1 && core_state() != snapshot) begin
              window_changes++;
            end
          end
        join_none
        #(length * 2 * CorePeriod);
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
    release_time = $realtime;

    // Access in the first cycle after the reset ends
    if (kind == 1) begin
      expect_read(16'h0014, 32'h0000_1357, 2'b00, "MU kept through an AXI reset");
    end else begin
      expect_read(16'h0014, 32'h0000_0000, 2'b00, "MU after a core reset");
      // A write held by the master through the reset is accepted after it
      if ((transfer == 0 || transfer == 2) && accept_time > core_release_time) begin
        expect_read(16'h0018, 32'h0000_3000, 2'b00, "EPS written after a core reset");
      end else begin
        expect_read(16'h0018, 32'h0000_1000, 2'b00, "EPS after a core reset");
      end
    end
    expect_read(16'h0000, 32'h5043_0801, 2'b00, "ID after a reset");
    repeat (3) @(posedge axil_clk);
  endtask

  initial begin
    master_idle();
    $display("axil_tb: reset");
    #(20 * CorePeriod + 1.0);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    register_map();

    // Sweep every reset over every core cycle of each transfer
    for (int kind = 0; kind < 4; kind++) begin
      for (int transfer = 0; transfer < 4; transfer++) begin
        $display("axil_tb: reset kind %0d around transfer %0d", kind, transfer);
        for (int offset = 0; offset < 24; offset++) begin
          reset_case(kind, transfer, offset, 4);
        end
      end
    end

    // Try short resets
    $display("axil_tb: resets of 1 to 3 axil_clk cycles");
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        reset_case(kind, offset % 4, offset, 1 + offset % 3);
      end
    end

    $display("axil_tb: %0d checks, %0d requests cut short got SLVERR, %0d got OKAY inside the window",
             checks, slverr_cut, okay_in_window);
    $display("axil_tb: %0d AXI-only resets saw a register change from a write already handed over",
             window_changes);
    if (errors == 0) begin
      $display("axil_tb: 1 passed, 0 failed");
    end else begin
      $display("axil_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $error("axil_tb: watchdog");
    $finish;
  end

endmodule

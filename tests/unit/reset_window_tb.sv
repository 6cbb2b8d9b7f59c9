// Core reset window testbench
`timescale 1ns / 1ps
module reset_window_tb;

  localparam real CorePeriod = 9.433;
  localparam real AxilPeriod = 18.866;
  localparam int NumLanes = 8;
  localparam int NumEngines = NumLanes / 4;
  localparam int NumUnits = 5 + NumLanes + NumEngines;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam logic [31:0] IdValue = 32'h5043_0802;

  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0004;
  localparam logic [15:0] AddrStatus = 16'h0008;
  localparam logic [15:0] AddrDelay = 16'h000C;
  localparam logic [15:0] AddrMu = 16'h0014;
  localparam logic [15:0] AddrActivePage = 16'h0030;
  localparam logic [15:0] AddrCompPower = 16'h0038;
  localparam logic [15:0] AddrCleanPower = 16'h003C;

  // Unit numbers of the reset checks
  localparam int UnitRegs = 0;
  localparam int UnitSequencer = 1;
  localparam int UnitFineDelay = 2;
  localparam int UnitCanceller = 3;
  localparam int UnitUpdater = 4;
  localparam int UnitLane = 5;
  localparam int UnitEngine = 5 + NumLanes;

  // Kinds of port 0 traffic that a coefficient access meets
  localparam int BusyNone = 0;
  localparam int BusyClearing = 1;
  localparam int BusySweep = 2;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

  logic [31:0] s_axis_ref_tdata = 32'd0;
  logic        s_axis_ref_tvalid = 1'b0;
  logic        s_axis_ref_tready;
  logic [31:0] s_axis_comp_tdata = 32'd0;
  logic        s_axis_comp_tvalid = 1'b0;
  logic        s_axis_comp_tready;
  logic [31:0] m_axis_clean_tdata;
  logic        m_axis_clean_tvalid;
  logic        m_axis_clean_tready = 1'b1;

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
  logic [7:0]  scan_out;

  shamal_pcc #(.NUM_LANES(NumLanes)) u_dut (
    .core_clk            (core_clk),
    .axil_clk            (axil_clk),
    .core_rst_n          (core_rst_n),
    .axil_rst_n          (axil_rst_n),
    .s_axis_ref_tdata    (s_axis_ref_tdata),
    .s_axis_ref_tvalid   (s_axis_ref_tvalid),
    .s_axis_ref_tready   (s_axis_ref_tready),
    .s_axis_comp_tdata   (s_axis_comp_tdata),
    .s_axis_comp_tvalid  (s_axis_comp_tvalid),
    .s_axis_comp_tready  (s_axis_comp_tready),
    .m_axis_clean_tdata  (m_axis_clean_tdata),
    .m_axis_clean_tvalid (m_axis_clean_tvalid),
    .m_axis_clean_tready (m_axis_clean_tready),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .irq                 (irq),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // Planted faults
  bit bad_lane_reset = 1'b0;
  bit bad_read_reset = 1'b0;

  int errors = 0;
  int error_limit = 20;

  // Report an error and go on, up to a limit
  task automatic fail(input string message);
    errors++;
    $display("reset_window_tb: error at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("reset_window_tb: FAIL with %0d errors, run stopped", errors);
      $fatal(1, "reset_window_tb: error limit reached");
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

  realtime axil_edge_time = 0.0;

  always @(posedge axil_clk) begin
    axil_edge_time = $realtime;
  end

  // Wait until 1 ns before the next axil_clk edge, where the master decides
  task automatic before_edge();
    realtime target;
    target = axil_edge_time + AxilPeriod - 1.0;
    while (target <= $realtime) begin
      target += AxilPeriod;
    end
    #(target - $realtime);
  endtask

  // Count the axil_clk edges from a time that is not an edge
  function automatic int edges_after(input realtime edge_time, input realtime from);
    return int'($floor((edge_time - from) / AxilPeriod)) + 1;
  endfunction

  // Reset of each unit, as the top wires it
  logic [NumUnits-1:0] unit_rst_n;
  realtime             unit_fall_time [NumUnits];
  logic [NumUnits-1:0] unit_rst_q = '0;

  assign unit_rst_n[UnitRegs] = u_dut.regs_rst_n;
  assign unit_rst_n[UnitSequencer] = u_dut.sequencer_rst_n;
  assign unit_rst_n[UnitFineDelay] = u_dut.fine_delay_rst_n;
  assign unit_rst_n[UnitCanceller] = u_dut.canceller_rst_n;
  assign unit_rst_n[UnitUpdater] = u_dut.updater_rst_n;

  for (genvar l = 0; l < NumLanes; l++) begin : g_lane_reset
    assign unit_rst_n[UnitLane + l] = u_dut.g_lane[l].lane_rst_n;
  end

  for (genvar e = 0; e < NumEngines; e++) begin : g_engine_reset
    assign unit_rst_n[UnitEngine + e] = u_dut.g_engine[e].engine_rst_n;
  end

  function automatic string unit_name(input int unit);
    case (unit)
      UnitRegs:      return "the register file";
      UnitSequencer: return "the sequencer";
      UnitFineDelay: return "the fine delay";
      UnitCanceller: return "the canceller";
      UnitUpdater:   return "the updater";
      default: begin
        if (unit < UnitEngine) begin
          return $sformatf("lane %0d", unit - UnitLane);
        end
        return $sformatf("engine %0d", unit - UnitEngine);
      end
    endcase
  endfunction

  initial begin
    for (int u = 0; u < NumUnits; u++) begin
      unit_fall_time[u] = -1.0;
    end
  end

  // Note the time at which each unit's reset falls
  always @(unit_rst_n) begin
    for (int u = 0; u < NumUnits; u++) begin
      if (unit_rst_n[u] !== 1'b1 && unit_rst_q[u] === 1'b1) begin
        unit_fall_time[u] = $realtime;
      end
    end
    unit_rst_q = unit_rst_n;
  end

  // Core reset window, from the fall until the copies have released
  bit      window_open = 1'b0;
  realtime fall_time = -1.0;
  realtime release_time = -1.0;
  logic    status_at_fall;

  always @(negedge core_rst_n) begin
    fall_time = $realtime;
    status_at_fall = u_dut.clearing;
  end

  // A unit may act on a request only while it is out of reset and has not been reset since the fall
  function automatic bit unit_up(input int unit);
    return unit_rst_n[unit] === 1'b1 && unit_fall_time[unit] < fall_time;
  endfunction

  // Request taken in the window and what the core did with it
  bit          track_on = 1'b0;
  string       track_what;
  bit          track_write;
  bit          track_coef;
  logic [15:0] track_addr;
  logic [31:0] track_data;
  logic [3:0]  track_strb;
  int          track_lane;
  bit          track_started;
  bit          track_issued;
  bit          track_banked;
  bit          track_captured;
  bit          track_delay_taken;
  bit          track_pending_reported;
  bit          track_ahead_clearing;
  bit          track_ahead_sweep;
  bit          track_held_back;
  logic [31:0] track_value;

  // Check that a unit acting on the request is out of reset
  task automatic check_unit(input int unit, input string action);
    string state;
    if (!unit_up(unit)) begin
      state = "asserted";
      if (unit_rst_n[unit] === 1'b1) begin
        state = "pulsed since the fall";
      end
      fail($sformatf("%s: %s %s with its reset %s", track_what, unit_name(unit), action, state));
    end
  endtask

  // Watch the register file
  always @(posedge core_clk) begin
    if (window_open && track_on) begin
      if (u_dut.u_regs.start) begin
        track_started = 1'b1;
        track_value = u_dut.u_regs.read_value;
        check_unit(UnitRegs, "captures the request");
        if (u_dut.u_regs.reg_read) begin
          case ({u_dut.u_regs.req_addr[15:2], 2'b00})
            AddrStatus: check_unit(UnitSequencer, "gives the STATUS value");
            AddrDelay: check_unit(UnitFineDelay, "gives the DELAY value");
            AddrCompPower: check_unit(UnitCanceller, "gives the COMP_POWER and CLEAN_POWER values");
            AddrActivePage: begin
              int lane;
              lane = 0;
              while (lane < NumLanes - 1 && unit_up(UnitLane + lane)) begin
                lane++;
              end
              check_unit(UnitLane + lane, "gives its ACTIVE_PAGE bits");
            end
            default: begin
            end
          endcase
        end
      end
      if (u_dut.u_regs.busy && u_dut.u_regs.any_ack) begin
        check_unit(UnitRegs, "captures the lane's answer");
      end
      if (u_dut.u_fine_delay.delay_wr) begin
        track_delay_taken = 1'b1;
        check_unit(UnitFineDelay, "takes the DELAY write");
      end
    end
  end

  // Watch port 0 of each lane
  for (genvar l = 0; l < NumLanes; l++) begin : g_watch
    bit issue_q = 1'b0;

    always @(posedge core_clk) begin
      if (window_open && track_on) begin
        // A coefficient access waiting in the register file or the lane
        if (u_dut.coef_req[l] && !(track_write ? track_banked : track_captured) && !unit_up(UnitLane + l) &&
            !track_pending_reported) begin
          track_pending_reported = 1'b1;
          fail($sformatf("%s: lane %0d is in reset before the access was done in its bank", track_what, l));
        end
        if (u_dut.g_lane[l].u_lane.axi_issue) begin
          track_issued = 1'b1;
          track_ahead_clearing |= u_dut.g_lane[l].u_lane.clearing;
          track_ahead_sweep |= u_dut.g_lane[l].u_lane.step_valid;
          check_unit(UnitLane + l, "issues the access on port 0");
          if (l != track_lane) begin
            fail($sformatf("%s: lane %0d issues an access", track_what, l));
          end
        end
        if (u_dut.coef_req[l] && !u_dut.g_lane[l].u_lane.axi_issue && !track_issued &&
            u_dut.g_lane[l].u_lane.axi_conflict && unit_up(UnitLane + l)) begin
          track_held_back = 1'b1;
        end
        if (issue_q) begin
          track_banked = 1'b1;
          check_unit(UnitLane + l, "clocks the access into its bank");
          if (!u_dut.g_lane[l].u_lane.port_select || u_dut.g_lane[l].u_lane.port_write != track_write ||
              u_dut.g_lane[l].u_lane.port_addr != track_addr[9:2] ||
              (track_write && (u_dut.g_lane[l].u_lane.port_data != track_data ||
                               u_dut.g_lane[l].u_lane.port_mask != track_strb))) begin
            fail($sformatf("%s: lane %0d presents write %b word %h data %h mask %h to its bank", track_what, l,
                           u_dut.g_lane[l].u_lane.port_write, u_dut.g_lane[l].u_lane.port_addr,
                           u_dut.g_lane[l].u_lane.port_data, u_dut.g_lane[l].u_lane.port_mask));
          end
        end
        if (u_dut.g_lane[l].u_lane.axi_read_data) begin
          track_captured = 1'b1;
          check_unit(UnitLane + l, "captures the read data");
        end
      end
      issue_q = window_open && u_dut.g_lane[l].u_lane.axi_issue;
    end
  end

  // Check that the stream handshakes close at once and stay closed through the clearing
  bit streams_closed = 1'b0;
  bit stream_report = 1'b0;

  always @(negedge core_rst_n) begin
    streams_closed = 1'b1;
    stream_report = 1'b0;
    #0.01;
    if (s_axis_ref_tready || s_axis_comp_tready || m_axis_clean_tvalid) begin
      fail($sformatf("stream ports not closed at once by core_rst_n (s_axis_ref_tready %b s_axis_comp_tready %b m_axis_clean_tvalid %b)",
                     s_axis_ref_tready, s_axis_comp_tready, m_axis_clean_tvalid));
    end
  end

  always @(posedge core_clk) begin
    if (streams_closed && !stream_report && (s_axis_ref_tready || s_axis_comp_tready || m_axis_clean_tvalid)) begin
      stream_report = 1'b1;
      fail($sformatf("stream port open during the core reset or the clearing after it (s_axis_ref_tready %b s_axis_comp_tready %b m_axis_clean_tvalid %b)",
                     s_axis_ref_tready, s_axis_comp_tready, m_axis_clean_tvalid));
    end
  end

  always @(negedge u_dut.clearing) begin
    if (core_rst_n && unit_rst_n[UnitSequencer] && unit_fall_time[UnitSequencer] >= fall_time) begin
      streams_closed = 1'b0;
    end
  end

  // Check that no AXI request is taken from the third edge after the fall to the third after the release
  int axi_requests = 0;
  int axi_responses = 0;

  always @(posedge axil_clk) begin
    if (window_open) begin
      int after_fall;
      int after_release;
      after_fall = edges_after($realtime, fall_time);
      after_release = core_rst_n ? edges_after($realtime, release_time) : 0;
      if (after_fall >= 3 && (!core_rst_n || after_release <= 3) && (awready || wready || arready)) begin
        fail($sformatf("ready high at axil_clk edge %0d after core_rst_n fell (awready %b wready %b arready %b)",
                       after_fall, awready, wready, arready));
      end
    end
    axi_requests += int'(awvalid && awready && wvalid && wready) + int'(arvalid && arready);
    axi_responses += int'(bvalid && bready) + int'(rvalid && rready);
  end

  // Reference and composite sources, a new random sample after each transfer
  // The composite is offered five samples behind the reference, the least lead allowed plus one.
  bit streams_on = 1'b0;
  int ref_count = 0;
  int comp_count = 0;
  int clean_count = 0;

  function automatic logic [31:0] random_sample();
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    sample_i = 12'($urandom);
    sample_q = 12'($urandom);
    return {{4{sample_q[11]}}, sample_q, {4{sample_i[11]}}, sample_i};
  endfunction

  always @(posedge core_clk) begin
    if (s_axis_ref_tvalid && s_axis_ref_tready) begin
      ref_count++;
      s_axis_ref_tdata <= random_sample();
    end
    if (s_axis_comp_tvalid && s_axis_comp_tready) begin
      comp_count++;
      s_axis_comp_tdata <= random_sample();
    end
    if (m_axis_clean_tvalid && m_axis_clean_tready) begin
      clean_count++;
    end
    s_axis_ref_tvalid <= streams_on;
    s_axis_comp_tvalid <= streams_on && ref_count >= comp_count + 5;
  end

  // Restart the sample numbering with the core
  always @(negedge core_rst_n) begin
    ref_count = 0;
    comp_count = 0;
  end

  // Make planted faults: units that enter reset at once
  // bad_lane_reset puts lane 0 in reset at every fall. bad_read_reset puts every unit but the register
  // file in reset at a fall around a register read, as the copies did before they asserted late.
  bit forced = 1'b0;

  always @(negedge core_rst_n) begin
    forced = bad_read_reset && track_on && !track_coef && !track_write;
    if (bad_lane_reset) begin
      force u_dut.g_lane[0].lane_rst_n = 1'b0;
    end
    if (forced) begin
      force u_dut.sequencer_rst_n = 1'b0;
      force u_dut.fine_delay_rst_n = 1'b0;
      force u_dut.canceller_rst_n = 1'b0;
      force u_dut.updater_rst_n = 1'b0;
    end
  end

  always @(posedge core_rst_n) begin
    if (bad_lane_reset) begin
      release u_dut.g_lane[0].lane_rst_n;
    end
    if (forced) begin
      release u_dut.sequencer_rst_n;
      release u_dut.fine_delay_rst_n;
      release u_dut.canceller_rst_n;
      release u_dut.updater_rst_n;
    end
  end

  for (genvar l = 0; l < NumLanes; l++) begin : g_lane_fault
    always @(negedge core_rst_n) begin
      #0.001;
      if (forced) begin
        force u_dut.g_lane[l].lane_rst_n = 1'b0;
      end
    end

    always @(posedge core_rst_n) begin
      if (forced) begin
        release u_dut.g_lane[l].lane_rst_n;
      end
    end
  end

  for (genvar e = 0; e < NumEngines; e++) begin : g_engine_fault
    always @(negedge core_rst_n) begin
      #0.001;
      if (forced) begin
        force u_dut.g_engine[e].engine_rst_n = 1'b0;
      end
    end

    always @(posedge core_rst_n) begin
      if (forced) begin
        release u_dut.g_engine[e].engine_rst_n;
      end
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

  // Write over AXI4-Lite, deciding 1 ns before each edge
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    bit taken;
    done = 1'b0;
    taken = 1'b0;
    resp = 2'b11;
    before_edge();
    #2.0;
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    for (int edges = 0; edges < 2000 && !taken; edges++) begin
      before_edge();
      taken = awready && wready;
      #1.0;
    end
    #1.0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    for (int edges = 0; edges < 2000 && taken && !done; edges++) begin
      before_edge();
      done = bvalid;
      resp = bresp;
      #1.0;
    end
    #1.0;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    bit taken;
    done = 1'b0;
    taken = 1'b0;
    resp = 2'b11;
    data = 32'hX;
    before_edge();
    #2.0;
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    for (int edges = 0; edges < 2000 && !taken; edges++) begin
      before_edge();
      taken = arready;
      #1.0;
    end
    #1.0;
    arvalid = 1'b0;
    for (int edges = 0; edges < 2000 && taken && !done; edges++) begin
      before_edge();
      done = rvalid;
      resp = rresp;
      data = rdata;
      #1.0;
    end
    #1.0;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done || resp != RespOkay || data != value) begin
      fail($sformatf("%s: read %h gave %h resp %0d done %0d, expected %h OKAY", what, addr, data, resp, done,
                     value));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [1:0] resp;
    bit done;
    axi_write(addr, value, 4'hF, resp, done);
    if (!done || resp != RespOkay) begin
      fail($sformatf("%s: write %h gave resp %0d done %0d, expected OKAY", what, addr, resp, done));
    end
  endtask

  // Wait for the end of the clearing after a core reset
  task automatic wait_cleared();
    int cycles;
    cycles = 0;
    while ((u_dut.clearing || !core_rst_n) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 2000) begin
      fail("the bank clearing did not end");
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Reset the core domain alone, with no request around it
  task automatic core_reset(input int low_cycles);
    before_edge();
    #4.0;
    core_rst_n = 1'b0;
    #(low_cycles * CorePeriod);
    core_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // Wait for a lane's delta bus to start an update sweep
  task automatic wait_sweep(output int lane);
    logic [NumLanes-1:0] previous;
    bit found;
    found = 1'b0;
    previous = '1;
    lane = 0;
    for (int cycles = 0; cycles < 40000 && !found; cycles++) begin
      @(negedge core_clk);
      for (int l = 0; l < NumLanes; l++) begin
        if (u_dut.lane_delta_valid[l] && !previous[l] && !found) begin
          found = 1'b1;
          lane = l;
        end
      end
      previous = u_dut.lane_delta_valid;
    end
    if (!found) begin
      fail("no update sweep started in 40000 core_clk cycles");
    end
  endtask

  // Wait for a register value to leave its reset value
  task automatic wait_changed(input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    for (int tries = 0; tries < 100; tries++) begin
      axi_read(addr, data, resp, done);
      if (done && resp == RespOkay && data != 32'd0) begin
        return;
      end
      repeat (200) @(posedge core_clk);
    end
    fail($sformatf("%s still reads zero", what));
  endtask

  // Set up adaptation with the streams running
  task automatic start_adaptation();
    expect_write(AddrMu, 32'h0000_0400, "MU set");
    expect_write(AddrCtrl, 32'h0000_0001, "CTRL set, ADAPT on");
  endtask

  // Case counts
  int cases = 0;
  int first_edge_cases = 0;
  int second_edge_cases = 0;
  int first_half_falls = 0;
  int second_half_falls = 0;
  int minimum_resets = 0;
  int longer_resets = 0;
  int ahead_of_clearing = 0;
  int ahead_of_sweep = 0;
  int held_back = 0;
  int coef_cases = 0;
  int read_cases = 0;
  int write_cases = 0;
  int normal_responses = 0;
  int slverr_responses = 0;
  logic [NumLanes-1:0] lanes_covered = '0;

  // One request taken at the first or second axil_clk edge after core_rst_n falls
  // The request is offered after edge k-1, the slave raises its ready at edge k and takes it at edge k+1.
  // core_rst_n falls fall_before ns before edge k+1 for the first edge, or one axil_clk period earlier
  // for the second, and stays low for low_cycles core_clk cycles.
  task automatic window_case(input string name, input bit write, input logic [15:0] addr,
                             input logic [31:0] data, input logic [3:0] strb, input int edge_index,
                             input real fall_before, input int low_cycles, input int busy,
                             input bit hold_back = 1'b0);
    realtime start_time;
    realtime fall_at;
    realtime taken_time;
    realtime response_time;
    realtime follow_time;
    bit taken;
    bit answered;
    bit follow_taken;
    bit follow_answered;
    bit normal;
    bit coef;
    logic [1:0] resp;
    logic [31:0] read_data;
    logic [1:0] follow_resp;
    logic [31:0] follow_data;
    int requests_before;
    int responses_before;
    int taken_edge;
    int offered_edge;
    int follow_edge;
    string action;

    // Aim a held-back write at the tap that port 1 reads in the cycle of its issue, six cycles on
    before_edge();
    if (hold_back) begin
      addr[6:2] = 5'd30 - (u_dut.slot_cycle + 5'd6);
    end
    coef = addr[15:13] == 3'b100;
    cases++;
    coef_cases += int'(coef);
    read_cases += int'(!write);
    write_cases += int'(write);
    first_edge_cases += int'(edge_index == 1);
    second_edge_cases += int'(edge_index == 2);
    first_half_falls += int'(fall_before > CorePeriod);
    second_half_falls += int'(fall_before < CorePeriod);
    minimum_resets += int'(low_cycles == 8);
    longer_resets += int'(low_cycles > 8);
    action = "read of";
    if (write) begin
      action = "write to";
    end
    track_what = $sformatf("%s%s %h taken at axil_clk edge %0d after the fall, %0.1f ns before edge k+1, low %0d cycles",
                           name == "" ? "" : {name, " "}, action, addr, edge_index, fall_before, low_cycles);
    $display("reset_window_tb: case %0d, %s", cases, track_what);

    // Track the request
    track_write = write;
    track_coef = coef;
    track_addr = addr;
    track_data = data;
    track_strb = strb;
    track_lane = coef ? int'(addr[12:10]) : -1;
    track_started = 1'b0;
    track_issued = 1'b0;
    track_banked = 1'b0;
    track_captured = 1'b0;
    track_delay_taken = 1'b0;
    track_pending_reported = 1'b0;
    track_ahead_clearing = 1'b0;
    track_ahead_sweep = 1'b0;
    track_held_back = 1'b0;
    track_value = 32'hX;
    track_on = 1'b1;
    requests_before = axi_requests;
    responses_before = axi_responses;

    // Line up with edge k-1
    #1.0;
    start_time = $realtime;
    fall_at = start_time + 2.0 * AxilPeriod - fall_before - (edge_index == 2 ? AxilPeriod : 0.0);
    taken = 1'b0;
    answered = 1'b0;
    follow_taken = 1'b0;
    follow_answered = 1'b0;
    taken_time = 0.0;
    response_time = 0.0;
    follow_time = 0.0;
    resp = 2'b11;
    read_data = 32'hX;
    follow_resp = 2'b11;
    follow_data = 32'hX;

    fork
      // Reset the core domain alone
      begin
        #(fall_at - $realtime);
        window_open = 1'b1;
        core_rst_n = 1'b0;
        #(low_cycles * CorePeriod);
        core_rst_n = 1'b1;
        release_time = $realtime;

        // Close the window once the copies have released
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        window_open = 1'b0;
        track_on = 1'b0;
      end

      // Offer the request, then a read of STATUS once the response is taken
      begin
        #1.0;
        bready = 1'b1;
        rready = 1'b1;
        if (write) begin
          awaddr = addr;
          wdata = data;
          wstrb = strb;
          awvalid = 1'b1;
          wvalid = 1'b1;
        end else begin
          araddr = addr;
          arvalid = 1'b1;
        end
        for (int edges = 0; edges < 8 && !taken; edges++) begin
          before_edge();
          taken = write ? awready && wready : arready;
          #1.0;
          taken_time = $realtime;
        end
        #1.0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        for (int edges = 0; edges < 40 && taken && !answered; edges++) begin
          before_edge();
          answered = write ? bvalid : rvalid;
          resp = write ? bresp : rresp;
          read_data = rdata;
          #1.0;
          response_time = $realtime;
        end
        #1.0;
        araddr = AddrStatus;
        arvalid = 1'b1;
        for (int edges = 0; edges < 200 && !follow_taken; edges++) begin
          before_edge();
          follow_taken = arready;
          #1.0;
          follow_time = $realtime;
        end
        #1.0;
        arvalid = 1'b0;
        for (int edges = 0; edges < 40 && follow_taken && !follow_answered; edges++) begin
          before_edge();
          follow_answered = rvalid;
          follow_resp = rresp;
          follow_data = rdata;
          #1.0;
        end
        #1.0;
        bready = 1'b0;
        rready = 1'b0;
      end
    join

    // Check the handshake edge
    normal = 1'b0;
    taken_edge = taken ? edges_after(taken_time, fall_time) : 0;
    if (!taken) begin
      fail($sformatf("%s: never taken", track_what));
    end else if (taken_time < fall_time || taken_edge != edge_index) begin
      fail($sformatf("%s: taken at axil_clk edge %0d after the fall", track_what, taken_edge));
    end else begin
      // Check the response against the Resets table
      normal = edge_index == 1 && !coef;
      offered_edge = edges_after(response_time, fall_time) - 1;
      if (!answered) begin
        fail($sformatf("%s: no response", track_what));
      end else if (normal) begin
        normal_responses++;
        if (resp != RespOkay || offered_edge != 2) begin
          fail($sformatf("%s: response %0d offered at edge %0d, expected OKAY at edge 2", track_what, resp,
                         offered_edge));
        end else if (!write && read_data !== track_value) begin
          fail($sformatf("%s: read data %h, the register file captured %h", track_what, read_data,
                         track_value));
        end else if (!write && addr == AddrStatus && !status_at_fall && read_data != 32'd0) begin
          fail($sformatf("%s: STATUS reads %h, it read 0 before the fall", track_what, read_data));
        end
      end else begin
        slverr_responses++;
        if (resp != RespSlverr || offered_edge > 3) begin
          fail($sformatf("%s: response %0d offered at edge %0d, expected SLVERR by edge 3", track_what, resp,
                         offered_edge));
        end else if (!write && read_data != 32'd0) begin
          fail($sformatf("%s: SLVERR with read data %h", track_what, read_data));
        end
      end
    end

    // Check that the request was performed before its units entered reset
    if (!track_started) begin
      fail($sformatf("%s: the register file never started the request", track_what));
    end else if (coef && write && !track_banked) begin
      fail($sformatf("%s: never done in the bank of lane %0d", track_what, track_lane));
    end else if (coef && !write && !track_captured) begin
      fail($sformatf("%s: never read from the bank of lane %0d", track_what, track_lane));
    end else if (!coef && write && addr == AddrDelay && !track_delay_taken) begin
      fail($sformatf("%s: the fine delay never took the write", track_what));
    end
    if (coef && track_banked) begin
      lanes_covered[track_lane] = 1'b1;
    end
    if (busy == BusyClearing && !track_ahead_clearing) begin
      fail($sformatf("%s: the access did not meet the bank clearing", track_what));
    end
    if (busy == BusySweep && !track_ahead_sweep) begin
      fail($sformatf("%s: the access did not meet an update sweep", track_what));
    end
    if (hold_back && !track_held_back) begin
      fail($sformatf("%s: the write did not meet port 1's read of its tap", track_what));
    end
    ahead_of_clearing += int'(track_ahead_clearing);
    ahead_of_sweep += int'(track_ahead_sweep);
    held_back += int'(track_held_back);

    // Check that the reset reached every unit
    for (int u = 0; u < NumUnits; u++) begin
      if (unit_fall_time[u] < fall_time) begin
        fail($sformatf("%s: the core reset never reached %s", track_what, unit_name(u)));
      end
    end

    // Check the first request after the release and the number of responses
    follow_edge = follow_taken ? edges_after(follow_time, release_time) : 0;
    if (!follow_taken || follow_time < release_time || follow_edge != 4) begin
      fail($sformatf("%s: STATUS read offered during the reset taken %0d at axil_clk edge %0d after the release, expected edge 4",
                     track_what, follow_taken, follow_edge));
    end else if (!follow_answered || follow_resp != RespOkay || follow_data != 32'd1) begin
      fail($sformatf("%s: STATUS read after the release gave %h resp %0d done %0d, expected 1 OKAY", track_what,
                     follow_data, follow_resp, follow_answered));
    end
    if (axi_requests - requests_before != 2 || axi_responses - responses_before != 2) begin
      fail($sformatf("%s: %0d requests taken and %0d responses, expected 2 and 2", track_what,
                     axi_requests - requests_before, axi_responses - responses_before));
    end

    // Check that the reset undid the request and that the block works
    wait_cleared();
    if (coef) begin
      logic [31:0] value;
      expect_read(addr, 32'd0, $sformatf("%s: word after the clearing", track_what));
      value = $urandom;
      expect_write(addr, value, $sformatf("%s: word written after the clearing", track_what));
      expect_read(addr, value, $sformatf("%s: word read back after the clearing", track_what));
    end else if (write) begin
      expect_read(addr, 32'd0, $sformatf("%s: register after the reset", track_what));
    end else begin
      expect_read(AddrId, IdValue, $sformatf("%s: ID after the reset", track_what));
    end
    if (streams_on) begin
      int cleaned;
      cleaned = clean_count;
      repeat (1200) @(posedge core_clk);
      if (clean_count == cleaned) begin
        fail($sformatf("%s: no cleaned sample in 1200 cycles after the clearing", track_what));
      end
    end
  endtask

  initial begin
    int lane;
    logic [31:0] value;
    bad_lane_reset = $test$plusargs("bad_lane_reset");
    bad_read_reset = $test$plusargs("bad_read_reset");
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($test$plusargs("trace")) begin
      $dumpfile("reset_window_tb.vcd");
      $dumpvars(0, reset_window_tb);
    end
    master_idle();

    // Keep the design's assertions off until every unit copy has asserted, because the copies start
    // from random values and assert only at the tenth core_clk edge
    $display("reset_window_tb: reset of both domains");
    $assertoff(0, u_dut);
    #1.0;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(20 * CorePeriod);
    if (unit_rst_n != '0) begin
      fail($sformatf("unit resets %b after 20 core_clk cycles of core_rst_n low", unit_rst_n));
    end
    $asserton(0, u_dut);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_cleared();
    expect_read(AddrId, IdValue, "ID");
    expect_read(AddrStatus, 32'd0, "STATUS after the clearing");
    streams_on = 1'b1;
    repeat (200) @(posedge core_clk);

    // Coefficient accesses with port 0 free
    $display("reset_window_tb: coefficient accesses with port 0 free");
    window_case("issue case,", 1'b1, 16'h8000, 32'h0000_4000, 4'hF, 1, 3.0, 12, BusyNone);
    window_case("issue case,", 1'b1, 16'h8000, 32'h0000_4000, 4'hF, 1, 8.0, 12, BusyNone);
    window_case("lane 3,", 1'b1, 16'h8C44, 32'h1357_9BDF, 4'hF, 2, 3.0, 8, BusyNone);
    window_case("lane 5,", 1'b1, 16'h9480, 32'h2468_ACE0, 4'hF, 1, 12.0, 8, BusyNone);
    expect_write(16'h8404, 32'h5A5A_A5A5, "lane 1 word set");
    window_case("lane 1,", 1'b0, 16'h8404, 32'd0, 4'h0, 1, 16.0, 20, BusyNone);
    expect_write(16'h9888, 32'h0F0F_F0F0, "lane 6 word set");
    window_case("lane 6,", 1'b0, 16'h9888, 32'd0, 4'h0, 2, 12.0, 8, BusyNone);
    window_case("lane 7,", 1'b1, 16'h9FFC, 32'h7654_3210, 4'h6, 2, 16.0, 20, BusyNone);
    window_case("held back, lane 5,", 1'b1, 16'h9500, 32'h0BAD_CAFE, 4'hF, 2, 16.0, 8, BusyNone, 1'b1);
    window_case("held back, lane 2,", 1'b1, 16'h8A00, 32'h0D15_EA5E, 4'hF, 1, 8.0, 8, BusyNone, 1'b1);

    // Coefficient accesses during the bank clearing of an earlier reset
    $display("reset_window_tb: coefficient accesses during the clearing after a reset");
    core_reset(8);
    repeat (40) @(posedge core_clk);
    window_case("clearing, lane 2,", 1'b1, 16'h8850, 32'h1111_2222, 4'hF, 1, 8.0, 8, BusyClearing);
    core_reset(12);
    repeat (60) @(posedge core_clk);
    window_case("clearing, lane 4,", 1'b0, 16'h9020, 32'd0, 4'h0, 2, 3.0, 20, BusyClearing);
    core_reset(8);
    repeat (100) @(posedge core_clk);
    window_case("clearing, lane 6,", 1'b1, 16'h9BFC, 32'h3333_4444, 4'h9, 2, 12.0, 8, BusyClearing);
    core_reset(8);
    repeat (150) @(posedge core_clk);
    window_case("clearing, lane 0,", 1'b0, 16'h80FC, 32'd0, 4'h0, 1, 16.0, 8, BusyClearing);
    core_reset(8);
    repeat (80) @(posedge core_clk);
    window_case("clearing, held back, lane 3,", 1'b1, 16'h8D00, 32'h5555_AAAA, 4'hF, 2, 12.0, 8, BusyClearing, 1'b1);

    // Coefficient accesses during update sweeps
    $display("reset_window_tb: coefficient accesses during update sweeps, ADAPT on");
    for (int k = 0; k < 4; k++) begin
      logic [15:0] addr;
      start_adaptation();
      wait_sweep(lane);
      addr = {3'b100, 3'(lane), 8'($urandom), 2'b00};
      case (k)
        0: window_case("sweep,", 1'b1, addr, $urandom, 4'hF, 1, 3.0, 8, BusySweep);
        1: window_case("sweep,", 1'b0, addr, 32'd0, 4'h0, 2, 8.0, 12, BusySweep);
        2: window_case("sweep,", 1'b1, addr, $urandom, 4'hF, 2, 16.0, 8, BusySweep);
        default: window_case("sweep,", 1'b0, addr, 32'd0, 4'h0, 1, 12.0, 20, BusySweep);
      endcase
    end

    // Register reads of values that units hold
    $display("reset_window_tb: register reads");
    window_case("issue case,", 1'b0, AddrStatus, 32'd0, 4'h0, 1, 3.0, 12, BusyNone);
    window_case("", 1'b0, AddrStatus, 32'd0, 4'h0, 2, 8.0, 8, BusyNone);
    expect_write(AddrDelay, 32'h0090_0000, "DELAY set");
    wait_changed(AddrDelay, "DELAY");
    window_case("", 1'b0, AddrDelay, 32'd0, 4'h0, 1, 8.0, 8, BusyNone);
    expect_write(AddrDelay, 32'h0130_0000, "DELAY set");
    wait_changed(AddrDelay, "DELAY");
    window_case("", 1'b0, AddrDelay, 32'd0, 4'h0, 2, 16.0, 8, BusyNone);
    start_adaptation();
    wait_changed(AddrActivePage, "ACTIVE_PAGE");
    window_case("", 1'b0, AddrActivePage, 32'd0, 4'h0, 1, 16.0, 12, BusyNone);
    start_adaptation();
    wait_changed(AddrActivePage, "ACTIVE_PAGE");
    window_case("", 1'b0, AddrActivePage, 32'd0, 4'h0, 2, 3.0, 8, BusyNone);
    wait_changed(AddrCompPower, "COMP_POWER");
    window_case("", 1'b0, AddrCompPower, 32'd0, 4'h0, 1, 12.0, 8, BusyNone);
    wait_changed(AddrCompPower, "COMP_POWER");
    window_case("", 1'b0, AddrCleanPower, 32'd0, 4'h0, 1, 3.0, 20, BusyNone);
    wait_changed(AddrCompPower, "COMP_POWER");
    window_case("", 1'b0, AddrCompPower, 32'd0, 4'h0, 2, 12.0, 12, BusyNone);

    // Register writes
    $display("reset_window_tb: register writes");
    window_case("", 1'b1, AddrCtrl, 32'h0000_0005, 4'hF, 1, 3.0, 8, BusyNone);
    window_case("", 1'b1, AddrCtrl, 32'h0000_0003, 4'hF, 2, 12.0, 12, BusyNone);
    window_case("", 1'b1, AddrDelay, 32'h0040_0000, 4'hF, 1, 8.0, 8, BusyNone);
    window_case("", 1'b1, AddrDelay, 32'h0080_0000, 4'hF, 2, 16.0, 20, BusyNone);
    window_case("", 1'b1, AddrMu, 32'h0000_1234, 4'hF, 1, 16.0, 12, BusyNone);
    window_case("", 1'b1, AddrMu, 32'h0000_4321, 4'hF, 2, 3.0, 8, BusyNone);

    // Check the coverage of the cases
    $display("reset_window_tb: %0d cases, %0d at the first edge and %0d at the second, falls %0d in the first core_clk half and %0d in the second, %0d minimum resets and %0d longer",
             cases, first_edge_cases, second_edge_cases, first_half_falls, second_half_falls, minimum_resets,
             longer_resets);
    $display("reset_window_tb: %0d coefficient cases on lanes %b, %0d ahead of the clearing, %0d ahead of an update sweep, %0d held back a cycle",
             coef_cases, lanes_covered, ahead_of_clearing, ahead_of_sweep, held_back);
    $display("reset_window_tb: %0d reads and %0d writes, %0d normal responses and %0d SLVERR",
             read_cases, write_cases, normal_responses, slverr_responses);
    if (ahead_of_clearing == 0 || ahead_of_sweep == 0 || held_back == 0 || $countones(lanes_covered) < 6 ||
        normal_responses == 0 || slverr_responses == 0) begin
      fail("the cases did not cover the clearing, the sweeps, a held-back write, six lanes and both responses");
    end
    if (errors == 0) begin
      $display("reset_window_tb: PASS");
    end else begin
      $display("reset_window_tb: FAIL with %0d errors", errors);
      $fatal(1, "reset_window_tb: failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    fail("watchdog");
    $fatal(1, "reset_window_tb: watchdog");
  end

endmodule

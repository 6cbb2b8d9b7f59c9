// Four-state reset check
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 4.7165;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int LATE_CORE_EDGES = 10;
  localparam int SETTLE_CYCLES = 40;
  localparam int RELEASE_CORE_CYCLES = 6;

  logic        core_clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        core_rst_n;
  logic        axil_rst_n;
  logic [31:0] s_axis_ref_tdata = '0;
  logic        s_axis_ref_tvalid = 1'b0;
  logic        s_axis_ref_tready;
  logic [31:0] s_axis_comp_tdata = '0;
  logic        s_axis_comp_tvalid = 1'b0;
  logic        s_axis_comp_tready;
  logic [31:0] m_axis_clean_tdata;
  logic        m_axis_clean_tvalid;
  logic        m_axis_clean_tready = 1'b1;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  shamal_pcc dut (.*);
  reset_xcheck_flops flops ();

  // Clocks: the AXI4-Lite clock is the core clock divided by two, rising edges aligned
  bit clocks_on = 1'b0;
  initial begin
    wait (clocks_on);
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end
  always @(posedge core_clk) axil_clk <= !axil_clk;

  int cycle = 0;
  always @(posedge core_clk) cycle++;

  // Watch the control outputs at every falling edge of the core clock
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int data_unknown = 0;
  string phase = "power-up";
  bit reported [string];

  task automatic flag(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (33'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("XCHECK %s unknown (%b) in core cycle %0d, %s", name, value & mask, cycle, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      flag("s_axis_ref_tready", s_axis_ref_tready, 1);
      flag("s_axis_comp_tready", s_axis_comp_tready, 1);
      flag("m_axis_clean_tvalid", m_axis_clean_tvalid, 1);
      flag("s_axil_awready", s_axil_awready, 1);
      flag("s_axil_wready", s_axil_wready, 1);
      flag("s_axil_bvalid", s_axil_bvalid, 1);
      flag("s_axil_bresp", s_axil_bresp, 2);
      flag("s_axil_arready", s_axil_arready, 1);
      flag("s_axil_rvalid", s_axil_rvalid, 1);
      flag("s_axil_rresp", s_axil_rresp, 2);
      flag("irq", irq, 1);
      flag("scan_out", scan_out, 8);

      // Read data is zero after an AXI reset and known with rvalid
      flag("s_axil_rdata", s_axil_rdata, 32);

      // Cleaned data may be unknown only while tvalid is low
      if (m_axis_clean_tvalid === 1'b1) begin
        flag("m_axis_clean_tdata", m_axis_clean_tdata, 32);
      end else if ($isunknown(m_axis_clean_tdata)) begin
        data_unknown++;
      end
    end
  end

  // AXI4-Lite accesses
  task automatic axil_write(logic [15:0] address, logic [31:0] data);
    @(posedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    fork
      begin
        do @(posedge axil_clk); while (!s_axil_awready);
        s_axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge axil_clk); while (!s_axil_wready);
        s_axil_wvalid <= 1'b0;
      end
    join
    do @(posedge axil_clk); while (!s_axil_bvalid);
    $display("reset xcheck: write 0x%04h gets response %0d", address, s_axil_bresp);
  endtask

  task automatic axil_read(logic [15:0] address);
    @(posedge axil_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    $display("reset xcheck: read 0x%04h gives 0x%08h, response %0d", address, s_axil_rdata, s_axil_rresp);
  endtask

  // Apply a reset for its minimum length, between two falling edges of the core clock
  // The flops that the reset clears at once are compared 1 ns after it falls, before the next clock
  // edge, so that a unit whose reset arrives only through the synchroniser's first edge is seen.
  task automatic pulse(bit core, bit axil, string name);
    @(negedge core_clk);
    phase = name;
    if (core) core_rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    if (core) begin
      fork
        late(core, axil, name);
      join_none
    end
    #1ns;
    flops.check(core, axil, flops.ASSERTED, {name, ", 1 ns after assertion"});
    repeat (RESET_CORE_CYCLES) @(negedge core_clk);
    flops.check(core, axil, flops.HELD, {name, ", end of minimum length"});
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("reset xcheck: %s released in core cycle %0d", name, cycle);
    fork
      settle(core, axil, name);
    join_none
  endtask

  // Look at the units that enter a core reset late while their copies are asserted
  // With a reset of the minimum length the copies assert at the tenth core_clk edge after the fall, after
  // core_rst_n has risen, and release at the next edge, so the units hold their reset values only in the
  // cycle between those two edges.
  task automatic late(bit core, bit axil, string name);
    repeat (LATE_CORE_EDGES) @(negedge core_clk);
    flops.check(core, axil, flops.LATE, {name, ", tenth edge after the fall"});
  endtask

  // Look at the reset flops again once every copy and synchroniser has released
  task automatic settle(bit core, bit axil, string name);
    repeat (RELEASE_CORE_CYCLES) @(negedge core_clk);
    flops.check(core, axil, flops.RELEASED, {name, ", after release"});
  endtask

  // Offer a few stream samples
  task automatic traffic(int cycles);
    s_axis_ref_tvalid <= 1'b1;
    s_axis_comp_tvalid <= 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      s_axis_ref_tdata <= {4'h0, 12'(i * 37), 4'h0, 12'(i * 91)};
      s_axis_comp_tdata <= {4'h0, 12'(i * 53), 4'h0, 12'(i * 17)};
    end
    s_axis_ref_tvalid <= 1'b0;
    s_axis_comp_tvalid <= 1'b0;
  endtask

  initial begin
    // Assert both resets from power-up with the clocks stopped
    #1ns;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #1ns;
    $display("reset xcheck: both resets asserted with the clocks stopped");
    flops.check(1'b1, 1'b1, flops.ASSERTED, "power-up, clocks stopped");

    // Hold both resets for their minimum length with the clocks running
    // The design's assertions stay off until the unit copies first assert, because until then their
    // disable condition is unknown.
    $assertoff(0, dut);
    clocks_on = 1'b1;
    fork
      begin
        late(1'b1, 1'b1, "power-up");
        $asserton(0, dut);
      end
    join_none
    $display("reset xcheck: both resets low for %0d core cycles", RESET_CORE_CYCLES);
    repeat (RESET_CORE_CYCLES) @(negedge core_clk);
    checking = 1'b1;
    phase = "both resets, end of minimum length";
    flops.check(1'b1, 1'b1, flops.HELD, "power-up, end of minimum length");
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    phase = "after both resets";
    $display("reset xcheck: both resets released in core cycle %0d", cycle);
    repeat (RELEASE_CORE_CYCLES) @(negedge core_clk);
    flops.check(1'b1, 1'b1, flops.RELEASED, "power-up, after release");
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Access the registers and run some traffic
    axil_read(16'h0000);
    axil_write(16'h0004, 32'h0000_0001);
    axil_read(16'h0004);
    axil_read(16'h0100);
    traffic(400);

    // Reset each domain alone in mid-traffic, then both
    fork
      traffic(200);
      pulse(1'b1, 1'b0, "core reset alone");
    join
    phase = "after core reset alone";
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    axil_read(16'h0008);
    fork
      traffic(200);
      pulse(1'b0, 1'b1, "AXI reset alone");
    join
    phase = "after AXI reset alone";
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    axil_read(16'h0004);
    pulse(1'b1, 1'b1, "both resets");
    phase = "after both resets again";
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    axil_read(16'h0000);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Verdict
    $display("reset xcheck: %0d samples of the control outputs, %0d unknown", samples, unknown);
    $display("reset xcheck: cleaned tdata unknown in %0d samples, all with tvalid low", data_unknown);
    $display("reset xcheck: %0d comparisons of reset flops, %0d faults", flops.compared, flops.faults);
    if (unknown != 0 || flops.faults != 0) begin
      $error("RESET XCHECK FAIL: %0d unknown control outputs, %0d reset flop faults", unknown, flops.faults);
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  // Stop a hung handshake
  initial begin
    #2ms;
    $error("RESET XCHECK FAIL: watchdog");
    $finish;
  end

endmodule

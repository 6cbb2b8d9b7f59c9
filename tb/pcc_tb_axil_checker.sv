// AXI4-Lite port checks

module pcc_tb_axil_checker #(
  // Latest response, after a core reset cut a request short, that may still be OKAY
  parameter int CUT_WINDOW_CYCLES = 2
) (
  input logic        clk,
  input logic        axil_rst_n,
  input logic        core_rst_n,
  // Low until the power-up reset has acted
  input logic        armed,

  input logic [15:0] awaddr,
  input logic        awvalid,
  input logic        awready,
  input logic [31:0] wdata,
  input logic [3:0]  wstrb,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,

  input logic [15:0] araddr,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready
);

  // Previous cycle
  logic        active_q;
  logic        awvalid_q;
  logic        awready_q;
  logic [15:0] awaddr_q;
  logic        wvalid_q;
  logic        wready_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic        bready_q;
  logic [1:0]  bresp_q;
  logic        arvalid_q;
  logic        arready_q;
  logic [15:0] araddr_q;
  logic        rvalid_q;
  logic        rready_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // Requests waiting for their response
  int  writes_open;
  int  reads_open;
  bit  write_cut;
  bit  read_cut;
  int  write_cut_age;
  int  read_cut_age;
  bit  write_offered;
  bit  read_offered;

  // Tallies for the report
  int  write_requests;
  int  read_requests;
  int  write_responses;
  int  read_responses;
  int  cut_slverr;
  int  cut_okay;
  int  cut_okay_age;
  int  responses_held;
  int  axil_reset_edges;
  int  core_reset_edges;

  initial begin
    active_q = 1'b0;
    awvalid_q = 1'b0;
    awready_q = 1'b0;
    awaddr_q = '0;
    wvalid_q = 1'b0;
    wready_q = 1'b0;
    wdata_q = '0;
    wstrb_q = '0;
    bvalid_q = 1'b0;
    bready_q = 1'b0;
    bresp_q = '0;
    arvalid_q = 1'b0;
    arready_q = 1'b0;
    araddr_q = '0;
    rvalid_q = 1'b0;
    rready_q = 1'b0;
    rdata_q = '0;
    rresp_q = '0;
    writes_open = 0;
    reads_open = 0;
    write_cut = 1'b0;
    read_cut = 1'b0;
    write_cut_age = 0;
    read_cut_age = 0;
    write_offered = 1'b0;
    read_offered = 1'b0;
    write_requests = 0;
    read_requests = 0;
    write_responses = 0;
    read_responses = 0;
    cut_slverr = 0;
    cut_okay = 0;
    cut_okay_age = 0;
    responses_held = 0;
    axil_reset_edges = 0;
    core_reset_edges = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL AXI4-Lite port: %s (time %0t)", message, $realtime);
    // Stop here with a failing exit status: $finish would let the caller run on
    $fatal(1, "bench stopped at its first failure");
  endtask

  // Mark requests that a core reset cuts short
  always @(negedge core_rst_n) begin
    if (axil_rst_n) begin
      if (writes_open > 0 && !write_offered) begin
        write_cut = 1'b1;
        write_cut_age = 0;
      end
      if (reads_open > 0 && !read_offered) begin
        read_cut = 1'b1;
        read_cut_age = 0;
      end
      if (bvalid || rvalid)
        responses_held++;
    end
  end

  always @(posedge clk) begin
    if (!armed) begin
      active_q <= 1'b0;
    end else if (!axil_rst_n) begin
      // Check the AXI reset state; a response may take one edge to clear
      assert (!awready && !wready && !arready)
        else fail($sformatf("AXI reset: awready %b wready %b arready %b, all must be 0", awready, wready, arready));
      if (axil_reset_edges > 0) begin
        assert (!bvalid && !rvalid)
          else fail($sformatf("AXI reset: bvalid %b rvalid %b still set", bvalid, rvalid));
      end
      axil_reset_edges++;
      // A core reset that is low through an AXI reset has reached the AXI domain long ago
      core_reset_edges = core_rst_n ? 0 : 3;
      writes_open = 0;
      reads_open = 0;
      write_cut = 1'b0;
      read_cut = 1'b0;
      write_offered = 1'b0;
      read_offered = 1'b0;
      active_q <= 1'b0;
    end else begin
      axil_reset_edges = 0;

      // Check the core reset state
      // The readies change only at axil_clk edges, and the core reset reaches the AXI domain at the
      // second edge after core_rst_n falls, so a request can still be taken at the first two edges.
      if (!core_rst_n)
        core_reset_edges++;
      else
        core_reset_edges = 0;
      if (core_reset_edges > 2) begin
        assert (!awready && !wready && !arready)
          else fail($sformatf("core reset: awready %b wready %b arready %b, all must be 0", awready, wready, arready));
      end

      // Check the master's channels
      if (active_q) begin
        if (awvalid_q && !awready_q) begin
          assert (awvalid && awaddr == awaddr_q)
            else fail("AWVALID dropped or AWADDR changed before AWREADY");
        end
        if (wvalid_q && !wready_q) begin
          assert (wvalid && wdata == wdata_q && wstrb == wstrb_q)
            else fail("WVALID dropped or WDATA/WSTRB changed before WREADY");
        end
        if (arvalid_q && !arready_q) begin
          assert (arvalid && araddr == araddr_q)
            else fail("ARVALID dropped or ARADDR changed before ARREADY");
        end

        // Check the slave's responses
        if (bvalid_q && !bready_q) begin
          assert (bvalid && bresp == bresp_q)
            else fail($sformatf("BVALID dropped or BRESP changed before BREADY (was %b resp %0d, now %b resp %0d)",
                                bvalid_q, bresp_q, bvalid, bresp));
        end
        if (rvalid_q && !rready_q) begin
          assert (rvalid && rdata == rdata_q && rresp == rresp_q)
            else fail($sformatf("RVALID dropped or RDATA/RRESP changed before RREADY (data %08h resp %0d, now valid %b data %08h resp %0d)",
                                rdata_q, rresp_q, rvalid, rdata, rresp));
        end
      end

      // Check that address and data are taken together
      assert ((awvalid && awready) == (wvalid && wready))
        else fail($sformatf("AW and W handshakes in different cycles (aw %b%b, w %b%b)", awvalid, awready, wvalid, wready));

      // Count write requests and responses
      if (awvalid && awready) begin
        assert (core_reset_edges <= 2) else fail("write request accepted while the core domain is in reset");
        assert (writes_open == 0) else fail("second write accepted before the first one's response");
        writes_open++;
        write_requests++;
        // A request taken after core_rst_n fell is cut short like one taken just before it
        write_cut = core_reset_edges > 0;
        write_cut_age = core_reset_edges > 0 ? core_reset_edges - 1 : 0;
        write_offered = 1'b0;
      end
      if (bvalid) begin
        assert (writes_open > 0) else fail("BVALID with no write outstanding");
        if (!write_offered) begin
          write_offered = 1'b1;
          if (write_cut) begin
            if (bresp == 2'b10)
              cut_slverr++;
            else if (write_cut_age <= CUT_WINDOW_CYCLES) begin
              cut_okay++;
              if (write_cut_age > cut_okay_age)
                cut_okay_age = write_cut_age;
            end
            else
              fail($sformatf("write accepted before a core reset got response %0d %0d cycles after it, not SLVERR",
                             bresp, write_cut_age));
          end
        end
      end
      if (bvalid && bready) begin
        writes_open--;
        write_responses++;
        write_cut = 1'b0;
        write_offered = 1'b0;
      end

      // Count read requests and responses
      if (arvalid && arready) begin
        assert (core_reset_edges <= 2) else fail("read request accepted while the core domain is in reset");
        assert (reads_open == 0) else fail("second read accepted before the first one's response");
        reads_open++;
        read_requests++;
        read_cut = core_reset_edges > 0;
        read_cut_age = core_reset_edges > 0 ? core_reset_edges - 1 : 0;
        read_offered = 1'b0;
      end
      if (rvalid) begin
        assert (reads_open > 0) else fail("RVALID with no read outstanding");
        if (!read_offered) begin
          read_offered = 1'b1;
          if (read_cut) begin
            if (rresp == 2'b10)
              cut_slverr++;
            else if (read_cut_age <= CUT_WINDOW_CYCLES) begin
              cut_okay++;
              if (read_cut_age > cut_okay_age)
                cut_okay_age = read_cut_age;
            end
            else
              fail($sformatf("read accepted before a core reset got response %0d %0d cycles after it, not SLVERR",
                             rresp, read_cut_age));
          end
        end
      end
      if (rvalid && rready) begin
        reads_open--;
        read_responses++;
        read_cut = 1'b0;
        read_offered = 1'b0;
      end

      if (write_cut)
        write_cut_age++;
      if (read_cut)
        read_cut_age++;
      active_q <= 1'b1;
    end

    awvalid_q <= awvalid;
    awready_q <= awready;
    awaddr_q <= awaddr;
    wvalid_q <= wvalid;
    wready_q <= wready;
    wdata_q <= wdata;
    wstrb_q <= wstrb;
    bvalid_q <= bvalid;
    bready_q <= bready;
    bresp_q <= bresp;
    arvalid_q <= arvalid;
    arready_q <= arready;
    araddr_q <= araddr;
    rvalid_q <= rvalid;
    rready_q <= rready;
    rdata_q <= rdata;
    rresp_q <= rresp;
  end

endmodule

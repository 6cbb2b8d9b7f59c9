// AXI4-Lite master for the testbench

module pcc_tb_axil_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 4000;
  localparam real DRIVE_NS = 1.0;

  // Options set by the test before a transfer
  int  w_delay;
  int  response_delay;
  bit  hold_response;
  // Offer at once rather than after the next edge, for a read that the test places against a core cycle
  bit  offer_now;

  // Times of the last write
  realtime write_accept_time;
  realtime write_response_time;
  bit      write_accepted;
  bit      write_response_seen;

  // Times of the last read
  realtime read_accept_time;
  realtime read_response_time;
  bit      read_accepted;
  bit      read_response_seen;

  int transfers;

  // Time at which the last transfer ended, just after an edge
  realtime end_time;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    w_delay = 0;
    response_delay = 0;
    hold_response = 1'b0;
    offer_now = 1'b0;
    write_accept_time = 0;
    write_response_time = 0;
    write_accepted = 1'b0;
    write_response_seen = 1'b0;
    read_accept_time = 0;
    read_response_time = 0;
    read_accepted = 1'b0;
    read_response_seen = 1'b0;
    transfers = 0;
    end_time = -1.0;
  end

  // Drop every valid and ready while the AXI domain is in reset
  always @(negedge rst_n) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic timeout_fail(input string what, input logic [15:0] address);
    $display("BENCH FAIL AXI4-Lite %s at address 0x%04h timed out after %0d axil_clk cycles (time %0t)",
             what, address, TIMEOUT_CYCLES, $realtime);
    // Stop here with a failing exit status: $finish would let the caller run on
    $fatal(1, "bench stopped at its first failure");
  endtask

  // Sample at the edge, then drive a little after it; a task's assignments act at once, so driving on the edge
  // itself would race the design's flip-flops.
  task automatic after_edge();
    #(DRIVE_NS);
  endtask

  // Offer the next request in the cycle after the last handshake, or after the next edge
  task automatic start(output bit ready);
    ready = 1'b0;
    if ($realtime != end_time && !offer_now) begin
      @(posedge clk);
      if (!rst_n)
        return;
      after_edge();
    end
    ready = rst_n;
  endtask

  // Write one word; done is 0 when an AXI reset cut the transfer off
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    int  cycles;
    int  seen;
    bit  address_done;
    bit  data_done;
    bit  data_offered;
    bit  address_taken;
    bit  data_taken;
    bit  response_taken;
    bit  ready;

    response = 2'b11;
    done = 1'b0;
    write_accepted = 1'b0;
    write_response_seen = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    data_offered = 1'b0;
    cycles = 0;

    // Offer address and data
    start(ready);
    if (!ready)
      return;
    awaddr = address;
    awvalid = 1'b1;
    if (w_delay == 0) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
      data_offered = 1'b1;
    end

    // Wait for both handshakes
    while (!(address_done && data_done)) begin
      @(posedge clk);
      cycles++;
      if (!rst_n)
        return;
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      if (address_taken) begin
        address_done = 1'b1;
        write_accepted = 1'b1;
        write_accept_time = $realtime;
      end
      if (data_taken)
        data_done = 1'b1;
      after_edge();
      if (address_taken)
        awvalid = 1'b0;
      if (data_taken)
        wvalid = 1'b0;
      if (!data_offered && cycles >= w_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        data_offered = 1'b1;
      end
      if (cycles > TIMEOUT_CYCLES)
        timeout_fail("write address or data", address);
    end

    // Take the response
    seen = 0;
    if (response_delay == 0 && !hold_response)
      bready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (!rst_n)
        return;
      response_taken = bvalid && bready;
      if (bvalid && !write_response_seen) begin
        write_response_seen = 1'b1;
        write_response_time = $realtime;
      end
      if (response_taken)
        response = bresp;
      if (bvalid)
        seen++;
      after_edge();
      if (response_taken) begin
        bready = 1'b0;
        break;
      end
      if (bvalid && seen >= response_delay && !hold_response)
        bready = 1'b1;
      if (cycles > TIMEOUT_CYCLES && !hold_response)
        timeout_fail("write response", address);
    end
    done = 1'b1;
    transfers++;
    end_time = $realtime;
  endtask

  // Read one word; done is 0 when an AXI reset cut the transfer off
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int cycles;
    int seen;
    bit address_taken;
    bit response_taken;
    bit ready;

    data = '0;
    response = 2'b11;
    done = 1'b0;
    read_accepted = 1'b0;
    read_response_seen = 1'b0;
    cycles = 0;

    // Offer the address
    start(ready);
    if (!ready)
      return;
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(posedge clk);
      cycles++;
      if (!rst_n)
        return;
      address_taken = arvalid && arready;
      if (address_taken) begin
        read_accepted = 1'b1;
        read_accept_time = $realtime;
      end
      after_edge();
      if (address_taken) begin
        arvalid = 1'b0;
        break;
      end
      if (cycles > TIMEOUT_CYCLES)
        timeout_fail("read address", address);
    end

    // Take the data
    seen = 0;
    if (response_delay == 0 && !hold_response)
      rready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (!rst_n)
        return;
      response_taken = rvalid && rready;
      if (rvalid && !read_response_seen) begin
        read_response_seen = 1'b1;
        read_response_time = $realtime;
      end
      if (response_taken) begin
        data = rdata;
        response = rresp;
      end
      if (rvalid)
        seen++;
      after_edge();
      if (response_taken) begin
        rready = 1'b0;
        break;
      end
      if (rvalid && seen >= response_delay && !hold_response)
        rready = 1'b1;
      if (cycles > TIMEOUT_CYCLES && !hold_response)
        timeout_fail("read response", address);
    end
    done = 1'b1;
    transfers++;
    end_time = $realtime;
  endtask

endmodule

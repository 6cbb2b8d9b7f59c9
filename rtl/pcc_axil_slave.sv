// AXI4-Lite slave
module pcc_axil_slave (
  input  logic        clk,
  input  logic        scan_en,

  // Resets from the synchronisers
  // The reset also disables the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        axil_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        link_rst_n,
  input  logic        core_down,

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

  // Hand-off to the register file
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        irq_pending
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  logic write_ready;
  logic read_ready;
  logic write_accept;
  logic read_accept;
  logic idle;
  logic request_clk;
  logic finish;
  logic finish_error;
  logic read_data_clk;

  // Offer the readies for one cycle
  // The ready flops are cleared at once only by the AXI reset. A core reset reaches this
  // domain as core_down, a flop on this clock, which holds the readies low from the edge
  // at which it rises, so the readies change only at clock edges and no request is
  // accepted from the third edge after core_rst_n falls. A request is offered only when
  // the previous one has left the register file, which keeps the hand-off a four-phase
  // handshake.
  assign idle = !req_valid && !resp_valid && !s_axil_bvalid && !s_axil_rvalid
                && !write_ready && !read_ready && !core_down;

  always_ff @(posedge clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle && s_axil_awvalid && s_axil_wvalid;
      read_ready <= idle && !(s_axil_awvalid && s_axil_wvalid) && s_axil_arvalid;
    end
  end

  assign s_axil_awready = write_ready && !core_down;
  assign s_axil_wready = write_ready && !core_down;
  assign s_axil_arready = read_ready && !core_down;

  assign write_accept = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_accept = s_axil_arready && s_axil_arvalid;

  // Capture the request
  pcc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (write_accept || read_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= write_accept;
    req_addr <= write_accept ? s_axil_awaddr : s_axil_araddr;
    req_wdata <= s_axil_wdata;
    req_wstrb <= s_axil_wstrb;
  end

  // Hold the request until the register file answers
  // This flop is read by the core domain, so its reset asserts on this clock only.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_valid <= 1'b0;
    end else if (write_accept || read_accept) begin
      req_valid <= 1'b1;
    end else if (finish) begin
      req_valid <= 1'b0;
    end
  end

  // Finish with the answer, or with SLVERR when the core went into reset
  assign finish = req_valid && (resp_valid || core_down);
  assign finish_error = core_down || resp_error;

  // Offer the response
  always_ff @(posedge clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RespOkay;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RespOkay;
    end else begin
      if (finish && req_write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= finish_error ? RespSlverr : RespOkay;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (finish && !req_write) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= finish_error ? RespSlverr : RespOkay;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Run the gate during reset, so the data also clears in a simulation that
  // starts with the reset already low
  pcc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((finish && !req_write) || !axil_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_rdata <= 32'd0;
    end else if (core_down) begin
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rdata <= resp_rdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

  // Check the response rules
  one_response: assert property (@(posedge clk) disable iff (!axil_rst_n)
    finish |-> !(s_axil_bvalid || s_axil_rvalid));

endmodule

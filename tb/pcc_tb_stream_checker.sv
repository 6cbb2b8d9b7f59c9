// AXI4-Stream port checks

module pcc_tb_stream_checker #(
  parameter string NAME = "stream",
  // 1 where the design drives tvalid and tdata
  parameter bit DESIGN_SOURCE = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  // Low until the power-up reset has acted
  input logic        armed,
  input logic        tvalid,
  input logic        tready,
  input logic [31:0] tdata
);

  logic        active_q;
  logic        tvalid_q;
  logic        tready_q;
  logic [31:0] tdata_q;
  longint      transfers;
  int          reset_edges;

  initial begin
    active_q = 1'b0;
    tvalid_q = 1'b0;
    tready_q = 1'b0;
    tdata_q = '0;
    transfers = 0;
    reset_edges = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (time %0t)", NAME, message, $realtime);
    // Stop here with a failing exit status: $finish would let the caller run on
    $fatal(1, "bench stopped at its first failure");
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      active_q <= 1'b0;
    end else if (!rst_n) begin
      // Check that nothing moves in core reset
      reset_edges++;
      if (DESIGN_SOURCE) begin
        assert (!tvalid)
          else fail($sformatf("tvalid set at edge %0d of a core reset", reset_edges));
      end else begin
        assert (!tready)
          else fail($sformatf("tready set at edge %0d of a core reset (tvalid %b)", reset_edges, tvalid));
      end
      active_q <= 1'b0;
    end else begin
      reset_edges = 0;

      // Check that a pending transfer holds
      if (active_q && tvalid_q && !tready_q) begin
        assert (tvalid) else fail("tvalid dropped before tready");
        assert (tdata == tdata_q)
          else fail($sformatf("tdata changed from %08h to %08h before tready", tdata_q, tdata));
      end
      if (tvalid && tready)
        transfers++;
      active_q <= 1'b1;
    end
    tvalid_q <= tvalid;
    tready_q <= tready;
    tdata_q <= tdata;
  end

endmodule

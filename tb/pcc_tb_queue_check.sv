// Estimate queue pointer check

module pcc_tb_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] queue_write,
  input logic [1:0] queue_read
);

  // Start at the first edge with the reset low
  // Before it the pointers hold power-up values that no reset has set yet.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check that both pointers stay within the three entries
  // The equivalence check of the synthesized netlist lets the RTL's x of a read past the last entry
  // take any value, and this check is its reason: no run ever reads there.
  pointer_in_range: assert property (@(posedge clk) !reset_seen || (queue_write != 2'd3 && queue_read != 2'd3))
  else $error("canceller: estimate queue pointer at 3 (write %0d, read %0d)", queue_write, queue_read);

endmodule

// Attach the check to every canceller of the RTL
// The bench of design.json may not look inside the design, so tests/run_bench.py and the
// canceller's unit bench build this file in.
bind pcc_canceller pcc_tb_queue_check u_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .queue_write (queue_write),
  .queue_read  (queue_read)
);

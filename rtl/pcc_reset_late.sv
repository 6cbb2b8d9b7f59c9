// Late-asserting reset synchroniser
module pcc_reset_late #(
  parameter int DELAY = 8
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic late_n,
  output logic pending,
  output logic settled
);

  logic [DELAY+1:0] stage;
  logic [DELAY:1]   fall;

  // Synchronise in stages 0 and 1, then delay
  always_ff @(posedge clk) begin
    stage <= {stage[DELAY:0], rst_in_n};
  end

  // Find each fall on its way through the stages
  for (genvar k = 1; k <= DELAY; k++) begin : g_fall
    assign fall[k] = !stage[k] && stage[k+1];
  end

  // Assert once a fall reaches the last delay stage, and hold while every stage holds the low
  // The logic serves the AXI requests that the slave still takes after the fall before it enters the
  // reset. late_n falls at the ninth edge after rst_in_n falls, however short the low, and rises at the
  // second edge after it rises, so the copies that register it assert at the tenth and release at the
  // third, as behind a two-stage synchroniser.
  assign late_n = !(fall[DELAY] || stage[DELAY:1] == '0);

  // Reset on its way, from the synchroniser's output until the copies have asserted
  // A low shorter than the minimum ends before the copies assert, so the AXI slave stays closed and the
  // lanes keep serving it first until the fall has passed the last delay stage.
  assign pending = !stage[1] || fall != '0;

  // No low left in the stages
  assign settled = &stage[DELAY+1:1];

endmodule

// Reset synchroniser
module pcc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       held_n;

  // Release on the clock, assert at once unless asked otherwise
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end

    assign held_n = stage[1];
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

    assign held_n = stage[1];
  end

  // Bypass in test so that the reset pin drives the flops directly
  assign rst_out_n = scan_mode ? rst_in_n : held_n;

endmodule

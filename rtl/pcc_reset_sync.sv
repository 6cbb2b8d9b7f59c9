// Reset synchroniser
module pcc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0,
  // Assert late: the output falls at the sixth clock edge after rst_in_n falls and rises at the third
  // edge after it rises. A low input shorter than four cycles is not passed on.
  parameter bit LATE_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  localparam int Stages = LATE_ASSERT ? 5 : 2;

  logic [Stages-1:0] stage;
  logic              held_n;

  // Release on the clock, assert at once unless asked otherwise
  if (LATE_ASSERT) begin : g_late_assert
    // The first two stages are the synchroniser. The output register falls only once the last stage
    // has seen the reset too, and rises with the second stage.
    always_ff @(posedge clk) begin
      stage <= {stage[Stages-2:0], rst_in_n};
      held_n <= stage[1] | stage[Stages-1];
    end
  end else if (SYNC_ASSERT) begin : g_sync_assert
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

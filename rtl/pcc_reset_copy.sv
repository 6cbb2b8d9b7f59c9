// Reset copy
module pcc_reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  input  logic sync_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic held_n;

  // Assert with the reset pin, release one edge after the synchroniser
  // The copy is a further stage of the synchroniser, so its release is a data path of one cycle from
  // the synchroniser's last stage, which the layout's timing repair buffers like any other.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= sync_n;
    end
  end

  // Bypass in test so that the reset pin drives the flops directly
  assign rst_out_n = scan_mode ? rst_in_n : held_n;

endmodule

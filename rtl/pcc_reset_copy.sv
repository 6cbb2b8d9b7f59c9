// Reset copy
module pcc_reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  input  logic sync_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic held_n;

  // Assert and release one edge after the synchroniser's output
  // The copy is a further stage of the synchroniser, so both edges are a data path of one cycle from
  // the synchroniser's last stage, which the layout's timing repair buffers like any other.
  always_ff @(posedge clk) begin
    held_n <= sync_n;
  end

  // Bypass in test so that the reset pin drives the flops directly
  assign rst_out_n = scan_mode ? rst_in_n : held_n;

endmodule

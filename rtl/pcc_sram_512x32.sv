// Window and history macro
module pcc_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Port clock gates
  // The macro keeps the word line of a selected edge open while its clock is low,
  // so each port also gets the edge after an access, which registers the deselect,
  // and runs during a core reset, which deselects it from any power-up state. An
  // enable must settle before the edge that it passes, so users drive csb from flops.
  logic selected0;
  logic selected1;
  logic clk0;
  logic clk1;

  // Mark the cycle after an access
  always_ff @(posedge clk) begin
    selected0 <= !csb0;
    selected1 <= !csb1;
  end

  pcc_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (!csb0 || selected0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  pcc_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (!csb1 || selected1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

// Four-state SRAM model, 512 words of 32 bits
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic clk0,
  input  logic csb0,
  input  logic web0,
  input  logic [3:0] wmask0,
  input  logic [8:0] addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic clk1,
  input  logic csb1,
  input  logic [8:0] addr1,
  output logic [31:0] dout1
);

  // Leave the contents unknown, so that a read of an unwritten word gives X
  logic [31:0] memory [512];

  logic select0;
  logic write0;
  logic [3:0] mask0;
  logic [8:0] address0;
  logic [31:0] data0;
  logic select1;
  logic [8:0] address1;

  // Register the inputs on the rising edge
  always_ff @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always_ff @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // Write and read after the falling edge; an idle port gives X
  always_ff @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) begin
          memory[address0][8*b +: 8] <= data0[8*b +: 8];
        end
      end
      dout0 <= 'x;
    end else if (select0) begin
      dout0 <= memory[address0];
    end else begin
      dout0 <= 'x;
    end
  end

  always_ff @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end else begin
      dout1 <= 'x;
    end
  end

endmodule

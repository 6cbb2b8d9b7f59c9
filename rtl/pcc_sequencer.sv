// Slot sequencer
module pcc_sequencer (
  input  logic       clk,
  // The reset also disables the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic       fd_ready,
  input  logic       comp_accept,
  input  logic [1:0] set_reg,

  output logic [4:0] slot_cycle,
  output logic       take_next,
  output logic       take,
  output logic [9:0] take_idx,
  output logic       take_idx_hi,
  output logic [9:0] next_idx,
  output logic       block_start_next,
  output logic [1:0] blk_set,
  output logic       clearing,
  output logic [7:0] clear_addr
);

  logic [9:0] slot_idx;
  logic       slot_idx_hi;
  logic [1:0] outstanding;
  logic       slot_end;
  logic       next_idx_hi;

  // Count slot cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 5'd0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  assign slot_end = slot_cycle == 5'd31;

  // Clear the banks after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Decide whether the next slot takes a sample
  // The composite accept of this very cycle is left out on purpose: it comes from an
  // east-edge port with most of the period spent, and counting it one slot later only
  // moves the take by a slot, never its index.
  assign take_next = slot_end && fd_ready && outstanding != 2'd3 && !clearing;
  assign block_start_next = take_next && next_idx[5:0] == 6'd0;

  // Track samples taken and not yet matched by a composite
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else if (take_next && !comp_accept) begin
      outstanding <= outstanding + 2'd1;
    end else if (!take_next && comp_accept) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Check the count of outstanding samples
  accept_after_take: assert property (@(posedge clk) disable iff (!rst_n)
    comp_accept |-> outstanding != 2'd0);

  // Count sample indices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_idx <= 10'd0;
      next_idx_hi <= 1'b0;
      slot_idx <= 10'd0;
      slot_idx_hi <= 1'b0;
      take <= 1'b0;
    end else begin
      take <= take_next;
      if (take_next) begin
        next_idx <= next_idx + 10'd1;
        slot_idx <= next_idx;
        slot_idx_hi <= next_idx_hi;
        if (next_idx == 10'd1023) begin
          next_idx_hi <= 1'b1;
        end
      end
    end
  end

  // Show the coming index during the decision cycle
  assign take_idx = take_next ? next_idx : slot_idx;
  assign take_idx_hi = take_next ? next_idx_hi : slot_idx_hi;

  // Latch the set at each block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_set <= 2'd0;
    end else if (block_start_next) begin
      blk_set <= set_reg;
    end
  end

endmodule

diff -ruN a/rtl/pcc_canceller.sv b/rtl/pcc_canceller.sv
--- a/rtl/pcc_canceller.sv
+++ b/rtl/pcc_canceller.sv
@@ -23,6 +23,8 @@
 
   input  logic         clearing,
   output logic         comp_accept,
+  output logic [11:0]  comp_i,
+  output logic [11:0]  comp_q,
 
   output logic         err_valid,
   output logic [11:0]  err_i,
@@ -282,8 +284,6 @@
   // Composite input register
   logic        accept;
   logic        comp_valid;
-  logic [11:0] comp_i;
-  logic [11:0] comp_q;
   logic        comp_clk;
 
   assign accept = s_axis_comp_tvalid & s_axis_comp_tready;
diff -ruN a/rtl/pcc_power_monitor.sv b/rtl/pcc_power_monitor.sv
--- a/rtl/pcc_power_monitor.sv
+++ b/rtl/pcc_power_monitor.sv
@@ -0,0 +1,183 @@
+// Block power monitor
+module pcc_power_monitor (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  input  logic [11:0] comp_i,
+  input  logic [11:0] comp_q,
+  input  logic        err_valid,
+  input  logic [11:0] err_i,
+  input  logic [11:0] err_q,
+  // Only the position in the block is needed
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [9:0]  err_idx,
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  output logic [1:0]  block_tag,
+  output logic [29:0] comp_power,
+  output logic [29:0] clean_power
+);
+
+  // Steps after a cleaned sample leaves
+  // The composite and cleaned registers hold for at least 30 cycles after err_valid, so the four
+  // components go through one squarer, one a cycle.
+  logic [4:0]  phase;
+  logic        phase_clk;
+  logic        first;
+  logic        last;
+
+  pcc_clock_gate u_phase_gate (
+    .clk         (clk),
+    .enable      (err_valid || phase != 5'd0 || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= 5'd0;
+    end else begin
+      phase <= {phase[3:0], err_valid};
+    end
+  end
+
+  // Register the component to square
+  // The squarer then starts at a register beside it and has the whole cycle, while the select and the
+  // wires from the canceller have a cycle of their own. The first component is taken in the cycle of
+  // err_valid, so the sums end in the same cycles as with no operand register.
+  logic [11:0] pick;
+  logic [11:0] operand;
+  logic        operand_clk;
+
+  always_comb begin
+    if (err_valid) begin
+      pick = comp_i;
+    end else if (phase[0]) begin
+      pick = comp_q;
+    end else if (phase[1]) begin
+      pick = err_i;
+    end else begin
+      pick = err_q;
+    end
+  end
+
+  pcc_clock_gate u_operand_gate (
+    .clk         (clk),
+    .enable      (err_valid || phase[0] || phase[1] || phase[2]),
+    .test_enable (scan_en),
+    .gated_clk   (operand_clk)
+  );
+
+  // Keep the sample's place in the block beside the sums
+  // The canceller's index register lies far from here, and read directly it would sit ahead of the adder.
+  always_ff @(posedge operand_clk) begin
+    operand <= pick;
+    if (err_valid) begin
+      first <= err_idx[5:0] == 6'd0;
+      last <= err_idx[5:0] == 6'd63;
+    end
+  end
+
+  // Square one component a cycle
+  logic [22:0] product;
+  logic [22:0] square;
+  logic        square_clk;
+
+  assign product = 23'($signed(operand) * $signed(operand));
+
+  pcc_clock_gate u_square_gate (
+    .clk         (clk),
+    .enable      (phase[0] || phase[1] || phase[2] || phase[3]),
+    .test_enable (scan_en),
+    .gated_clk   (square_clk)
+  );
+
+  always_ff @(posedge square_clk) begin
+    square <= product;
+  end
+
+  // Add it to the block's sums
+  // The first sample of a block loads its square, so a block cut by a core reset leaves nothing behind.
+  logic [29:0] comp_sum;
+  logic [29:0] clean_sum;
+  logic [29:0] addend;
+  logic [29:0] total;
+  logic        comp_sum_clk;
+  logic        clean_sum_clk;
+
+  always_comb begin
+    if ((phase[1] || phase[3]) && first) begin
+      addend = 30'd0;
+    end else if (phase[1] || phase[2]) begin
+      addend = comp_sum;
+    end else begin
+      addend = clean_sum;
+    end
+  end
+
+  assign total = addend + 30'(square);
+
+  pcc_clock_gate u_comp_sum_gate (
+    .clk         (clk),
+    .enable      (phase[1] || phase[2]),
+    .test_enable (scan_en),
+    .gated_clk   (comp_sum_clk)
+  );
+
+  always_ff @(posedge comp_sum_clk) begin
+    comp_sum <= total;
+  end
+
+  pcc_clock_gate u_clean_sum_gate (
+    .clk         (clk),
+    .enable      (phase[3] || phase[4]),
+    .test_enable (scan_en),
+    .gated_clk   (clean_sum_clk)
+  );
+
+  always_ff @(posedge clean_sum_clk) begin
+    clean_sum <= total;
+  end
+
+  // Report both sums at the block's end
+  // The block registers load in the cycle of the last cleaned square's addition, the cleaned sum from the
+  // adder and the composite sum, which is whole two cycles before. The tag counts reported blocks 1, 2,
+  // 3, 1, ... and reads 0 until the first block after a core reset. The registers of each sum have a
+  // clock gate of their own, as the running sums do, so that each gate's tree stays as shallow as theirs.
+  logic block_comp_clk;
+  logic block_clean_clk;
+
+  pcc_clock_gate u_block_gate (
+    .clk         (clk),
+    .enable      ((phase[4] && last) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (block_comp_clk)
+  );
+
+  always_ff @(posedge block_comp_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_tag <= 2'd0;
+      comp_power <= 30'd0;
+    end else begin
+      block_tag <= block_tag == 2'd3 ? 2'd1 : block_tag + 2'd1;
+      comp_power <= comp_sum;
+    end
+  end
+
+  pcc_clock_gate u_block_clean_gate (
+    .clk         (clk),
+    .enable      ((phase[4] && last) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (block_clean_clk)
+  );
+
+  always_ff @(posedge block_clean_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clean_power <= 30'd0;
+    end else begin
+      clean_power <= total;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pcc_regs.sv b/rtl/pcc_regs.sv
--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -41,6 +41,9 @@
   input  logic                      clamp_event,
   input  logic                      sample_event,
   input  logic [4*NUM_LANES-1:0]    active_page,
+  input  logic [1:0]                block_tag,
+  input  logic [29:0]               comp_power,
+  input  logic [29:0]               clean_power,
 
   // Coefficient access
   output logic [NUM_LANES-1:0]      coef_req,
@@ -67,8 +70,10 @@
   localparam logic [3:0] AddrSatCount = 4'hB;
   localparam logic [3:0] AddrActivePage = 4'hC;
   localparam logic [3:0] AddrSampleCount = 4'hD;
+  localparam logic [3:0] AddrCompPower = 4'hE;
+  localparam logic [3:0] AddrCleanPower = 4'hF;
 
-  localparam logic [31:0] IdValue = {16'h5043, 8'(NUM_LANES), 8'h01};
+  localparam logic [31:0] IdValue = {16'h5043, 8'(NUM_LANES), 8'h02};
 
   logic        armed;
   logic        busy;
@@ -92,6 +97,7 @@
   logic [15:0] late_count;
   logic [15:0] sat_count;
   logic [31:0] sample_count;
+  logic [31:0] held_clean_power;
 
   logic        rate_clk;
   logic        mu_clk;
@@ -101,13 +107,14 @@
   logic        sat_clk;
   logic        sample_clk;
   logic        coef_clk;
+  logic        held_clk;
 
   // Decode the request
   assign word = req_addr[5:2];
   assign lane = req_addr[12:10];
   assign lane_ok = 32'(lane) < NUM_LANES;
   assign in_coef = req_addr[15:13] == 3'b100 && lane_ok;
-  assign in_regs = req_addr[15:6] == 10'd0 && word <= AddrSampleCount;
+  assign in_regs = req_addr[15:6] == 10'd0;
   assign write_mask = {{7{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
 
   // Start a request once after the AXI side has been seen idle
@@ -210,6 +217,8 @@
       AddrSatCount:    read_value = {16'd0, sat_count};
       AddrActivePage:  read_value = 32'(active_page);
       AddrSampleCount: read_value = sample_count;
+      AddrCompPower:   read_value = {block_tag, comp_power};
+      AddrCleanPower:  read_value = held_clean_power;
       default:         read_value = 32'd0;
     endcase
   end
@@ -380,4 +389,21 @@
     end
   end
 
+  // Hold the cleaned sum and tag of the block that a COMP_POWER read returns
+  // A read in the cycle in which the sums change takes the old pair, since both registers load at that edge.
+  pcc_clock_gate u_held_gate (
+    .clk         (clk),
+    .enable      ((reg_read && word == AddrCompPower) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_clean_power <= 32'd0;
+    end else begin
+      held_clean_power <= {block_tag, clean_power};
+    end
+  end
+
 endmodule
diff -ruN a/rtl/shamal_pcc.sv b/rtl/shamal_pcc.sv
--- a/rtl/shamal_pcc.sv
+++ b/rtl/shamal_pcc.sv
@@ -116,6 +116,13 @@
   logic        late_event;
   logic        sat_event;
   logic        sample_event;
+  logic [11:0] comp_i;
+  logic [11:0] comp_q;
+
+  // Block power sums
+  logic [1:0]  block_tag;
+  logic [29:0] comp_power;
+  logic [29:0] clean_power;
 
   // Gradients and deltas
   logic        grad_valid [NUM_ENGINES];
@@ -382,6 +389,8 @@
     .m_axis_clean_tready (m_axis_clean_tready),
     .clearing            (clearing),
     .comp_accept         (comp_accept),
+    .comp_i              (comp_i),
+    .comp_q              (comp_q),
     .err_valid           (err_valid),
     .err_i               (err_i),
     .err_q               (err_q),
@@ -391,6 +400,22 @@
     .sat_event           (sat_event)
   );
 
+  // Block power monitor, beside the canceller
+  pcc_power_monitor u_power (
+    .clk         (core_clk),
+    .rst_n       (canceller_rst_n),
+    .scan_en     (scan_en),
+    .comp_i      (comp_i),
+    .comp_q      (comp_q),
+    .err_valid   (err_valid),
+    .err_i       (err_i),
+    .err_q       (err_q),
+    .err_idx     (err_idx),
+    .block_tag   (block_tag),
+    .comp_power  (comp_power),
+    .clean_power (clean_power)
+  );
+
   // Count a sent cleaned sample one cycle later, at the east edge
   always_ff @(posedge core_clk or negedge canceller_rst_n) begin
     if (!canceller_rst_n) begin
@@ -508,6 +533,9 @@
     .clamp_event  (clamp_event),
     .sample_event (sample_event),
     .active_page  (active_page),
+    .block_tag    (block_tag),
+    .comp_power   (comp_power),
+    .clean_power  (clean_power),
     .coef_req     (coef_req),
     .coef_we      (coef_we),
     .coef_addr    (coef_addr),

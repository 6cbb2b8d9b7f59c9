diff -ruN a/tb/pcc_tb_axil_master.sv b/tb/pcc_tb_axil_master.sv
--- a/tb/pcc_tb_axil_master.sv
+++ b/tb/pcc_tb_axil_master.sv
@@ -31,6 +31,8 @@
   int  w_delay;
   int  response_delay;
   bit  hold_response;
+  // Offer at once rather than after the next edge, for a read that the test places against a core cycle
+  bit  offer_now;
 
   // Times of the last write
   realtime write_accept_time;
@@ -62,6 +64,7 @@
     w_delay = 0;
     response_delay = 0;
     hold_response = 1'b0;
+    offer_now = 1'b0;
     write_accept_time = 0;
     write_response_time = 0;
     write_accepted = 1'b0;
@@ -99,7 +102,7 @@
   // Offer the next request in the cycle after the last handshake, or after the next edge
   task automatic start(output bit ready);
     ready = 1'b0;
-    if ($realtime != end_time) begin
+    if ($realtime != end_time && !offer_now) begin
       @(posedge clk);
       if (!rst_n)
         return;
diff -ruN a/tb/shamal_pcc_tb.sv b/tb/shamal_pcc_tb.sv
--- a/tb/shamal_pcc_tb.sv
+++ b/tb/shamal_pcc_tb.sv
@@ -26,9 +26,11 @@
   localparam logic [15:0] ADDR_SAT_COUNT = 16'h002C;
   localparam logic [15:0] ADDR_ACTIVE_PAGE = 16'h0030;
   localparam logic [15:0] ADDR_SAMPLE_COUNT = 16'h0034;
+  localparam logic [15:0] ADDR_COMP_POWER = 16'h0038;
+  localparam logic [15:0] ADDR_CLEAN_POWER = 16'h003C;
   localparam logic [15:0] ADDR_COEF = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_0801;
+  localparam logic [31:0] ID_VALUE = 32'h5043_0802;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -38,6 +40,26 @@
   localparam int KIND_BOTH_CORE_FIRST = 3;
   localparam int KIND_BOTH_AXIL_FIRST = 4;
 
+  // Block power registers
+  localparam int BLOCK = 64;
+  localparam int MAX_BLOCKS = MAX_SAMPLES / BLOCK;
+  localparam int MAX_SCRIPT = 512;
+  localparam int SCRIPT_CORE_RESET = 'h80;
+  localparam int SCRIPT_AXIL_RESET = 'h81;
+  localparam int BEFORE_SAMPLES = 'hFFFF;
+
+  // Core cycles from the rise of a block's last cleaned tvalid after which its sums are surely readable
+  localparam int SETTLE_CYCLES = 8;
+
+  // A read offered this many core cycles before its planned handshake, a little after an edge, is taken at
+  // the second axil_clk edge after the offer
+  localparam int OFFER_CYCLES = 3;
+
+  // Largest difference between the power ratio of the registers and the one that the bench forms from the
+  // echo, the noise and the residual echo over the depth span: cross products of the residual and the
+  // noise, which the formula leaves out, are about 0.04 dB rms over 4,096 samples
+  localparam real RATIO_TOLERANCE_DB = 0.1;
+
   // Clocks, resets and test inputs
   logic core_clk;
   logic axil_clk;
@@ -224,8 +246,41 @@
   real    depth_minimum = 0.0;
   real    echo_energy = 0.0;
   real    residual_energy = 0.0;
+  real    noise_energy = 0.0;
   int     depth_samples = 0;
 
+  // Block power pairs of the case, the reads of the power script, and a set of bad inputs
+  logic [63:0] power_words [0:MAX_BLOCKS];
+  logic [95:0] script_words [0:MAX_SCRIPT];
+  int     power_total = 0;
+  int     script_total = 0;
+  string  bad_name = "";
+
+  // Block power reads as the case plays
+  bit     block_reads = 1'b0;
+  int     block_next = 0;
+  int     block_pairs = 0;
+  longint block_comp_energy [0:MAX_BLOCKS];
+  longint block_clean_energy [0:MAX_BLOCKS];
+  longint span_comp_power = 0;
+  longint span_clean_power = 0;
+  int     span_blocks = 0;
+
+  // Edge at which each cleaned tvalid rose, and whether axil_clk rose at that edge and at the accept
+  realtime clean_rise_time [0:MAX_SAMPLES];
+  bit     clean_rise_axil [0:MAX_SAMPLES];
+  bit     comp_accept_axil [0:MAX_SAMPLES];
+  int     clean_rise_count = 0;
+  int     accept_parity = -1;
+
+  // Composite held back so that a read can be placed against the end of its block
+  int     land_sample = -1;
+  int     land_offset = 0;
+  int     land_pass = 0;
+  int     land_reads [0:15];
+  int     script_reads = 0;
+  bit     script_done = 1'b1;
+
   // Stream timing per sample
   longint ref_accept [0:MAX_SAMPLES+1];
   longint comp_accept [0:MAX_SAMPLES];
@@ -259,6 +314,7 @@
   int     action_cycles [0:15];
   int     action_total = 0;
   int     action_next = 0;
+  int     actions_done = 0;
 
   // Register shadows for the end checks
   bit     rate_nonzero = 1'b0;
@@ -347,6 +403,48 @@
     end
   end
 
+  // Read both block power registers after each block of the case has ended
+  initial begin
+    int          block;
+    int          last;
+    int          epoch;
+    int          run_pass;
+    logic [31:0] comp_value;
+    logic [31:0] clean_value;
+    logic [1:0]  comp_response;
+    logic [1:0]  clean_response;
+    bit          comp_done;
+    bit          clean_done;
+    forever begin
+      @(posedge core_clk);
+      block = block_next;
+      last = BLOCK * block + BLOCK - 1;
+      if (!block_reads || !core_rst_n || block >= power_total || clean_rise_count <= last || clean_count <= last)
+        continue;
+      if ($realtime < clean_rise_time[last] + SETTLE_CYCLES * period_ns)
+        continue;
+      epoch = reset_epoch;
+      run_pass = pass_number;
+      bus_read(ADDR_COMP_POWER, comp_value, comp_response, comp_done);
+      bus_read(ADDR_CLEAN_POWER, clean_value, clean_response, clean_done);
+
+      // Read again if a reset cut in, or start over once the case restarts
+      if (epoch != reset_epoch || run_pass != pass_number || block != block_next)
+        continue;
+      if (!comp_done || !clean_done || comp_response != OKAY || clean_response != OKAY)
+        fail($sformatf("block power read after block %0d gave responses %0d and %0d (done %0d and %0d)", block,
+                       comp_response, clean_response, comp_done, clean_done));
+      check_block_pair(block, comp_value, clean_value, "after");
+      if (depth_expected && BLOCK * block >= depth_first) begin
+        span_comp_power += longint'(comp_value[29:0]);
+        span_clean_power += longint'(clean_value[29:0]);
+        span_blocks++;
+      end
+      block_pairs++;
+      block_next = block + 1;
+    end
+  end
+
   // Background reads of SAMPLE_COUNT
   initial begin
     logic [31:0] value;
@@ -409,6 +507,7 @@
                          show_sample(m_axis_clean_tdata)));
         if (depth_expected && clean_count >= depth_first)
           add_depth_sample(clean_count, m_axis_clean_tdata);
+        add_block_sample(clean_count, m_axis_clean_tdata);
         clean_count++;
         clean_valid_seen = 1'b0;
         last_transfer = cycle;
@@ -438,6 +537,7 @@
         fail($sformatf("composite %0d accepted while cleaned sample %0d still waits at the output", index,
                        clean_count));
       comp_accept[index] = cycle;
+      comp_accept_axil[index] = axil_clk;
       comp_count++;
       comp_pending = 1'b0;
       last_transfer = cycle;
@@ -505,6 +605,15 @@
           end
           earliest += comp_stall[index];
         end
+
+        // Hold the last composite of a block until tready is surely high and the accept falls on the
+        // axil_clk phase that lets the read against the block end be placed
+        if (index == land_sample && pass_number == land_pass && index > 0) begin
+          if (comp_accept[index - 1] + 40 > earliest)
+            earliest = comp_accept[index - 1] + 40;
+          if (visible >= earliest && ((!axil_clk) ^ accept_parity[0]) != (land_offset % 2 == 0))
+            earliest = visible + 1;
+        end
         if (visible >= earliest) begin
           comp_pending = 1'b1;
           comp_offer[index] = visible;
@@ -535,6 +644,25 @@
     cycle++;
   end
 
+  // Note the edge at which each cleaned tvalid rises
+  always @(posedge m_axis_clean_tvalid) begin
+    int parity;
+    if (checks_armed && core_rst_n && clean_rise_count <= MAX_SAMPLES) begin
+      if (clean_rise_count != clean_count)
+        fail($sformatf("cleaned tvalid rose for sample %0d while sample %0d was expected", clean_rise_count,
+                       clean_count));
+      clean_rise_time[clean_rise_count] = $realtime;
+      clean_rise_axil[clean_rise_count] = axil_clk;
+
+      // Keep the axil_clk phase from a composite accept to its cleaned tvalid, which the spacing of two cycles fixes
+      parity = int'(comp_accept_axil[clean_rise_count] ^ axil_clk);
+      if (accept_parity >= 0 && parity != accept_parity)
+        fail($sformatf("cleaned tvalid of sample %0d rose on the other axil_clk phase from its accept", clean_rise_count));
+      accept_parity = parity;
+      clean_rise_count++;
+    end
+  end
+
   // Bus access, one user at a time
   task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
@@ -713,6 +841,38 @@
     if (event_total > 0 && int'(event_words[event_total - 1][63:48]) > sample_total)
       fail("events.mem has a write after the last sample");
 
+    // Load the block pairs, the power script and any bad input that stands in for them
+    if (!file_exists({folder, "power.mem"}))
+      fail($sformatf("case file %spower.mem is missing", folder));
+    for (index = 0; index <= MAX_BLOCKS; index++)
+      power_words[index] = {64{1'b1}};
+    $readmemh({folder, "power.mem"}, power_words);
+    script_total = 0;
+    if (file_exists({folder, "reads.mem"})) begin
+      for (index = 0; index <= MAX_SCRIPT; index++)
+        script_words[index] = {96{1'b1}};
+      $readmemh({folder, "reads.mem"}, script_words);
+    end
+    if (bad_name != "") begin
+      if (!file_exists({"tests/cases/power_bad/", bad_name, "/power.mem"}) &&
+          !file_exists({"tests/cases/power_bad/", bad_name, "/reads.mem"}) &&
+          !file_exists({"tests/cases/power_bad/", bad_name, "/echo.mem"}))
+        fail($sformatf("bad input %s has no file", bad_name));
+      if (file_exists({"tests/cases/power_bad/", bad_name, "/power.mem"}))
+        $readmemh({"tests/cases/power_bad/", bad_name, "/power.mem"}, power_words);
+      if (file_exists({"tests/cases/power_bad/", bad_name, "/reads.mem"}))
+        $readmemh({"tests/cases/power_bad/", bad_name, "/reads.mem"}, script_words);
+      $display("%s: bad input %s loaded", test_name, bad_name);
+    end
+    power_total = 0;
+    while (power_total < MAX_BLOCKS && power_words[power_total] !== {64{1'b1}})
+      power_total++;
+    if (power_total != sample_total / BLOCK)
+      fail($sformatf("power.mem gives %0d blocks, the case has %0d", power_total, sample_total / BLOCK));
+    if (file_exists({folder, "reads.mem"}))
+      while (script_total < MAX_SCRIPT && script_words[script_total] !== {96{1'b1}})
+        script_total++;
+
     coef_expected = file_exists({folder, "coef.mem"});
     if (coef_expected)
       $readmemh({folder, "coef.mem"}, coef_words);
@@ -721,12 +881,15 @@
       if (!file_exists({folder, "echo.mem"}))
         fail($sformatf("case %s gives a depth but no echo.mem", test_name));
       $readmemh({folder, "echo.mem"}, echo_words);
+      if (bad_name != "" && file_exists({"tests/cases/power_bad/", bad_name, "/echo.mem"}))
+        $readmemh({"tests/cases/power_bad/", bad_name, "/echo.mem"}, echo_words);
     end
     if (pages_expected)
       $readmemh({folder, "pages.mem"}, page_words);
     $display("%s: %0d samples, %0d register writes, coefficients %0s, active pages %0s, end counts %0s", test_name,
              sample_total, event_total, coef_expected ? "checked" : "not given", pages_expected ? "checked" : "not given",
              counts_expected ? "checked" : "not given");
+    $display("%s: %0d block power pairs, %0d power script entries", test_name, power_total, script_total);
   endtask
 
   // Clear the engine for a new pass of the case
@@ -748,7 +911,13 @@
     event_next = 0;
     echo_energy = 0.0;
     residual_energy = 0.0;
+    noise_energy = 0.0;
     depth_samples = 0;
+    clean_rise_count = 0;
+    block_next = 0;
+    span_comp_power = 0;
+    span_clean_power = 0;
+    span_blocks = 0;
   endtask
 
   // Read DELAY back once the sample after a write has been taken
@@ -857,6 +1026,7 @@
       if (action_next < action_total && clean_count >= action_at[action_next]) begin
         action_next++;
         run_action(action_kind[action_next - 1], action_cycles[action_next - 1], restarted);
+        actions_done++;
         if (restarted)
           return;
       end
@@ -895,6 +1065,123 @@
     end
   endtask
 
+  function automatic string script_kind(input int kind);
+    case (kind)
+      1: return "zero before the first block";
+      2: return "CLEAN_POWER before any COMP_POWER read";
+      3: return "pair";
+      4: return "zero after a core reset";
+      5: return "first block after a core reset";
+      6: return "pair across a block end";
+      7: return "read against the block end";
+      8: return "held across an AXI reset";
+      9: return "adaptation off";
+      10: return "pair read twice";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  // Register the resets of the power script as mid-run actions
+  task automatic script_actions();
+    int kind;
+    for (int index = 0; index < script_total; index++) begin
+      kind = int'(script_words[index][95:88]);
+      if (kind == SCRIPT_CORE_RESET)
+        add_action(int'(script_words[index][79:64]) + 1, KIND_CORE, int'(script_words[index][31:0]));
+      else if (kind == SCRIPT_AXIL_RESET)
+        add_action(int'(script_words[index][79:64]) + 1, KIND_AXIL, int'(script_words[index][31:0]));
+    end
+  endtask
+
+  // Play the reads of the power script against the case
+  // Each read waits for its pass, for the resets before it and for the rise of its cleaned sample. A read
+  // with an offset is offered so that its handshake falls that many core cycles after that rise.
+  task automatic power_script();
+    logic [95:0] entry;
+    int          kind;
+    int          run_pass;
+    int          sample;
+    int          offset;
+    int          resets_before;
+    int          measured;
+    logic [15:0] address;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          done;
+    realtime     target;
+    string       what;
+    script_done = 1'b0;
+    resets_before = 0;
+    for (int index = 0; index < script_total; index++) begin
+      entry = script_words[index];
+      kind = int'(entry[95:88]);
+      run_pass = int'(entry[87:80]);
+      sample = int'(entry[79:64]);
+      offset = int'(entry[63:56]);
+      address = entry[47:32];
+      expected = entry[31:0];
+      if (kind >= SCRIPT_CORE_RESET) begin
+        resets_before++;
+        continue;
+      end
+      what = $sformatf("power script entry %0d (%s) in pass %0d", index, script_kind(kind), run_pass);
+
+      // Wait for the pass and the resets before the read
+      wait (pass_number >= run_pass && actions_done >= resets_before);
+      if (pass_number != run_pass)
+        fail($sformatf("%s reached in pass %0d", what, pass_number));
+
+      // Wait for the cleaned sample, holding its composite for a placed read
+      if (sample != BEFORE_SAMPLES) begin
+        if (offset > 0) begin
+          land_sample = sample;
+          land_offset = offset;
+          land_pass = run_pass;
+        end
+        wait (clean_rise_count > sample || pass_number != run_pass);
+        if (pass_number != run_pass)
+          fail($sformatf("%s: the case restarted before cleaned sample %0d", what, sample));
+        if (offset == 0) begin
+          target = clean_rise_time[sample] + SETTLE_CYCLES * period_ns;
+          if ($realtime < target)
+            #(target - $realtime);
+        end
+      end
+
+      // Read, or place the read against the rise
+      if (offset == 0)
+        bus_read(address, data, response, done);
+      else begin
+        target = clean_rise_time[sample] + (offset - OFFER_CYCLES) * period_ns + 1.0;
+        if (offset < OFFER_CYCLES || $realtime > target)
+          fail($sformatf("%s: a read %0d cycles after the rise cannot be placed", what, offset));
+        #(target - $realtime);
+        if (bus_busy)
+          fail($sformatf("%s: the bus is busy at the placed read", what));
+        bus_busy = 1'b1;
+        master.offer_now = 1'b1;
+        master.read(address, data, response, done);
+        master.offer_now = 1'b0;
+        bus_busy = 1'b0;
+        measured = int'((master.read_accept_time - clean_rise_time[sample]) / period_ns);
+        if (measured != offset)
+          fail($sformatf("%s: the read was taken %0d core cycles after the rise of cleaned tvalid %0d, planned %0d (composite offered in cycle %0d, accepted in %0d, %0d cycles after the one before, axil_clk edge at the rise %0d, offered at %0.3f ns after the rise)",
+                         what, measured, sample, offset, comp_offer[sample], comp_accept[sample],
+                         comp_accept[sample] - comp_accept[sample - 1], clean_rise_axil[sample],
+                         target - clean_rise_time[sample]));
+        land_reads[offset]++;
+      end
+      if (!done || response != OKAY)
+        fail($sformatf("%s: read of 0x%04h gave response %0d (done %0d)", what, address, response, done));
+      if (data !== expected)
+        fail($sformatf("%s: read of 0x%04h after cleaned sample %0d gave %08h, expected %08h", what, address, sample,
+                       data, expected));
+      script_reads++;
+    end
+    script_done = 1'b1;
+  endtask
+
   // Play the case until a pass runs to its end
   task automatic play_until_done();
     bit restarted;
@@ -985,6 +1272,18 @@
       end
       $display("%s: %0d of %0d coefficient words read back and match", test_name, compared, COEF_WORDS);
     end
+    // Read the pair of the last whole block, once the reads as the blocks ended are done
+    if (block_reads)
+      wait (block_next >= power_total);
+    if (power_total > 0) begin
+      logic [31:0] comp_value;
+      logic [31:0] clean_value;
+      reg_read(ADDR_COMP_POWER, comp_value);
+      reg_read(ADDR_CLEAN_POWER, clean_value);
+      check_block_pair(power_total - 1, comp_value, clean_value, "at the end, after");
+      $display("%s: %0d block power pairs read as the blocks ended and at the end, all match", test_name,
+               block_pairs + 1);
+    end
     if (axil_checker.writes_open != 0 || axil_checker.reads_open != 0)
       fail("an AXI4-Lite request is still open at the end");
   endtask
@@ -996,18 +1295,69 @@
     int echo_q;
     int residual_i;
     int residual_q;
+    int noise_i;
+    int noise_q;
     echo_i = int'($signed(echo_words[index][11:0]));
     echo_q = int'($signed(echo_words[index][27:16]));
     residual_i = int'($signed(cleaned[11:0])) - (int'($signed(comp_words[index][11:0])) - echo_i);
     residual_q = int'($signed(cleaned[27:16])) - (int'($signed(comp_words[index][27:16])) - echo_q);
     echo_energy += real'(echo_i * echo_i + echo_q * echo_q);
     residual_energy += real'(residual_i * residual_i + residual_q * residual_q);
+    noise_i = int'($signed(comp_words[index][11:0])) - echo_i;
+    noise_q = int'($signed(comp_words[index][27:16])) - echo_q;
+    noise_energy += real'(noise_i * noise_i + noise_q * noise_q);
     depth_samples++;
   endfunction
 
+  // Add the composite and cleaned power of one cleaned sample to its block
+  function automatic void add_block_sample(input int index, input logic [31:0] cleaned);
+    int     comp_i;
+    int     comp_q;
+    int     clean_i;
+    int     clean_q;
+    longint comp_square;
+    longint clean_square;
+    if (index / BLOCK > MAX_BLOCKS)
+      return;
+    comp_i = int'($signed(comp_words[index][11:0]));
+    comp_q = int'($signed(comp_words[index][27:16]));
+    clean_i = int'($signed(cleaned[11:0]));
+    clean_q = int'($signed(cleaned[27:16]));
+    comp_square = longint'(comp_i * comp_i + comp_q * comp_q);
+    clean_square = longint'(clean_i * clean_i + clean_q * clean_q);
+    if (index % BLOCK == 0) begin
+      block_comp_energy[index / BLOCK] = comp_square;
+      block_clean_energy[index / BLOCK] = clean_square;
+    end else begin
+      block_comp_energy[index / BLOCK] += comp_square;
+      block_clean_energy[index / BLOCK] += clean_square;
+    end
+  endfunction
+
+  // Compare a pair read after a block ended with the model and with the bench's own sums of the streams
+  task automatic check_block_pair(input int block, input logic [31:0] comp_value, input logic [31:0] clean_value,
+                                  input string when);
+    logic [1:0] tag;
+    tag = 2'(block % 3 + 1);
+    if (comp_value !== power_words[block][63:32])
+      fail($sformatf("COMP_POWER %s block %0d is %08h, the model gives %08h", when, block, comp_value,
+                     power_words[block][63:32]));
+    if (clean_value !== power_words[block][31:0])
+      fail($sformatf("CLEAN_POWER %s block %0d is %08h, the model gives %08h", when, block, clean_value,
+                     power_words[block][31:0]));
+    if (comp_value !== {tag, 30'(block_comp_energy[block])} || block_comp_energy[block] >= 64'd1 << 30)
+      fail($sformatf("COMP_POWER %s block %0d is %08h, but the block's composite samples sum to %0d with tag %0d", when,
+                     block, comp_value, block_comp_energy[block], tag));
+    if (clean_value !== {tag, 30'(block_clean_energy[block])} || block_clean_energy[block] >= 64'd1 << 30)
+      fail($sformatf("CLEAN_POWER %s block %0d is %08h, but the block's cleaned samples sum to %0d with tag %0d", when,
+                     block, clean_value, block_clean_energy[block], tag));
+  endtask
+
   // Check the cancellation depth against the case's minimum
   task automatic depth_check();
     real   depth;
+    real   register_db;
+    real   predicted_db;
     string problem;
     problem = "";
     if (!depth_expected)
@@ -1016,7 +1366,23 @@
       problem = $sformatf("depth taken over %0d samples, expected %0d", depth_samples, sample_total - depth_first);
     else if (echo_energy == 0.0)
       problem = "no echo in the depth span";
+    else if (depth_first % BLOCK != 0 || span_blocks != (sample_total - depth_first) / BLOCK)
+      problem = $sformatf("block power pairs of %0d blocks read over the depth span, expected %0d", span_blocks,
+                          (sample_total - depth_first) / BLOCK);
+    else if (span_clean_power == 0)
+      problem = "CLEAN_POWER is 0 over the depth span";
     else begin
+      // Form the depth as firmware does from the register pairs, and as the specification predicts it from
+      // the echo, the noise and the residual echo that the bench measures
+      register_db = 10.0 * $log10(real'(span_comp_power) / real'(span_clean_power));
+      predicted_db = 10.0 * $log10((echo_energy + noise_energy) / (residual_energy + noise_energy));
+      $display("%s: power ratio %0.3f dB from %0d register pairs, %0.3f dB from the echo, noise and residual echo",
+               test_name, register_db, span_blocks, predicted_db);
+      if (register_db - predicted_db > RATIO_TOLERANCE_DB || predicted_db - register_db > RATIO_TOLERANCE_DB)
+        problem = $sformatf("power ratio of the registers %0.3f dB differs from the measured %0.3f dB by more than %0.2f dB",
+                            register_db, predicted_db, RATIO_TOLERANCE_DB);
+    end
+    if (problem == "" && depth_expected && echo_energy != 0.0) begin
       depth = 10.0 * $log10(echo_energy / (residual_energy > 1.0 ? residual_energy : 1.0));
       $display("%s: residual echo %0.2f dB below the echo over samples %0d to %0d, at least %0.1f dB required",
                test_name, depth, depth_first, sample_total - 1, depth_minimum);
@@ -1098,8 +1464,8 @@
     logic [15:0] rw_address [0:5];
     logic [31:0] rw_mask [0:5];
     logic [31:0] rw_reset [0:5];
-    logic [15:0] ro_address [0:5];
-    logic [31:0] ro_value [0:5];
+    logic [15:0] ro_address [0:7];
+    logic [31:0] ro_value [0:7];
     logic [15:0] unmapped [0:10];
     logic [31:0] pattern [0:3];
     int          index;
@@ -1112,9 +1478,10 @@
     rw_address = '{ADDR_CTRL, ADDR_DELAY_RATE, ADDR_MU, ADDR_EPS, ADDR_POWER_FLOOR, ADDR_IRQ_ENABLE};
     rw_mask = '{32'h0000_0007, 32'h0000_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h7FFF_FFFF, 32'h0000_0007};
     rw_reset = '{32'h0, 32'h0, 32'h0, 32'h0000_1000, 32'h0001_0000, 32'h0};
-    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_LATE_COUNT, ADDR_SAT_COUNT, ADDR_ACTIVE_PAGE, ADDR_SAMPLE_COUNT};
-    ro_value = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
-    unmapped = '{16'h0038, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'h4004, 16'h7FFC, 16'hA000, 16'hA014,
+    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_LATE_COUNT, ADDR_SAT_COUNT, ADDR_ACTIVE_PAGE, ADDR_SAMPLE_COUNT,
+                   ADDR_COMP_POWER, ADDR_CLEAN_POWER};
+    ro_value = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    unmapped = '{16'h0040, 16'h0044, 16'h007C, 16'h0100, 16'h1000, 16'h4004, 16'h7FFC, 16'hA000, 16'hA014,
                  16'hC000, 16'hFFFC};
     pattern = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
 
@@ -1130,7 +1497,7 @@
     expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
     for (index = 0; index < 6; index++)
       expect_read(rw_address[index], rw_reset[index], "reset value");
-    for (index = 0; index < 6; index++)
+    for (index = 0; index < 8; index++)
       expect_read(ro_address[index], ro_value[index], "reset value");
     expect_read(ADDR_COEF, 32'h0, "COEF word 0 after the clearing");
     expect_read(ADDR_COEF + 16'((COEF_WORDS - 1) * 4), 32'h0, "last COEF word after the clearing");
@@ -1159,10 +1526,12 @@
     expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with nothing set");
 
     // Write to the read-only registers
-    for (index = 0; index < 6; index++) begin
+    for (index = 0; index < 8; index++) begin
       bus_write(ro_address[index], 32'hFFFF_FFFF, 4'hF, response, done);
       if (!done)
         fail("write to a read-only register was cut off");
+      if (response != OKAY)
+        fail($sformatf("write to read-only 0x%04h gave response %0d, expected OKAY", ro_address[index], response));
       expect_read(ro_address[index], ro_value[index], "read-only register after a write");
     end
 
@@ -1703,22 +2072,50 @@
     end
   endtask
 
-  // Main sequence
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      fail("no +test=NAME given");
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 9.433;
-    quarter_ns = period_ns / 4.0;
-    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
-    if (random_state == 0)
-      random_state = 1;
-    $display("%s: seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
+  // Clear what a test leaves behind, so that the next test of a run starts as from power-up
+  task automatic clear_test();
+    poll_pause();
+    block_reads = 1'b0;
+    streams_on = 1'b0;
+    reset_epoch++;
+    counts_expected = 1'b0;
+    expected_sat_count = '0;
+    expected_irq_status = '0;
+    expected_delay = '0;
+    depth_expected = 1'b0;
+    depth_first = 0;
+    depth_minimum = 0.0;
+    ref_limit = -1;
+    comp_limit = -1;
+    ref_always = 1'b0;
+    late_index = -1;
+    junk_bits = 1'b0;
+    ready_mode = 0;
+    ready_low_left = 0;
+    latency_max = 0;
+    pass_number = 0;
+    action_total = 0;
+    action_next = 0;
+    actions_done = 0;
+    rate_nonzero = 1'b0;
+    clamp_possible = 1'b0;
+    delay_written = 1'b0;
+    delay_int_min = 1 << 20;
+    delay_check_pending = 1'b0;
+    land_sample = -1;
+    block_pairs = 0;
+    script_reads = 0;
+  endtask
 
+  // Run one test of the plusarg's list
+  task automatic run_test();
     load_case();
-    watchdog_cycles = 200_000 + longint'(sample_total) * 160;
+    watchdog_cycles = cycle + 200_000 + longint'(sample_total) * 160;
+    for (int offset = 0; offset < 16; offset++)
+      land_reads[offset] = 0;
+
+    // Read each block's pair as it ends, except where the power script reads them itself
+    block_reads = test_name != "power";
 
     case (test_name)
       "workload": begin
@@ -1776,6 +2173,26 @@
         play_until_done();
         end_checks(0, -1);
       end
+      "power": begin
+        junk_bits = 1'b1;
+        set_timing(128, 0, 0, 0, 0, 0);
+        block_reads = 1'b0;
+        if (script_total == 0)
+          fail("the power case has no reads.mem");
+        script_actions();
+        power_up(1'b0);
+        fork
+          power_script();
+        join_none
+        play_until_done();
+        wait (script_done);
+        end_checks(0, -1);
+        if (land_reads[5] == 0 || land_reads[6] == 0)
+          fail("no COMP_POWER read was taken in the cycle of a block end and in the cycle after it");
+        $display("%s: %0d power script reads match, %0d of them taken 4, 5, 6 and 7 cycles after a block's last cleaned tvalid: %0d, %0d, %0d, %0d",
+                 test_name, script_reads, land_reads[4] + land_reads[5] + land_reads[6] + land_reads[7], land_reads[4],
+                 land_reads[5], land_reads[6], land_reads[7]);
+      end
       "depth", "depth_mu0": begin
         junk_bits = 1'b1;
         set_timing(128, 31, 0, 0, 0, 0);
@@ -1836,8 +2253,46 @@
 
     $display("%s: %0d passes, %0d DELAY read-backs, %0d background reads", test_name, pass_number, delay_checks_done,
              poll_reads);
+  endtask
+
+  // Main sequence
+  // A run may name several tests, separated by commas, which it plays one after the other.
+  initial begin
+    string tests;
+    string names [$];
+    int    start;
+    if (!$value$plusargs("test=%s", tests))
+      fail("no +test=NAME given");
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 9.433;
+    if (!$value$plusargs("bad=%s", bad_name))
+      bad_name = "";
+    quarter_ns = period_ns / 4.0;
+    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ tests.len();
+    if (random_state == 0)
+      random_state = 1;
+    $display("%s: seed %0d, core_clk period %0.3f ns", tests, seed, period_ns);
+
+    // Split the list of tests
+    start = 0;
+    for (int index = 0; index <= tests.len(); index++)
+      if (index == tests.len() || tests[index] == ",") begin
+        names.push_back(tests.substr(start, index - 1));
+        start = index + 1;
+      end
+    foreach (names[index]) begin
+      test_name = names[index];
+      if (test_name == "")
+        fail($sformatf("empty test name in %s", tests));
+      if (index > 0)
+        clear_test();
+      run_test();
+    end
+
     $display("%s: %0d AXI requests cut by a core reset, %0d SLVERR, %0d OKAY at most %0d axil_clk cycles after it",
-             test_name, axil_checker.cut_slverr + axil_checker.cut_okay, axil_checker.cut_slverr, axil_checker.cut_okay,
+             tests, axil_checker.cut_slverr + axil_checker.cut_okay, axil_checker.cut_slverr, axil_checker.cut_okay,
              axil_checker.cut_okay_age);
     $display("BENCH PASS");
     $finish;

// Shamal-PCC top-level testbench

module shamal_pcc_tb;

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_EVENTS = 8192;
  localparam int COEF_WORDS = 2048;
  localparam int REST_CYCLES = 100;
  localparam int PROGRESS_LIMIT = 6000;

  // With C composites accepted and the reference ahead, the FIR rests after sample C + TAKE_AHEAD
  localparam int TAKE_AHEAD = 2;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DELAY = 16'h000C;
  localparam logic [15:0] ADDR_DELAY_RATE = 16'h0010;
  localparam logic [15:0] ADDR_MU = 16'h0014;
  localparam logic [15:0] ADDR_EPS = 16'h0018;
  localparam logic [15:0] ADDR_POWER_FLOOR = 16'h001C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0024;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_SAT_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_ACTIVE_PAGE = 16'h0030;
  localparam logic [15:0] ADDR_SAMPLE_COUNT = 16'h0034;
  localparam logic [15:0] ADDR_COMP_POWER = 16'h0038;
  localparam logic [15:0] ADDR_CLEAN_POWER = 16'h003C;
  localparam logic [15:0] ADDR_COEF = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5043_0802;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Reset kinds
  localparam int KIND_AXIL = 1;
  localparam int KIND_CORE = 2;
  localparam int KIND_BOTH_CORE_FIRST = 3;
  localparam int KIND_BOTH_AXIL_FIRST = 4;

  // Block power registers
  localparam int BLOCK = 64;
  localparam int MAX_BLOCKS = MAX_SAMPLES / BLOCK;
  localparam int MAX_SCRIPT = 512;
  localparam int SCRIPT_CORE_RESET = 'h80;
  localparam int SCRIPT_AXIL_RESET = 'h81;
  localparam int BEFORE_SAMPLES = 'hFFFF;

  // Core cycles from the rise of a block's last cleaned tvalid after which its sums are surely readable
  localparam int SETTLE_CYCLES = 8;

  // A read offered this many core cycles before its planned handshake, a little after an edge, is taken at
  // the second axil_clk edge after the offer
  localparam int OFFER_CYCLES = 3;

  // Largest difference between the power ratio of the registers and the one that the bench forms from the
  // echo, the noise and the residual echo over the depth span: cross products of the residual and the
  // noise, which the formula leaves out, are about 0.04 dB rms over 4,096 samples
  localparam real RATIO_TOLERANCE_DB = 0.1;

  // Clocks, resets and test inputs
  logic core_clk;
  logic axil_clk;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;
  logic irq;

  // Streams
  logic [31:0] s_axis_ref_tdata = '0;
  logic        s_axis_ref_tvalid = 1'b0;
  logic        s_axis_ref_tready;
  logic [31:0] s_axis_comp_tdata = '0;
  logic        s_axis_comp_tvalid = 1'b0;
  logic        s_axis_comp_tready;
  logic [31:0] m_axis_clean_tdata;
  logic        m_axis_clean_tvalid;
  logic        m_axis_clean_tready = 1'b0;

  // AXI4-Lite
  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  // Port checks start once the power-up reset has acted
  logic   checks_armed = 1'b0;

  shamal_pcc dut (
    .core_clk            (core_clk),
    .axil_clk            (axil_clk),
    .core_rst_n          (core_rst_n),
    .axil_rst_n          (axil_rst_n),
    .s_axis_ref_tdata    (s_axis_ref_tdata),
    .s_axis_ref_tvalid   (s_axis_ref_tvalid),
    .s_axis_ref_tready   (s_axis_ref_tready),
    .s_axis_comp_tdata   (s_axis_comp_tdata),
    .s_axis_comp_tvalid  (s_axis_comp_tvalid),
    .s_axis_comp_tready  (s_axis_comp_tready),
    .m_axis_clean_tdata  (m_axis_clean_tdata),
    .m_axis_clean_tvalid (m_axis_clean_tvalid),
    .m_axis_clean_tready (m_axis_clean_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  pcc_tb_axil_master master (
    .clk     (axil_clk),
    .rst_n   (axil_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  pcc_tb_axil_checker axil_checker (
    .clk        (axil_clk),
    .axil_rst_n (axil_rst_n),
    .core_rst_n (core_rst_n),
    .armed      (checks_armed),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  pcc_tb_stream_checker #(.NAME("reference stream"), .DESIGN_SOURCE(1'b0)) ref_checker (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .armed  (checks_armed),
    .tvalid (s_axis_ref_tvalid),
    .tready (s_axis_ref_tready),
    .tdata  (s_axis_ref_tdata)
  );

  pcc_tb_stream_checker #(.NAME("composite stream"), .DESIGN_SOURCE(1'b0)) comp_checker (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .armed  (checks_armed),
    .tvalid (s_axis_comp_tvalid),
    .tready (s_axis_comp_tready),
    .tdata  (s_axis_comp_tdata)
  );

  pcc_tb_stream_checker #(.NAME("cleaned stream"), .DESIGN_SOURCE(1'b1)) clean_checker (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .armed  (checks_armed),
    .tvalid (m_axis_clean_tvalid),
    .tready (m_axis_clean_tready),
    .tdata  (m_axis_clean_tdata)
  );

  // Run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    quarter_ns;
  int     sample_total = 0;
  int     event_total;
  bit     coef_expected;
  bit     pages_expected;
  bit     counts_expected = 1'b0;
  logic [31:0] expected_sat_count = '0;
  logic [31:0] expected_irq_status = '0;
  logic [31:0] expected_delay = '0;
  longint watchdog_cycles = 64'd4_000_000;

  // Case files
  logic [31:0] count_words [0:0];
  logic [31:0] ref_words [0:MAX_SAMPLES];
  logic [31:0] comp_words [0:MAX_SAMPLES-1];
  logic [31:0] clean_words [0:MAX_SAMPLES-1];
  logic [63:0] event_words [0:MAX_EVENTS];
  logic [31:0] coef_words [0:COEF_WORDS-1];
  logic [31:0] page_words [0:0];
  logic [31:0] echo_words [0:MAX_SAMPLES-1];

  // Cancellation depth over the last samples of a case
  bit     depth_expected = 1'b0;
  int     depth_first = 0;
  real    depth_minimum = 0.0;
  real    echo_energy = 0.0;
  real    residual_energy = 0.0;
  real    noise_energy = 0.0;
  int     depth_samples = 0;

  // Block power pairs of the case, the reads of the power script, and a set of bad inputs
  logic [63:0] power_words [0:MAX_BLOCKS];
  logic [95:0] script_words [0:MAX_SCRIPT];
  int     power_total = 0;
  int     script_total = 0;
  string  bad_name = "";

  // Block power reads as the case plays
  bit     block_reads = 1'b0;
  int     block_next = 0;
  int     block_pairs = 0;
  longint block_comp_energy [0:MAX_BLOCKS];
  longint block_clean_energy [0:MAX_BLOCKS];
  longint span_comp_power = 0;
  longint span_clean_power = 0;
  int     span_blocks = 0;

  // Edge at which each cleaned tvalid rose, and whether axil_clk rose at that edge and at the accept
  realtime clean_rise_time [0:MAX_SAMPLES];
  bit     clean_rise_axil [0:MAX_SAMPLES];
  bit     comp_accept_axil [0:MAX_SAMPLES];
  int     clean_rise_count = 0;
  int     accept_parity = -1;

  // Composite held back so that a read can be placed against the end of its block
  int     land_sample = -1;
  int     land_offset = 0;
  int     land_pass = 0;
  int     land_reads [0:15];
  int     script_reads = 0;
  bit     script_done = 1'b1;

  // Stream timing per sample
  longint ref_accept [0:MAX_SAMPLES+1];
  longint comp_accept [0:MAX_SAMPLES];
  longint comp_offer [0:MAX_SAMPLES];
  int     lead_cycles [0:MAX_SAMPLES+1];
  int     ref_gap [0:MAX_SAMPLES+1];
  int     comp_stall [0:MAX_SAMPLES];
  bit     after_pause [0:MAX_SAMPLES];

  // Stream engine state
  longint cycle = 0;
  bit     streams_on = 1'b0;
  int     ref_count = 0;
  int     comp_count = 0;
  int     clean_count = 0;
  int     ref_limit = -1;
  int     comp_limit = -1;
  bit     ref_always = 1'b0;
  int     late_index = -1;
  bit     junk_bits = 1'b0;
  int     ready_mode = 0;
  int     ready_low_left = 0;
  longint last_transfer = 0;
  bit     clean_valid_seen = 1'b0;
  int     latency_max = 0;
  int     pass_number = 0;

  // Mid-run actions
  int     action_at [0:15];
  int     action_kind [0:15];
  int     action_cycles [0:15];
  int     action_total = 0;
  int     action_next = 0;
  int     actions_done = 0;

  // Register shadows for the end checks
  bit     rate_nonzero = 1'b0;
  bit     clamp_possible = 1'b0;
  bit     delay_written = 1'b0;
  int     delay_int_min = 1 << 20;
  bit     delay_check_pending = 1'b0;
  int     delay_check_at = 0;
  logic [31:0] delay_check_value = '0;
  int     delay_checks_done = 0;
  int     event_next = 0;

  // AXI4-Lite sharing and background reads
  bit     bus_busy = 1'b0;
  bit     poll_enable = 1'b0;
  bit     poll_busy;
  int     reset_epoch = 0;
  int     poll_reads;

  int unsigned random_state;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, pass %0d, core cycle %0d, time %0t)", message, test_name, pass_number, cycle,
             $realtime);
    // Stop here with a failing exit status: $finish would let the caller run on
    $fatal(1, "bench stopped at its first failure");
  endtask

  // Draw pseudo-random numbers from the seed
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // Format a cleaned word as its two components
  function automatic string show_sample(input logic [31:0] word);
    return $sformatf("%08h (I %0d, Q %0d)", word, $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  // Put junk into the bits the design ignores
  function automatic logic [31:0] dress(input logic [31:0] word);
    logic [31:0] junk;
    junk = draw();
    if (!junk_bits)
      return word;
    return {junk[31:28], word[27:16], junk[15:12], word[11:0]};
  endfunction

  function automatic logic [31:0] ref_word(input int index);
    if (index < sample_total)
      return ref_words[index];
    return ref_words[sample_total];
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Clocks
  initial begin
    real half_high;
    real half_low;
    core_clk = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.433;
    half_high = $rtoi(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(half_high);
      core_clk = 1'b0;
    end
  end

  // Read both block power registers after each block of the case has ended
  initial begin
    int          block;
    int          last;
    int          epoch;
    int          run_pass;
    logic [31:0] comp_value;
    logic [31:0] clean_value;
    logic [1:0]  comp_response;
    logic [1:0]  clean_response;
    bit          comp_done;
    bit          clean_done;
    forever begin
      @(posedge core_clk);
      block = block_next;
      last = BLOCK * block + BLOCK - 1;
      if (!block_reads || !core_rst_n || block >= power_total || clean_rise_count <= last || clean_count <= last)
        continue;
      if ($realtime < clean_rise_time[last] + SETTLE_CYCLES * period_ns)
        continue;
      epoch = reset_epoch;
      run_pass = pass_number;
      bus_read(ADDR_COMP_POWER, comp_value, comp_response, comp_done);
      bus_read(ADDR_CLEAN_POWER, clean_value, clean_response, clean_done);

      // Read again if a reset cut in, or start over once the case restarts
      if (epoch != reset_epoch || run_pass != pass_number || block != block_next)
        continue;
      if (!comp_done || !clean_done || comp_response != OKAY || clean_response != OKAY)
        fail($sformatf("block power read after block %0d gave responses %0d and %0d (done %0d and %0d)", block,
                       comp_response, clean_response, comp_done, clean_done));
      check_block_pair(block, comp_value, clean_value, "after");
      if (depth_expected && BLOCK * block >= depth_first) begin
        span_comp_power += longint'(comp_value[29:0]);
        span_clean_power += longint'(clean_value[29:0]);
        span_blocks++;
      end
      block_pairs++;
      block_next = block + 1;
    end
  end

  // Background reads of SAMPLE_COUNT
  initial begin
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    int          epoch;
    int          low;
    poll_busy = 1'b0;
    poll_reads = 0;
    forever begin
      @(posedge axil_clk);
      if (poll_enable && axil_rst_n && core_rst_n) begin
        poll_busy = 1'b1;
        epoch = reset_epoch;
        low = clean_count;
        bus_read(ADDR_SAMPLE_COUNT, value, response, done);
        if (done && epoch == reset_epoch) begin
          if (response != OKAY)
            fail($sformatf("background read of SAMPLE_COUNT gave response %0d", response));
          if (int'(value) < low - 1 || int'(value) > clean_count)
            fail($sformatf("SAMPLE_COUNT read %0d while %0d to %0d cleaned samples had been sent", value, low,
                           clean_count));
          poll_reads++;
        end
        poll_busy = 1'b0;
        repeat (draw_range(0, 12)) @(posedge axil_clk);
      end
    end
  end

  // Stream engine
  always @(posedge core_clk) begin
    bit     ref_pending;
    bit     comp_pending;
    longint visible;
    longint earliest;
    longint bound;
    int     index;
    int     spacing;
    logic [31:0] expected;

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: the run took over %0d core cycles (reference %0d, composite %0d, cleaned %0d)",
                     watchdog_cycles, ref_count, comp_count, clean_count));

    // Observe the cleaned stream
    if (m_axis_clean_tvalid && core_rst_n) begin
      if (clean_count >= comp_count)
        fail($sformatf("cleaned tvalid for sample %0d, but only %0d composite samples were accepted", clean_count,
                       comp_count));
      if (!clean_valid_seen) begin
        clean_valid_seen = 1'b1;
        if (int'(cycle - comp_accept[clean_count]) > latency_max)
          latency_max = int'(cycle - comp_accept[clean_count]);
      end
      if (m_axis_clean_tready) begin
        expected = clean_words[clean_count];
        if (m_axis_clean_tdata !== expected)
          fail($sformatf("cleaned sample %0d mismatch: expected %s, got %s", clean_count, show_sample(expected),
                         show_sample(m_axis_clean_tdata)));
        if (depth_expected && clean_count >= depth_first)
          add_depth_sample(clean_count, m_axis_clean_tdata);
        add_block_sample(clean_count, m_axis_clean_tdata);
        clean_count++;
        clean_valid_seen = 1'b0;
        last_transfer = cycle;
        if (clean_count % 512 == 0 || clean_count == sample_total)
          $display("%s: pass %0d, %0d of %0d cleaned samples match", test_name, pass_number, clean_count,
                   sample_total);
      end
    end

    // Observe the reference
    ref_pending = s_axis_ref_tvalid;
    if (s_axis_ref_tvalid && s_axis_ref_tready && core_rst_n) begin
      ref_accept[ref_count] = cycle;
      ref_count++;
      ref_pending = 1'b0;
      last_transfer = cycle;
    end

    // Observe the composite
    comp_pending = s_axis_comp_tvalid;
    if (s_axis_comp_tvalid && s_axis_comp_tready && core_rst_n) begin
      index = comp_count;
      if (index > 0 && cycle - comp_accept[index - 1] < 32)
        fail($sformatf("composite %0d accepted %0d cycles after composite %0d, at least 32 required", index,
                       cycle - comp_accept[index - 1], index - 1));
      if (m_axis_clean_tvalid)
        fail($sformatf("composite %0d accepted while cleaned sample %0d still waits at the output", index,
                       clean_count));
      comp_accept[index] = cycle;
      comp_accept_axil[index] = axil_clk;
      comp_count++;
      comp_pending = 1'b0;
      last_transfer = cycle;
    end

    visible = cycle + 1;
    if (!core_rst_n || !streams_on) begin
      ref_pending = 1'b0;
      comp_pending = 1'b0;
    end else begin
      // Offer the next reference
      if (!ref_pending && ref_count <= ref_limit && ref_count <= sample_total) begin
        index = ref_count;
        earliest = 0;
        if (!ref_always) begin
          if (index > 0)
            earliest = ref_accept[index - 1] + 32 + ref_gap[index];
          if (index >= 5) begin
            if (comp_count < index - 4)
              earliest = visible + 1;
            else begin
              bound = comp_accept[index - 5] + 160 - lead_cycles[index];
              if (bound > earliest)
                earliest = bound;
            end
          end
        end
        if (late_index >= 0 && index == late_index + 1) begin
          if (comp_count < late_index || (comp_count == late_index && !s_axis_comp_tvalid))
            earliest = visible + 1;
          else begin
            bound = comp_offer[late_index] + 40;
            if (bound > earliest)
              earliest = bound;
          end
        end
        if (visible >= earliest) begin
          ref_pending = 1'b1;
          s_axis_ref_tdata <= dress(ref_word(index));
        end
      end

      // Offer the next composite
      if (!comp_pending && comp_count <= comp_limit && comp_count < sample_total) begin
        index = comp_count;
        earliest = visible + 1;
        if (index == late_index) begin
          if (ref_count >= index + 1) begin
            earliest = 0;
            if (index > 0)
              earliest = comp_accept[index - 1] + 32;
          end
        end else if (ref_count >= index + 2) begin
          earliest = ref_accept[index] + lead_cycles[index];
          bound = ref_accept[index + 1] + lead_cycles[index] - 32;
          if (bound > earliest)
            earliest = bound;
          if (index > 0) begin
            spacing = 32;
            if (comp_stall[index - 1] > 0)
              spacing = (comp_stall[index - 1] >= 31) ? 1 : 32 - comp_stall[index - 1];
            bound = comp_accept[index - 1] + spacing;
            if (bound > earliest)
              earliest = bound;
          end
          earliest += comp_stall[index];
        end

        // Hold the last composite of a block until tready is surely high and the accept falls on the
        // axil_clk phase that lets the read against the block end be placed
        if (index == land_sample && pass_number == land_pass && index > 0) begin
          if (comp_accept[index - 1] + 40 > earliest)
            earliest = comp_accept[index - 1] + 40;
          if (visible >= earliest && ((!axil_clk) ^ accept_parity[0]) != (land_offset % 2 == 0))
            earliest = visible + 1;
        end
        if (visible >= earliest) begin
          comp_pending = 1'b1;
          comp_offer[index] = visible;
          s_axis_comp_tdata <= dress(comp_words[index]);
        end
      end
    end
    if (!ref_pending && junk_bits)
      s_axis_ref_tdata <= draw();
    if (!comp_pending && junk_bits)
      s_axis_comp_tdata <= draw();
    s_axis_ref_tvalid <= ref_pending;
    s_axis_comp_tvalid <= comp_pending;

    // Pace the cleaned stream
    if (ready_low_left > 0) begin
      ready_low_left--;
      m_axis_clean_tready <= 1'b0;
    end else if (ready_mode == 1 && draw_range(0, 63) == 0) begin
      ready_low_left = draw_range(1, 150);
      m_axis_clean_tready <= 1'b0;
    end else if (ready_mode == 2 && draw_range(0, 15) == 0) begin
      ready_low_left = draw_range(1, 4);
      m_axis_clean_tready <= 1'b0;
    end else
      m_axis_clean_tready <= 1'b1;

    cycle++;
  end

  // Note the edge at which each cleaned tvalid rises
  always @(posedge m_axis_clean_tvalid) begin
    int parity;
    if (checks_armed && core_rst_n && clean_rise_count <= MAX_SAMPLES) begin
      if (clean_rise_count != clean_count)
        fail($sformatf("cleaned tvalid rose for sample %0d while sample %0d was expected", clean_rise_count,
                       clean_count));
      clean_rise_time[clean_rise_count] = $realtime;
      clean_rise_axil[clean_rise_count] = axil_clk;

      // Keep the axil_clk phase from a composite accept to its cleaned tvalid, which the spacing of two cycles fixes
      parity = int'(comp_accept_axil[clean_rise_count] ^ axil_clk);
      if (accept_parity >= 0 && parity != accept_parity)
        fail($sformatf("cleaned tvalid of sample %0d rose on the other axil_clk phase from its accept", clean_rise_count));
      accept_parity = parity;
      clean_rise_count++;
    end
  end

  // Bus access, one user at a time
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    while (bus_busy)
      @(posedge axil_clk);
    bus_busy = 1'b1;
    master.write(address, data, strobe, response, done);
    bus_busy = 1'b0;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    while (bus_busy)
      @(posedge axil_clk);
    bus_busy = 1'b1;
    master.read(address, data, response, done);
    bus_busy = 1'b0;
  endtask

  // Write a register and expect OKAY
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit done;
    bus_write(address, data, strobe, response, done);
    if (!done)
      fail($sformatf("write of %08h to 0x%04h was cut off", data, address));
    if (response != OKAY)
      fail($sformatf("write of %08h to 0x%04h gave response %0d, expected OKAY", data, address, response));
  endtask

  // Read a register and expect OKAY
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    bus_read(address, data, response, done);
    if (!done)
      fail($sformatf("read of 0x%04h was cut off", address));
    if (response != OKAY)
      fail($sformatf("read of 0x%04h gave response %0d, expected OKAY", address, response));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%04h gave %08h, expected %08h", what, address, data, expected));
  endtask

  // Wait for the background reads to stop
  task automatic poll_pause();
    poll_enable = 1'b0;
    while (poll_busy)
      @(posedge axil_clk);
  endtask

  // Place the current time a quarter period after a core_clk edge
  task automatic mid_cycle();
    @(posedge core_clk);
    #(quarter_ns);
  endtask

  // Assert the resets of a kind at the current time
  task automatic reset_assert(input int kind);
    if (kind != KIND_AXIL) begin
      core_rst_n = 1'b0;
      streams_on = 1'b0;
    end
    if (kind != KIND_CORE)
      axil_rst_n = 1'b0;
    reset_epoch++;
  endtask

  // Hold the resets of a kind for a number of core cycles and release them
  task automatic reset_release(input int kind, input int hold_cycles, input int second_cycles);
    #(hold_cycles * period_ns);
    case (kind)
      KIND_AXIL: axil_rst_n = 1'b1;
      KIND_CORE: core_rst_n = 1'b1;
      KIND_BOTH_CORE_FIRST: begin
        core_rst_n = 1'b1;
        #(second_cycles * period_ns);
        axil_rst_n = 1'b1;
      end
      KIND_BOTH_AXIL_FIRST: begin
        axil_rst_n = 1'b1;
        #(second_cycles * period_ns);
        core_rst_n = 1'b1;
      end
      default: ;
    endcase
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_AXIL: return "AXI reset alone";
      KIND_CORE: return "core reset alone";
      KIND_BOTH_CORE_FIRST: return "both resets, core released first";
      KIND_BOTH_AXIL_FIRST: return "both resets, AXI released first";
      default: return "no reset";
    endcase
  endfunction

  // Take the expected end values from the comment lines of count.mem, where the case gives them
  task automatic read_expectations(input string path);
    int          handle;
    string       line;
    logic [31:0] value;
    int          found;
    found = 0;
    handle = $fopen(path, "r");
    while (handle != 0 && !$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "// expected SAT_COUNT 0x%h", value) == 1) begin
        expected_sat_count = value;
        found++;
      end
      if ($sscanf(line, "// expected IRQ_STATUS 0x%h", value) == 1) begin
        expected_irq_status = value;
        found++;
      end
      if ($sscanf(line, "// expected DELAY 0x%h", value) == 1) begin
        expected_delay = value;
        found++;
      end
      if ($sscanf(line, "// minimum depth %f dB over samples %d to", depth_minimum, depth_first) == 2)
        depth_expected = 1'b1;
    end
    if (handle != 0)
      $fclose(handle);
    counts_expected = found == 3;
  endtask

  // Load the case files
  task automatic load_case();
    string folder;
    int index;
    folder = {"tests/cases/", test_name, "/"};
    if (!file_exists({folder, "count.mem"}))
      fail($sformatf("case file %scount.mem is missing", folder));
    if (!file_exists({folder, "ref.mem"}))
      fail($sformatf("case file %sref.mem is missing", folder));
    if (!file_exists({folder, "comp.mem"}))
      fail($sformatf("case file %scomp.mem is missing", folder));
    if (!file_exists({folder, "clean.mem"}))
      fail($sformatf("case file %sclean.mem is missing", folder));
    if (!file_exists({folder, "events.mem"}))
      fail($sformatf("case file %sevents.mem is missing", folder));
    $readmemh({folder, "count.mem"}, count_words);
    read_expectations({folder, "count.mem"});
    sample_total = int'(count_words[0]);
    if (sample_total < 8 || sample_total > MAX_SAMPLES)
      fail($sformatf("case %s has %0d samples, the bench takes 8 to %0d", test_name, sample_total, MAX_SAMPLES));

    // Fill with a marker to find the end of the reference
    for (index = 0; index <= MAX_SAMPLES; index++)
      ref_words[index] = 32'hDEAD_BEEF;
    $readmemh({folder, "ref.mem"}, ref_words);
    $readmemh({folder, "comp.mem"}, comp_words);
    $readmemh({folder, "clean.mem"}, clean_words);

    // Pad the reference that the last sample needs
    if (ref_words[sample_total] === 32'hDEAD_BEEF)
      ref_words[sample_total] = 32'h0;

    // Count the register writes up to the end marker
    for (index = 0; index <= MAX_EVENTS; index++)
      event_words[index] = {64{1'b1}};
    $readmemh({folder, "events.mem"}, event_words);
    event_total = 0;
    while (event_total < MAX_EVENTS && event_words[event_total] !== {64{1'b1}})
      event_total++;
    for (index = 1; index < event_total; index++)
      if (event_words[index][63:48] < event_words[index - 1][63:48])
        fail($sformatf("events.mem is not sorted at word %0d", index));
    if (event_total > 0 && int'(event_words[event_total - 1][63:48]) > sample_total)
      fail("events.mem has a write after the last sample");

    // Load the block pairs, the power script and any bad input that stands in for them
    if (!file_exists({folder, "power.mem"}))
      fail($sformatf("case file %spower.mem is missing", folder));
    for (index = 0; index <= MAX_BLOCKS; index++)
      power_words[index] = {64{1'b1}};
    $readmemh({folder, "power.mem"}, power_words);
    script_total = 0;
    if (file_exists({folder, "reads.mem"})) begin
      for (index = 0; index <= MAX_SCRIPT; index++)
        script_words[index] = {96{1'b1}};
      $readmemh({folder, "reads.mem"}, script_words);
    end
    if (bad_name != "") begin
      if (!file_exists({"tests/cases/power_bad/", bad_name, "/power.mem"}) &&
          !file_exists({"tests/cases/power_bad/", bad_name, "/reads.mem"}) &&
          !file_exists({"tests/cases/power_bad/", bad_name, "/echo.mem"}))
        fail($sformatf("bad input %s has no file", bad_name));
      if (file_exists({"tests/cases/power_bad/", bad_name, "/power.mem"}))
        $readmemh({"tests/cases/power_bad/", bad_name, "/power.mem"}, power_words);
      if (file_exists({"tests/cases/power_bad/", bad_name, "/reads.mem"}))
        $readmemh({"tests/cases/power_bad/", bad_name, "/reads.mem"}, script_words);
      $display("%s: bad input %s loaded", test_name, bad_name);
    end
    power_total = 0;
    while (power_total < MAX_BLOCKS && power_words[power_total] !== {64{1'b1}})
      power_total++;
    if (power_total != sample_total / BLOCK)
      fail($sformatf("power.mem gives %0d blocks, the case has %0d", power_total, sample_total / BLOCK));
    if (file_exists({folder, "reads.mem"}))
      while (script_total < MAX_SCRIPT && script_words[script_total] !== {96{1'b1}})
        script_total++;

    coef_expected = file_exists({folder, "coef.mem"});
    if (coef_expected)
      $readmemh({folder, "coef.mem"}, coef_words);
    pages_expected = file_exists({folder, "pages.mem"});
    if (depth_expected) begin
      if (!file_exists({folder, "echo.mem"}))
        fail($sformatf("case %s gives a depth but no echo.mem", test_name));
      $readmemh({folder, "echo.mem"}, echo_words);
      if (bad_name != "" && file_exists({"tests/cases/power_bad/", bad_name, "/echo.mem"}))
        $readmemh({"tests/cases/power_bad/", bad_name, "/echo.mem"}, echo_words);
    end
    if (pages_expected)
      $readmemh({folder, "pages.mem"}, page_words);
    $display("%s: %0d samples, %0d register writes, coefficients %0s, active pages %0s, end counts %0s", test_name,
             sample_total, event_total, coef_expected ? "checked" : "not given", pages_expected ? "checked" : "not given",
             counts_expected ? "checked" : "not given");
    $display("%s: %0d block power pairs, %0d power script entries", test_name, power_total, script_total);
  endtask

  // Clear the engine for a new pass of the case
  task automatic engine_restart();
    int index;
    ref_count = 0;
    comp_count = 0;
    clean_count = 0;
    ref_limit = -1;
    comp_limit = -1;
    clean_valid_seen = 1'b0;
    last_transfer = cycle;
    for (index = 0; index <= sample_total; index++)
      after_pause[index] = 1'b0;
    pass_number++;
    delay_written = 1'b0;
    delay_int_min = 1 << 20;
    delay_check_pending = 1'b0;
    event_next = 0;
    echo_energy = 0.0;
    residual_energy = 0.0;
    noise_energy = 0.0;
    depth_samples = 0;
    clean_rise_count = 0;
    block_next = 0;
    span_comp_power = 0;
    span_clean_power = 0;
    span_blocks = 0;
  endtask

  // Read DELAY back once the sample after a write has been taken
  task automatic delay_check();
    logic [31:0] data;
    if (!delay_check_pending)
      return;
    delay_check_pending = 1'b0;
    reg_read(ADDR_DELAY, data);
    if (data !== delay_check_value)
      fail($sformatf("DELAY read %08h after the write of %08h took effect", data, delay_check_value));
    delay_checks_done++;
  endtask

  // Apply the register writes that take effect from sample k
  task automatic apply_events(input int k);
    logic [63:0] word;
    logic [15:0] address;
    logic [31:0] data;
    int          whole;
    delay_check();
    while (event_next < event_total && int'(event_words[event_next][63:48]) == k) begin
      word = event_words[event_next];
      address = word[47:32];
      data = word[31:0];
      reg_write(address, data);
      if (address == ADDR_DELAY_RATE && data[15:0] != 16'h0)
        rate_nonzero = 1'b1;
      if (address == ADDR_DELAY) begin
        whole = int'(data[30:22]);
        if (k > 0 && !delay_written)
          delay_int_min = 0;
        if (rate_nonzero || whole > 440 || whole > delay_int_min + 64)
          clamp_possible = 1'b1;
        else begin
          delay_check_pending = 1'b1;
          delay_check_at = k + 1;
          delay_check_value = {1'b0, data[30:0]};
        end
        if (whole < delay_int_min)
          delay_int_min = whole;
        delay_written = 1'b1;
      end
      event_next++;
    end
    if (rate_nonzero)
      delay_check_pending = 1'b0;
  endtask

  // Perform a mid-run action; restarted is set after a core reset
  task automatic run_action(input int kind, input int hold_cycles, output bit restarted);
    logic [31:0] saved [0:6];
    logic [31:0] current [0:6];
    logic [15:0] watched [0:6];
    int          second;
    int          index;
    restarted = 1'b0;
    watched = '{ADDR_CTRL, ADDR_DELAY_RATE, ADDR_MU, ADDR_EPS, ADDR_POWER_FLOOR, ADDR_IRQ_ENABLE, ADDR_ID};
    second = draw_range(1, 6);
    $display("%s: %s for %0d core cycles after %0d cleaned samples", test_name, kind_name(kind), hold_cycles,
             clean_count);
    if (kind == KIND_AXIL) begin
      // Snapshot the core registers, then reset with reads in flight
      poll_pause();
      for (index = 0; index < 7; index++)
        reg_read(watched[index], saved[index]);
      poll_enable = 1'b1;
      repeat (draw_range(1, 40)) @(posedge core_clk);
      #(quarter_ns);
      reset_assert(kind);
      reset_release(kind, hold_cycles, second);
      repeat (4) @(posedge axil_clk);
      poll_pause();
      for (index = 0; index < 7; index++) begin
        reg_read(watched[index], current[index]);
        if (current[index] !== saved[index])
          fail($sformatf("register 0x%04h changed from %08h to %08h across an AXI reset", watched[index],
                         saved[index], current[index]));
      end
      poll_enable = 1'b1;
    end else begin
      #(quarter_ns);
      reset_assert(kind);
      reset_release(kind, hold_cycles, second);
      restarted = 1'b1;
    end
  endtask

  // Wait until the FIR rests with samples 0 to k-1 taken
  task automatic wait_rest(input int k, output bit restarted);
    bit at_rest;
    bit always_rule;
    restarted = 1'b0;
    always_rule = ref_always && k > TAKE_AHEAD && k < sample_total;
    if (always_rule) begin
      ref_limit = sample_total;
      comp_limit = k - 2 - TAKE_AHEAD;
    end else begin
      ref_limit = k;
      comp_limit = k - 1;
    end
    forever begin
      @(posedge core_clk);

      // Run the mid-run actions
      if (action_next < action_total && clean_count >= action_at[action_next]) begin
        action_next++;
        run_action(action_kind[action_next - 1], action_cycles[action_next - 1], restarted);
        actions_done++;
        if (restarted)
          return;
      end
      if (delay_check_pending && clean_count >= delay_check_at)
        delay_check();

      // Detect the rest
      if (always_rule)
        at_rest = comp_count == k - 1 - TAKE_AHEAD && clean_count == k - 1 - TAKE_AHEAD && ref_count >= k + 1;
      else
        at_rest = ref_count == k + 1 && comp_count == k && clean_count == k;
      if (at_rest && cycle - last_transfer >= REST_CYCLES)
        return;
      if (cycle - last_transfer > PROGRESS_LIMIT)
        fail($sformatf("no stream transfer for %0d cycles waiting for sample %0d (reference %0d, composite %0d, cleaned %0d, ref tready %b, comp tready %b, clean tvalid %b)",
                       PROGRESS_LIMIT, k, ref_count, comp_count, clean_count, s_axis_ref_tready, s_axis_comp_tready,
                       m_axis_clean_tvalid));
    end
  endtask

  // Play the case once from sample 0
  task automatic play_case(output bit restarted);
    int k;
    engine_restart();
    apply_events(0);
    streams_on = 1'b1;
    forever begin
      k = (event_next < event_total) ? int'(event_words[event_next][63:48]) : sample_total;
      wait_rest(k, restarted);
      if (restarted)
        return;
      apply_events(k);
      if (k >= sample_total)
        break;
      after_pause[k] = 1'b1;
    end
  endtask

  function automatic string script_kind(input int kind);
    case (kind)
      1: return "zero before the first block";
      2: return "CLEAN_POWER before any COMP_POWER read";
      3: return "pair";
      4: return "zero after a core reset";
      5: return "first block after a core reset";
      6: return "pair across a block end";
      7: return "read against the block end";
      8: return "held across an AXI reset";
      9: return "adaptation off";
      10: return "pair read twice";
      default: return "unknown";
    endcase
  endfunction

  // Register the resets of the power script as mid-run actions
  task automatic script_actions();
    int kind;
    for (int index = 0; index < script_total; index++) begin
      kind = int'(script_words[index][95:88]);
      if (kind == SCRIPT_CORE_RESET)
        add_action(int'(script_words[index][79:64]) + 1, KIND_CORE, int'(script_words[index][31:0]));
      else if (kind == SCRIPT_AXIL_RESET)
        add_action(int'(script_words[index][79:64]) + 1, KIND_AXIL, int'(script_words[index][31:0]));
    end
  endtask

  // Play the reads of the power script against the case
  // Each read waits for its pass, for the resets before it and for the rise of its cleaned sample. A read
  // with an offset is offered so that its handshake falls that many core cycles after that rise.
  task automatic power_script();
    logic [95:0] entry;
    int          kind;
    int          run_pass;
    int          sample;
    int          offset;
    int          resets_before;
    int          measured;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    realtime     target;
    string       what;
    script_done = 1'b0;
    resets_before = 0;
    for (int index = 0; index < script_total; index++) begin
      entry = script_words[index];
      kind = int'(entry[95:88]);
      run_pass = int'(entry[87:80]);
      sample = int'(entry[79:64]);
      offset = int'(entry[63:56]);
      address = entry[47:32];
      expected = entry[31:0];
      if (kind >= SCRIPT_CORE_RESET) begin
        resets_before++;
        continue;
      end
      what = $sformatf("power script entry %0d (%s) in pass %0d", index, script_kind(kind), run_pass);

      // Wait for the pass and the resets before the read
      wait (pass_number >= run_pass && actions_done >= resets_before);
      if (pass_number != run_pass)
        fail($sformatf("%s reached in pass %0d", what, pass_number));

      // Wait for the cleaned sample, holding its composite for a placed read
      if (sample != BEFORE_SAMPLES) begin
        if (offset > 0) begin
          land_sample = sample;
          land_offset = offset;
          land_pass = run_pass;
        end
        wait (clean_rise_count > sample || pass_number != run_pass);
        if (pass_number != run_pass)
          fail($sformatf("%s: the case restarted before cleaned sample %0d", what, sample));
        if (offset == 0) begin
          target = clean_rise_time[sample] + SETTLE_CYCLES * period_ns;
          if ($realtime < target)
            #(target - $realtime);
        end
      end

      // Read, or place the read against the rise
      if (offset == 0)
        bus_read(address, data, response, done);
      else begin
        target = clean_rise_time[sample] + (offset - OFFER_CYCLES) * period_ns + 1.0;
        if (offset < OFFER_CYCLES || $realtime > target)
          fail($sformatf("%s: a read %0d cycles after the rise cannot be placed", what, offset));
        #(target - $realtime);
        if (bus_busy)
          fail($sformatf("%s: the bus is busy at the placed read", what));
        bus_busy = 1'b1;
        master.offer_now = 1'b1;
        master.read(address, data, response, done);
        master.offer_now = 1'b0;
        bus_busy = 1'b0;
        measured = int'((master.read_accept_time - clean_rise_time[sample]) / period_ns);
        if (measured != offset)
          fail($sformatf("%s: the read was taken %0d core cycles after the rise of cleaned tvalid %0d, planned %0d (composite offered in cycle %0d, accepted in %0d, %0d cycles after the one before, axil_clk edge at the rise %0d, offered at %0.3f ns after the rise)",
                         what, measured, sample, offset, comp_offer[sample], comp_accept[sample],
                         comp_accept[sample] - comp_accept[sample - 1], clean_rise_axil[sample],
                         target - clean_rise_time[sample]));
        land_reads[offset]++;
      end
      if (!done || response != OKAY)
        fail($sformatf("%s: read of 0x%04h gave response %0d (done %0d)", what, address, response, done));
      if (data !== expected)
        fail($sformatf("%s: read of 0x%04h after cleaned sample %0d gave %08h, expected %08h", what, address, sample,
                       data, expected));
      script_reads++;
    end
    script_done = 1'b1;
  endtask

  // Play the case until a pass runs to its end
  task automatic play_until_done();
    bit restarted;
    do begin
      play_case(restarted);
    end while (restarted);
  endtask

  // Check the counters, status and memories after the last sample
  task automatic end_checks(input int late_expected, input int clamp_expected);
    logic [31:0] data;
    int          full_scale;
    int          index;
    logic [31:0] status;
    logic [31:0] saturated;
    int          compared;
    bit          adapting;
    logic [3:0]  set_used;
    poll_pause();

    // Find the sets that adaptation may write
    adapting = 1'b0;
    set_used = 4'b0001;
    for (index = 0; index < event_total; index++)
      if (event_words[index][47:32] == ADDR_CTRL) begin
        set_used[event_words[index][2:1]] = 1'b1;
        if (event_words[index][0])
          adapting = 1'b1;
      end
    delay_check();

    expect_read(ADDR_SAMPLE_COUNT, sample_total, "SAMPLE_COUNT after the run");
    expect_read(ADDR_LATE_COUNT, late_expected, "LATE_COUNT after the run");

    // Bound SAT_COUNT by the full-scale outputs
    full_scale = 0;
    for (index = 0; index < sample_total; index++)
      if (clean_words[index][15:0] == 16'h07FF || clean_words[index][15:0] == 16'hF800 ||
          clean_words[index][31:16] == 16'h07FF || clean_words[index][31:16] == 16'hF800)
        full_scale++;
    reg_read(ADDR_SAT_COUNT, saturated);
    if (int'(saturated) > full_scale)
      fail($sformatf("SAT_COUNT is %0d, but only %0d cleaned samples have a full-scale component", saturated,
                     full_scale));
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[1] !== (saturated != 0))
      fail($sformatf("IRQ_STATUS.sat is %b with SAT_COUNT %0d", status[1], saturated));
    if (status[0] !== (late_expected != 0))
      fail($sformatf("IRQ_STATUS.late is %b with %0d late samples expected", status[0], late_expected));
    if (clamp_expected == 1 && status[2] !== 1'b1)
      fail("IRQ_STATUS.clamp is 0, but the case clamps the delay");
    if (clamp_expected != 1 && !clamp_possible && !rate_nonzero && status[2] !== 1'b0)
      fail("IRQ_STATUS.clamp is 1, but no delay write of the case can clamp");
    if (status[31:3] != 0)
      fail($sformatf("IRQ_STATUS reserved bits set: %08h", status));
    if (!rate_nonzero && !delay_written)
      expect_read(ADDR_DELAY, 32'h0, "DELAY with no delay written");

    // Compare with the end values that the case gives
    if (counts_expected) begin
      if (saturated !== expected_sat_count)
        fail($sformatf("SAT_COUNT is %0d, expected %0d", saturated, expected_sat_count));
      if (status[2:1] !== expected_irq_status[2:1])
        fail($sformatf("IRQ_STATUS is %03b, expected sat %b and clamp %b", status[2:0], expected_irq_status[1],
                       expected_irq_status[2]));
      expect_read(ADDR_DELAY, expected_delay, "DELAY after the last sample");
    end
    $display("%s: SAMPLE_COUNT %0d, LATE_COUNT %0d, SAT_COUNT %0d (%0d full-scale outputs), IRQ_STATUS %03b",
             test_name, sample_total, late_expected, saturated, full_scale, status[2:0]);

    // Compare the active pages
    if (pages_expected)
      expect_read(ADDR_ACTIVE_PAGE, page_words[0], "ACTIVE_PAGE after the run");

    // Compare the coefficient window. Outside the sets that adaptation writes only AXI writes change a word, so
    // there every nonzero word and a sparse sample of the rest are read, to keep the run short.
    if (coef_expected) begin
      compared = 0;
      for (index = 0; index < COEF_WORDS; index++) begin
        if (!(adapting && set_used[(index >> 6) & 3]) && coef_words[index] == 32'h0 && index % 29 != 0)
          continue;
        reg_read(ADDR_COEF + 16'(index * 4), data);
        compared++;
        if (data !== coef_words[index])
          fail($sformatf("COEF word %0d (lane %0d set %0d page %0d tap %0d) is %s, expected %s", index, index >> 8,
                         (index >> 6) & 3, (index >> 5) & 1, index & 31, show_sample(data),
                         show_sample(coef_words[index])));
      end
      $display("%s: %0d of %0d coefficient words read back and match", test_name, compared, COEF_WORDS);
    end
    // Read the pair of the last whole block, once the reads as the blocks ended are done
    if (block_reads)
      wait (block_next >= power_total);
    if (power_total > 0) begin
      logic [31:0] comp_value;
      logic [31:0] clean_value;
      reg_read(ADDR_COMP_POWER, comp_value);
      reg_read(ADDR_CLEAN_POWER, clean_value);
      check_block_pair(power_total - 1, comp_value, clean_value, "at the end, after");
      $display("%s: %0d block power pairs read as the blocks ended and at the end, all match", test_name,
               block_pairs + 1);
    end
    if (axil_checker.writes_open != 0 || axil_checker.reads_open != 0)
      fail("an AXI4-Lite request is still open at the end");
  endtask

  // Add the echo and the residual echo of one cleaned sample
  // The residual echo is the cleaned sample less the composite's noise, which is the composite less its echo.
  function automatic void add_depth_sample(input int index, input logic [31:0] cleaned);
    int echo_i;
    int echo_q;
    int residual_i;
    int residual_q;
    int noise_i;
    int noise_q;
    echo_i = int'($signed(echo_words[index][11:0]));
    echo_q = int'($signed(echo_words[index][27:16]));
    residual_i = int'($signed(cleaned[11:0])) - (int'($signed(comp_words[index][11:0])) - echo_i);
    residual_q = int'($signed(cleaned[27:16])) - (int'($signed(comp_words[index][27:16])) - echo_q);
    echo_energy += real'(echo_i * echo_i + echo_q * echo_q);
    residual_energy += real'(residual_i * residual_i + residual_q * residual_q);
    noise_i = int'($signed(comp_words[index][11:0])) - echo_i;
    noise_q = int'($signed(comp_words[index][27:16])) - echo_q;
    noise_energy += real'(noise_i * noise_i + noise_q * noise_q);
    depth_samples++;
  endfunction

  // Add the composite and cleaned power of one cleaned sample to its block
  function automatic void add_block_sample(input int index, input logic [31:0] cleaned);
    int     comp_i;
    int     comp_q;
    int     clean_i;
    int     clean_q;
    longint comp_square;
    longint clean_square;
    if (index / BLOCK > MAX_BLOCKS)
      return;
    comp_i = int'($signed(comp_words[index][11:0]));
    comp_q = int'($signed(comp_words[index][27:16]));
    clean_i = int'($signed(cleaned[11:0]));
    clean_q = int'($signed(cleaned[27:16]));
    comp_square = longint'(comp_i * comp_i + comp_q * comp_q);
    clean_square = longint'(clean_i * clean_i + clean_q * clean_q);
    if (index % BLOCK == 0) begin
      block_comp_energy[index / BLOCK] = comp_square;
      block_clean_energy[index / BLOCK] = clean_square;
    end else begin
      block_comp_energy[index / BLOCK] += comp_square;
      block_clean_energy[index / BLOCK] += clean_square;
    end
  endfunction

  // Compare a pair read after a block ended with the model and with the bench's own sums of the streams
  task automatic check_block_pair(input int block, input logic [31:0] comp_value, input logic [31:0] clean_value,
                                  input string when);
    logic [1:0] tag;
    tag = 2'(block % 3 + 1);
    if (comp_value !== power_words[block][63:32])
      fail($sformatf("COMP_POWER %s block %0d is %08h, the model gives %08h", when, block, comp_value,
                     power_words[block][63:32]));
    if (clean_value !== power_words[block][31:0])
      fail($sformatf("CLEAN_POWER %s block %0d is %08h, the model gives %08h", when, block, clean_value,
                     power_words[block][31:0]));
    if (comp_value !== {tag, 30'(block_comp_energy[block])} || block_comp_energy[block] >= 64'd1 << 30)
      fail($sformatf("COMP_POWER %s block %0d is %08h, but the block's composite samples sum to %0d with tag %0d", when,
                     block, comp_value, block_comp_energy[block], tag));
    if (clean_value !== {tag, 30'(block_clean_energy[block])} || block_clean_energy[block] >= 64'd1 << 30)
      fail($sformatf("CLEAN_POWER %s block %0d is %08h, but the block's cleaned samples sum to %0d with tag %0d", when,
                     block, clean_value, block_clean_energy[block], tag));
  endtask

  // Check the cancellation depth against the case's minimum
  task automatic depth_check();
    real   depth;
    real   register_db;
    real   predicted_db;
    string problem;
    problem = "";
    if (!depth_expected)
      problem = "the case gives no minimum depth";
    else if (depth_samples != sample_total - depth_first)
      problem = $sformatf("depth taken over %0d samples, expected %0d", depth_samples, sample_total - depth_first);
    else if (echo_energy == 0.0)
      problem = "no echo in the depth span";
    else if (depth_first % BLOCK != 0 || span_blocks != (sample_total - depth_first) / BLOCK)
      problem = $sformatf("block power pairs of %0d blocks read over the depth span, expected %0d", span_blocks,
                          (sample_total - depth_first) / BLOCK);
    else if (span_clean_power == 0)
      problem = "CLEAN_POWER is 0 over the depth span";
    else begin
      // Form the depth as firmware does from the register pairs, and as the specification predicts it from
      // the echo, the noise and the residual echo that the bench measures
      register_db = 10.0 * $log10(real'(span_comp_power) / real'(span_clean_power));
      predicted_db = 10.0 * $log10((echo_energy + noise_energy) / (residual_energy + noise_energy));
      $display("%s: power ratio %0.3f dB from %0d register pairs, %0.3f dB from the echo, noise and residual echo",
               test_name, register_db, span_blocks, predicted_db);
      if (register_db - predicted_db > RATIO_TOLERANCE_DB || predicted_db - register_db > RATIO_TOLERANCE_DB)
        problem = $sformatf("power ratio of the registers %0.3f dB differs from the measured %0.3f dB by more than %0.2f dB",
                            register_db, predicted_db, RATIO_TOLERANCE_DB);
    end
    if (problem == "" && depth_expected && echo_energy != 0.0) begin
      depth = 10.0 * $log10(echo_energy / (residual_energy > 1.0 ? residual_energy : 1.0));
      $display("%s: residual echo %0.2f dB below the echo over samples %0d to %0d, at least %0.1f dB required",
               test_name, depth, depth_first, sample_total - 1, depth_minimum);
      if (depth < depth_minimum)
        problem = $sformatf("cancellation depth %0.2f dB is short of %0.1f dB", depth, depth_minimum);
    end
    if (problem != "") begin
      fail(problem);

      // Wait here, because the caller would print the pass line before the finish takes effect
      @(posedge core_clk);
    end
  endtask

  // Print the throughput and latency figures
  task automatic report_figures();
    longint total;
    int     pairs;
    int     index;
    total = 0;
    pairs = 0;
    for (index = 65; index < sample_total; index++)
      if (!after_pause[index] && !after_pause[index - 1]) begin
        total += comp_accept[index] - comp_accept[index - 1];
        pairs++;
      end
    if (pairs == 0)
      fail("no sustained stretch to measure");
    $display("FIGURE cycles_per_sample %0.3f", real'(total) / real'(pairs));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Set the stream timing of a run
  task automatic set_timing(input int lead, input int lead_spread, input int gap_chance, input int gap_max,
                            input int stall_chance, input int stall_max);
    int index;
    for (index = 0; index <= MAX_SAMPLES + 1; index++) begin
      lead_cycles[index] = lead + (lead_spread > 0 ? draw_range(0, lead_spread) : 0);
      ref_gap[index] = (gap_chance > 0 && draw_range(1, gap_chance) == 1) ? draw_range(1, gap_max) : 0;
    end
    for (index = 0; index <= MAX_SAMPLES; index++)
      comp_stall[index] = (stall_chance > 0 && draw_range(1, stall_chance) == 1) ? draw_range(1, stall_max) : 0;
  endtask

  task automatic add_action(input int at, input int kind, input int hold_cycles);
    action_at[action_total] = at;
    action_kind[action_total] = kind;
    action_cycles[action_total] = hold_cycles;
    action_total++;
  endtask

  // Reset both domains at power-up
  task automatic power_up(input bit random_order);
    int core_hold;
    int axil_hold;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_hold = random_order ? draw_range(8, 24) : 12;
    axil_hold = random_order ? draw_range(8, 24) : 10;
    fork
      begin
        #(core_hold * period_ns + (random_order ? period_ns * draw_range(10, 90) / 100.0 : quarter_ns));
        core_rst_n = 1'b1;
      end
      begin
        #(axil_hold * period_ns + (random_order ? period_ns * draw_range(10, 90) / 100.0 : quarter_ns));
        axil_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge axil_clk);
    checks_armed = 1'b1;
  endtask

  // Check reset values, read-back, strobes, the coefficient map and unmapped addresses
  task automatic register_tests();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [15:0] rw_address [0:5];
    logic [31:0] rw_mask [0:5];
    logic [31:0] rw_reset [0:5];
    logic [15:0] ro_address [0:7];
    logic [31:0] ro_value [0:7];
    logic [15:0] unmapped [0:10];
    logic [31:0] pattern [0:3];
    int          index;
    int          word;
    int          lane;
    int          set;
    int          page;
    int          tap;

    rw_address = '{ADDR_CTRL, ADDR_DELAY_RATE, ADDR_MU, ADDR_EPS, ADDR_POWER_FLOOR, ADDR_IRQ_ENABLE};
    rw_mask = '{32'h0000_0007, 32'h0000_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h7FFF_FFFF, 32'h0000_0007};
    rw_reset = '{32'h0, 32'h0, 32'h0, 32'h0000_1000, 32'h0001_0000, 32'h0};
    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_LATE_COUNT, ADDR_SAT_COUNT, ADDR_ACTIVE_PAGE, ADDR_SAMPLE_COUNT,
                   ADDR_COMP_POWER, ADDR_CLEAN_POWER};
    ro_value = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    unmapped = '{16'h0040, 16'h0044, 16'h007C, 16'h0100, 16'h1000, 16'h4004, 16'h7FFC, 16'hA000, 16'hA014,
                 16'hC000, 16'hFFFC};
    pattern = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // Read STATUS and a coefficient while the banks are cleared
    $display("%s: reset values", test_name);
    expect_read(ADDR_STATUS, 32'h1, "STATUS right after reset");
    expect_read(ADDR_COEF + 16'(77 * 4), 32'h0, "COEF word 77 read during the clearing");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a coefficient access waited for the clearing");

    // Read every register's reset value
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_DELAY, 32'h0, "DELAY reset value");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    for (index = 0; index < 6; index++)
      expect_read(rw_address[index], rw_reset[index], "reset value");
    for (index = 0; index < 8; index++)
      expect_read(ro_address[index], ro_value[index], "reset value");
    expect_read(ADDR_COEF, 32'h0, "COEF word 0 after the clearing");
    expect_read(ADDR_COEF + 16'((COEF_WORDS - 1) * 4), 32'h0, "last COEF word after the clearing");
    for (index = 0; index < 14; index++) begin
      word = draw_range(0, COEF_WORDS - 1);
      expect_read(ADDR_COEF + 16'(word * 4), 32'h0, "COEF word after the clearing");
    end

    // Write and read back every RW register
    $display("%s: register read-back", test_name);
    for (index = 0; index < 6; index++) begin
      for (int step = 0; step < 4; step++) begin
        reg_write(rw_address[index], pattern[step]);
        expect_read(rw_address[index], pattern[step] & rw_mask[index], "read-back");
      end
      reg_write(rw_address[index], rw_reset[index]);
      expect_read(rw_address[index], rw_reset[index], "restored value");
    end

    // DELAY reads the delay of the last sample, and none was taken
    reg_write(ADDR_DELAY, 32'h0AC0_0000);
    expect_read(ADDR_DELAY, 32'h0, "DELAY before any sample was taken");

    // Write ones to IRQ_STATUS with nothing pending
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with nothing set");

    // Write to the read-only registers
    for (index = 0; index < 8; index++) begin
      bus_write(ro_address[index], 32'hFFFF_FFFF, 4'hF, response, done);
      if (!done)
        fail("write to a read-only register was cut off");
      if (response != OKAY)
        fail($sformatf("write to read-only 0x%04h gave response %0d, expected OKAY", ro_address[index], response));
      expect_read(ro_address[index], ro_value[index], "read-only register after a write");
    end

    // Apply byte strobes
    $display("%s: byte strobes", test_name);
    reg_write(ADDR_POWER_FLOOR, 32'h1122_3344);
    reg_write(ADDR_POWER_FLOOR, 32'hAABB_CCDD, 4'b0101);
    expect_read(ADDR_POWER_FLOOR, 32'h11BB_33DD, "POWER_FLOOR after strobes 0101");
    reg_write(ADDR_POWER_FLOOR, 32'hFF00_0000, 4'b1000);
    expect_read(ADDR_POWER_FLOOR, 32'h7FBB_33DD, "POWER_FLOOR after strobes 1000");
    reg_write(ADDR_POWER_FLOOR, 32'h0, 4'b0000);
    expect_read(ADDR_POWER_FLOOR, 32'h7FBB_33DD, "POWER_FLOOR after strobes 0000");
    reg_write(ADDR_POWER_FLOOR, 32'h0001_0000);
    reg_write(ADDR_MU, 32'h0000_BEEF);
    reg_write(ADDR_MU, 32'h0000_1200, 4'b0010);
    expect_read(ADDR_MU, 32'h0000_12EF, "MU after strobes 0010");
    reg_write(ADDR_MU, 32'hFFFF_0000, 4'b1100);
    expect_read(ADDR_MU, 32'h0000_12EF, "MU after strobes on reserved bytes");
    reg_write(ADDR_MU, 32'h0);
    reg_write(ADDR_CTRL, 32'h0000_0700, 4'b0010);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after strobes on a reserved byte");
    reg_write(ADDR_COEF + 16'(5 * 4), 32'h1234_5678);
    reg_write(ADDR_COEF + 16'(5 * 4), 32'hAABB_CCDD, 4'b1010);
    expect_read(ADDR_COEF + 16'(5 * 4), 32'hAA34_CC78, "COEF word 5 after strobes 1010");
    reg_write(ADDR_COEF + 16'(5 * 4), 32'h0011_0022, 4'b0101);
    expect_read(ADDR_COEF + 16'(5 * 4), 32'hAA11_CC22, "COEF word 5 after strobes 0101");

    // Write words in every lane, set and page
    $display("%s: coefficient map", test_name);
    for (lane = 0; lane < 8; lane++)
      for (set = 0; set < 4; set++)
        for (page = 0; page < 2; page++)
          for (int pick = 0; pick < 2; pick++) begin
            tap = pick == 0 ? 3 : 28 - lane;
            word = (lane << 8) | (set << 6) | (page << 5) | tap;
            reg_write(ADDR_COEF + 16'(word * 4), {5'(word), 11'(word), ~16'(word)});
          end
    for (lane = 0; lane < 8; lane++)
      for (set = 0; set < 4; set++)
        for (page = 0; page < 2; page++)
          for (int pick = 0; pick < 2; pick++) begin
            tap = pick == 0 ? 3 : 28 - lane;
            word = (lane << 8) | (set << 6) | (page << 5) | tap;
            expect_read(ADDR_COEF + 16'(word * 4), {5'(word), 11'(word), ~16'(word)}, "COEF map");
            expect_read(ADDR_COEF + 16'((word ^ 1) * 4), 32'h0, "COEF word beside a written one");
          end

    // Access addresses outside the map
    $display("%s: unmapped addresses", test_name);
    for (index = 0; index < 11; index++) begin
      bus_read(unmapped[index], data, response, done);
      if (!done || response != SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%04h gave response %0d data %08h, expected SLVERR and 0",
                       unmapped[index], response, data));
      bus_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response, done);
      if (!done || response != SLVERR)
        fail($sformatf("write to unmapped 0x%04h gave response %0d, expected SLVERR", unmapped[index], response));
    end
    expect_read(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_read(ADDR_MU, 32'h0, "MU after unmapped writes");
    expect_read(ADDR_COEF, 32'h0, "COEF word 0 after unmapped writes");
    expect_read(ADDR_COEF + 16'(5 * 4), 32'hAA11_CC22, "COEF word 5 after unmapped writes");

    // Offer a write and a read in the same cycle
    fork
      begin
        logic [1:0] write_response;
        bit write_done;
        master.write(ADDR_CTRL, 32'h3, 4'hF, write_response, write_done);
        if (!write_done || write_response != OKAY)
          fail("CTRL write offered with a read failed");
      end
      begin
        master.read(ADDR_CTRL, data, response, done);
      end
    join
    if (!done || response != OKAY || data !== 32'h3)
      fail($sformatf("read offered with a write of 3 to CTRL gave response %0d data %08h, the write goes first",
                     response, data));
    if (master.read_accept_time <= master.write_accept_time)
      fail("a read offered with a write was accepted before the write");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // Start an access in the first cycle after each reset ends
  task automatic first_cycle_tests();
    int          kinds [0:3];
    int          kind;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    realtime     third_edge;
    realtime     accept_time;
    kinds = '{KIND_CORE, KIND_AXIL, KIND_BOTH_CORE_FIRST, KIND_BOTH_AXIL_FIRST};
    for (int kind_index = 0; kind_index < 4; kind_index++) begin
      kind = kinds[kind_index];
      $display("%s: access in the first cycle after %s", test_name, kind_name(kind));
      for (int round = 0; round < 3; round++) begin
        if (round == 2 && kind == KIND_AXIL)
          continue;
        value = 32'h0000_1000 + 16 * kind + round;
        reg_write(ADDR_MU, 32'h4321);
        reg_write(ADDR_COEF + 16'(40 * 4), 32'h0BAD_F00D);
        mid_cycle();
        reset_assert(kind);
        fork
          reset_release(kind, 8, 2);
          begin
            // Poll for the release: the simulator lost the reset's next falling
            // edge at the design when a process here waited on the reset level.
            if (kind == KIND_CORE)
              while (!core_rst_n) #(0.05);
            else
              while (!axil_rst_n) #(0.05);
            fork
              case (round)
                0: master.write(ADDR_MU, value, 4'hF, response, done);
                1: master.read(ADDR_MU, data, response, done);
                default: master.write(ADDR_COEF + 16'(41 * 4), value, 4'hF, response, done);
              endcase
              begin
                // Mark the third axil_clk edge after the later release
                while (!(core_rst_n && axil_rst_n))
                  #(0.05);
                repeat (3) @(posedge axil_clk);
                third_edge = $realtime;
              end
            join
          end
        join
        if (!done || response != OKAY)
          fail($sformatf("access in the first cycle after %s gave response %0d (done %0d)", kind_name(kind), response,
                         done));

        // Expect the accept at the fourth edge, once both synchronisers have let go
        accept_time = (round == 1) ? master.read_accept_time : master.write_accept_time;
        if (accept_time <= third_edge || accept_time > third_edge + 3.0 * period_ns)
          fail($sformatf("access after %s accepted %0.3f ns after the third axil_clk edge, expected one period",
                         kind_name(kind), accept_time - third_edge));
        case (round)
          0: expect_read(ADDR_MU, value, "MU written in the first cycle after a reset");
          1: begin
            if (data !== (kind == KIND_AXIL ? 32'h4321 : 32'h0))
              fail($sformatf("MU read in the first cycle after %s gave %08h", kind_name(kind), data));
          end
          default: begin
            expect_read(ADDR_COEF + 16'(41 * 4), value, "COEF word written in the first cycle after a core reset");
            expect_read(ADDR_COEF + 16'(40 * 4), 32'h0, "COEF word written before a core reset");
          end
        endcase
        expect_read(ADDR_COEF + 16'(40 * 4), kind == KIND_AXIL ? 32'h0BAD_F00D : 32'h0,
                    "COEF word 40 after the reset");
      end
    end
  endtask

  // Check the interrupt output and the write-one-to-clear status
  task automatic interrupt_tests();
    logic [31:0] status;
    $display("%s: interrupt and IRQ_STATUS", test_name);
    repeat (8) @(posedge axil_clk);
    reg_read(ADDR_IRQ_STATUS, status);
    if (irq !== 1'b1)
      fail($sformatf("irq is %b with IRQ_STATUS %03b and IRQ_ENABLE 111", irq, status[2:0]));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    repeat (8) @(posedge axil_clk);
    if (irq !== 1'b0)
      fail("irq is 1 with IRQ_ENABLE 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (8) @(posedge axil_clk);
    if (irq !== 1'b1)
      fail("irq is 0 with IRQ_STATUS.late and IRQ_ENABLE.late set");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, status, "IRQ_STATUS after writing zeros");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing all but late");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing late");
    repeat (8) @(posedge axil_clk);
    if (irq !== 1'b0)
      fail("irq is 1 after IRQ_STATUS was cleared");
    expect_read(ADDR_LATE_COUNT, 32'h1, "LATE_COUNT after IRQ_STATUS was cleared");
  endtask

  // Reset in each core cycle of a write and of a read
  task automatic reset_sweep();
    localparam int SWEEP_CYCLES = 32;
    int          kinds [0:3];
    int          kind;
    logic [15:0] watched [0:5];
    logic [31:0] watched_value [0:5];
    logic [31:0] mu_value;
    logic [31:0] mu_before;
    logic [31:0] mu_now;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          accepted_before;
    bit          offered_before;
    realtime     assert_time;
    realtime     reach_time;
    int          step;
    int          cut_short;
    int          held;
    int          after_reset;
    int          dropped;

    kinds = '{KIND_AXIL, KIND_CORE, KIND_BOTH_CORE_FIRST, KIND_BOTH_AXIL_FIRST};
    watched = '{ADDR_CTRL, ADDR_DELAY_RATE, ADDR_EPS, ADDR_POWER_FLOOR, ADDR_IRQ_ENABLE, ADDR_COEF + 16'(1234 * 4)};
    watched_value = '{32'h6, 32'h1234, 32'h00AB_CDEF, 32'h0123_4567, 32'h5, 32'hCAFE_1234};
    step = 0;
    for (int kind_index = 0; kind_index < 4; kind_index++) begin
      kind = kinds[kind_index];
      cut_short = 0;
      held = 0;
      after_reset = 0;
      dropped = 0;
      if (kind == KIND_AXIL) begin
        for (int index = 0; index < 6; index++)
          reg_write(watched[index], watched_value[index]);
        reg_read(ADDR_MU, mu_before);
      end
      for (int transfer = 0; transfer < 2; transfer++) begin
        for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
          step++;
          mu_value = 32'h0000_2000 + step;
          master.response_delay = offset % 3;
          master.w_delay = (offset / 3) % 2;
          @(posedge axil_clk);
          fork
            begin
              if (transfer == 0)
                master.write(ADDR_MU, mu_value, 4'hF, response, done);
              else
                master.read(ADDR_ID, data, response, done);
            end
            begin
              @(posedge axil_clk);
              repeat (offset) @(posedge core_clk);
              #(quarter_ns);
              assert_time = $realtime;
              // Mark the second axil_clk edge after the fall, at which the core reset reaches the AXI domain
              fork
                begin
                  @(posedge axil_clk);
                  @(posedge axil_clk);
                  reach_time = $realtime;
                end
              join_none
              reset_assert(kind);
              reset_release(kind, 8, 2);
            end
          join
          master.response_delay = 0;
          master.w_delay = 0;
          repeat (4) @(posedge axil_clk);

          // A request taken up to the edge at which the core reset reaches the AXI domain counts as taken before it
          if (transfer == 0) begin
            accepted_before = master.write_accepted && master.write_accept_time <= reach_time;
            offered_before = master.write_response_seen && master.write_response_time < assert_time;
          end else begin
            accepted_before = master.read_accepted && master.read_accept_time <= reach_time;
            offered_before = master.read_response_seen && master.read_response_time < assert_time;
          end

          // Judge the response
          if (done && response == OKAY && transfer == 1 && data !== ID_VALUE)
            fail($sformatf("ID read around %s at offset %0d gave %08h with OKAY", kind_name(kind), offset, data));
          if (kind == KIND_CORE) begin
            if (!done)
              fail($sformatf("request lost across a core reset at offset %0d", offset));
            if (accepted_before && offered_before) begin
              held++;
              if (response != OKAY)
                fail($sformatf("response offered before a core reset changed to %0d at offset %0d", response,
                               offset));
            end else if (accepted_before)
              cut_short++;
            else begin
              after_reset++;
              if (response != OKAY)
                fail($sformatf("request accepted after a core reset gave response %0d at offset %0d", response,
                               offset));
            end
          end else if (done) begin
            if (response != OKAY)
              fail($sformatf("request completed before %s gave response %0d at offset %0d", kind_name(kind),
                             response, offset));
          end else
            dropped++;

          // Check the registers
          if (transfer == 0)
            reg_read(ADDR_MU, mu_now);
          if (kind == KIND_AXIL) begin
            if (transfer == 0) begin
              if (done && mu_now !== mu_value)
                fail($sformatf("MU is %08h after a completed write of %08h and an AXI reset", mu_now, mu_value));

              // Expect an accepted write to land
              // The hand-off registers take the AXI reset only at its second axil_clk edge,
              // and the register file performs a register write in the next core cycle.
              if (accepted_before && mu_now !== mu_value)
                fail($sformatf("MU is %08h after a write of %08h accepted before an AXI reset at offset %0d",
                               mu_now, mu_value, offset));
              if (mu_now !== mu_value && mu_now !== mu_before)
                fail($sformatf("MU is %08h after an AXI reset cut a write of %08h (before %08h)", mu_now, mu_value,
                               mu_before));
              mu_before = mu_now;
            end
            for (int index = 0; index < 6; index++)
              expect_read(watched[index], watched_value[index], "register across an AXI reset");
            expect_read(ADDR_STATUS, 32'h0, "STATUS across an AXI reset");
          end else if (transfer == 0) begin
            if (kind == KIND_CORE && !accepted_before && response == OKAY) begin
              if (mu_now !== mu_value)
                fail($sformatf("MU is %08h after a write of %08h accepted after a core reset", mu_now, mu_value));
            end else if (mu_now !== 32'h0)
              fail($sformatf("MU is %08h after %s at offset %0d, expected the reset value", mu_now, kind_name(kind),
                             offset));
          end
          expect_read(ADDR_ID, ID_VALUE, "ID after a reset in a transfer");
        end
      end
      $display("%s: %s in each of %0d core cycles of a write and a read: %0d cut short, %0d responses held, %0d accepted after, %0d dropped",
               test_name, kind_name(kind), SWEEP_CYCLES, cut_short, held, after_reset, dropped);
    end
  endtask

  // Reset the AXI domain just after a register write is accepted
  // The sweep above moves the reset by whole core cycles from a fixed edge, so the few
  // nanoseconds between the accept and the next core edge are met here on purpose.
  task automatic accepted_write_tests();
    logic [31:0] value;
    logic [31:0] mu_now;
    logic [1:0]  response;
    bit          done;
    realtime     start_time;
    for (int offset = 0; offset < 2; offset++) begin
      $display("%s: AXI reset alone %0.2f core cycles after a write is accepted", test_name, offset + 0.25);
      value = 32'h0000_3000 + offset;
      @(posedge axil_clk);
      start_time = $realtime;
      fork
        master.write(ADDR_MU, value, 4'hF, response, done);
        begin
          wait (master.write_accepted && master.write_accept_time > start_time);
          repeat (offset) @(posedge core_clk);
          #(quarter_ns);
          reset_assert(KIND_AXIL);
          reset_release(KIND_AXIL, 8, 2);
        end
      join
      repeat (4) @(posedge axil_clk);

      // Expect the write performed and no response but OKAY
      if (done && response != OKAY)
        fail($sformatf("write accepted before an AXI reset gave response %0d", response));
      reg_read(ADDR_MU, mu_now);
      if (mu_now !== value)
        fail($sformatf("MU is %08h after a write of %08h accepted %0.2f core cycles before an AXI reset", mu_now,
                       value, offset + 0.25));
    end
  endtask

  // Cut a coefficient access that waits for the bank clearing with a core reset
  task automatic clearing_cut_tests();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          waited;
    for (int transfer = 0; transfer < 2; transfer++) begin
      mid_cycle();
      reset_assert(KIND_CORE);
      reset_release(KIND_CORE, 8, 0);
      fork
        begin
          if (transfer == 0)
            master.write(ADDR_COEF + 16'(300 * 4), 32'h5555_AAAA, 4'hF, response, done);
          else
            master.read(ADDR_COEF + 16'(300 * 4), data, response, done);
        end
        begin
          waited = 0;
          while (!(transfer == 0 ? master.write_accepted : master.read_accepted)) begin
            @(posedge axil_clk);
            waited++;
            if (waited > 100)
              fail("coefficient access not accepted during the clearing");
          end
          repeat (20) @(posedge axil_clk);
          if (transfer == 0 ? master.write_response_seen : master.read_response_seen)
            fail("coefficient access answered before the clearing ended");
          #(quarter_ns);
          reset_assert(KIND_CORE);
          reset_release(KIND_CORE, 8, 0);
        end
      join
      if (!done || response != SLVERR)
        fail($sformatf("coefficient %s waiting for the clearing and cut by a core reset gave response %0d (done %0d), expected SLVERR",
                       transfer == 0 ? "write" : "read", response, done));
      expect_read(ADDR_COEF + 16'(300 * 4), 32'h0, "COEF word after a write cut by a core reset");
    end
    $display("%s: coefficient accesses cut by a core reset during the clearing get SLVERR", test_name);
  endtask

  // Cut a coefficient read in each lane by a core reset in each core cycle around it
  // Every lane's bank is served alike, so the outcome at an offset must not depend on the lane: a lane
  // that still answers after core_rst_n falls turns one SLVERR into OKAY.
  task automatic lane_cut_tests();
    localparam int FIRST_OFFSET = 2;
    localparam int CUT_OFFSETS = 10;
    localparam int OUTCOME_AFTER = 0;
    localparam int OUTCOME_CUT = 1;
    localparam int OUTCOME_ANSWERED = 2;
    int          outcome [0:7][0:CUT_OFFSETS-1];
    int          word;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          accepted_before;
    realtime     assert_time;
    realtime     reach_time;
    bit          cut_seen;
    string       pattern;
    for (int lane = 0; lane < 8; lane++) begin
      word = (lane << 8) | (2 << 6) | (1 << 5) | 7;
      for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
        value = {8'hC5, 8'(lane), 8'(offset), 8'h3A};

        // Write the word after the clearing, then read it with the reset at the offset
        reg_write(ADDR_COEF + 16'(word * 4), value);
        @(posedge axil_clk);
        fork
          master.read(ADDR_COEF + 16'(word * 4), data, response, done);
          begin
            @(posedge axil_clk);
            repeat (FIRST_OFFSET + offset) @(posedge core_clk);
            #(quarter_ns);
            assert_time = $realtime;
            // Mark the second axil_clk edge after the fall, at which the core reset reaches the AXI domain
            fork
              begin
                @(posedge axil_clk);
                @(posedge axil_clk);
                reach_time = $realtime;
              end
            join_none
            reset_assert(KIND_CORE);
            reset_release(KIND_CORE, 8, 0);
          end
        join
        accepted_before = master.read_accepted && master.read_accept_time <= reach_time;

        // Classify the outcome and check the data that goes with it
        if (!done)
          fail($sformatf("coefficient read of lane %0d lost across a core reset at offset %0d", lane,
                         FIRST_OFFSET + offset));
        if (!accepted_before) begin
          outcome[lane][offset] = OUTCOME_AFTER;
          if (response != OKAY || data !== 32'h0)
            fail($sformatf("coefficient read of lane %0d accepted after a core reset at offset %0d gave response %0d data %08h, expected OKAY and 0",
                           lane, FIRST_OFFSET + offset, response, data));
        end else if (response == SLVERR) begin
          outcome[lane][offset] = OUTCOME_CUT;
          if (data !== 32'h0)
            fail($sformatf("coefficient read of lane %0d cut by a core reset at offset %0d gave SLVERR with data %08h",
                           lane, FIRST_OFFSET + offset, data));
        end else begin
          outcome[lane][offset] = OUTCOME_ANSWERED;
          if (response != OKAY || data !== value)
            fail($sformatf("coefficient read of lane %0d answered before a core reset at offset %0d gave response %0d data %08h, expected OKAY and %08h",
                           lane, FIRST_OFFSET + offset, response, data, value));
        end
      end

      // Compare the lane's outcomes with lane 0's
      pattern = "";
      for (int offset = 0; offset < CUT_OFFSETS; offset++)
        pattern = {pattern, $sformatf("%0d", outcome[lane][offset])};
      $display("%s: coefficient read of lane %0d cut by a core reset at offsets %0d to %0d: %s", test_name, lane,
               FIRST_OFFSET, FIRST_OFFSET + CUT_OFFSETS - 1, pattern);
      for (int offset = 0; offset < CUT_OFFSETS; offset++)
        if (outcome[lane][offset] != outcome[0][offset])
          fail($sformatf("coefficient read cut by a core reset at offset %0d: lane %0d gives outcome %0d, lane 0 gives %0d (0 accepted after, 1 SLVERR, 2 answered)",
                         FIRST_OFFSET + offset, lane, outcome[lane][offset], outcome[0][offset]));
    end

    // Expect the sweep to pass through every outcome in order
    for (int offset = 1; offset < CUT_OFFSETS; offset++)
      if (outcome[0][offset] < outcome[0][offset - 1])
        fail($sformatf("coefficient read outcomes go back from %0d to %0d at offset %0d", outcome[0][offset - 1],
                       outcome[0][offset], FIRST_OFFSET + offset));
    // A read taken in the two axil_clk edges before the reset reaches the AXI domain is cut, so the sweep
    // need not start with a read taken after the reset, but it must pass through a cut read
    cut_seen = 1'b0;
    for (int offset = 0; offset < CUT_OFFSETS; offset++)
      if (outcome[0][offset] == OUTCOME_CUT)
        cut_seen = 1'b1;
    if (!cut_seen || outcome[0][CUT_OFFSETS - 1] != OUTCOME_ANSWERED)
      fail("the coefficient read sweep does not reach from a read cut by the reset to an answered read");
  endtask

  // Hold an offered response through a reset with BREADY or RREADY low
  task automatic response_hold_tests();
    int          kinds [0:3];
    int          hold [0:3];
    int          kind;
    int          waited;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    kinds = '{KIND_CORE, KIND_CORE, KIND_AXIL, KIND_BOTH_CORE_FIRST};
    hold = '{8, 40, 8, 8};
    for (int variant = 0; variant < 4; variant++) begin
      kind = kinds[variant];
      for (int transfer = 0; transfer < 2; transfer++) begin
        value = 32'h0000_3000 + 2 * variant + transfer;
        master.hold_response = 1'b1;
        fork
          begin
            if (transfer == 0)
              master.write(ADDR_MU, value, 4'hF, response, done);
            else
              master.read(ADDR_ID, data, response, done);
          end
          begin
            waited = 0;
            while (!(transfer == 0 ? s_axil_bvalid : s_axil_rvalid)) begin
              @(posedge axil_clk);
              waited++;
              if (waited > 200)
                fail("no response offered to hold");
            end
            repeat (2) @(posedge axil_clk);
            #(quarter_ns);
            reset_assert(kind);
            reset_release(kind, hold[variant], 2);
            repeat (6) @(posedge axil_clk);
            if (kind == KIND_CORE && !(transfer == 0 ? s_axil_bvalid : s_axil_rvalid))
              fail($sformatf("offered response dropped by a core reset of %0d cycles", hold[variant]));
            if (kind != KIND_CORE && (s_axil_bvalid || s_axil_rvalid))
              fail($sformatf("offered response kept through %s", kind_name(kind)));
            master.hold_response = 1'b0;
          end
        join
        master.hold_response = 1'b0;
        if (kind == KIND_CORE) begin
          if (!done || response != OKAY)
            fail($sformatf("response held through a core reset ended as %0d (done %0d)", response, done));
          if (transfer == 1 && data !== ID_VALUE)
            fail($sformatf("read data held through a core reset is %08h, expected %08h", data, ID_VALUE));
        end else if (done)
          fail($sformatf("response taken after %s", kind_name(kind)));
        if (transfer == 0)
          expect_read(ADDR_MU, kind == KIND_AXIL ? value : 32'h0, "MU after a held write response and a reset");
      end
      $display("%s: responses held with ready low through %s of %0d cycles", test_name, kind_name(kind),
               hold[variant]);
    end
  endtask

  // Clear what a test leaves behind, so that the next test of a run starts as from power-up
  task automatic clear_test();
    poll_pause();
    block_reads = 1'b0;
    streams_on = 1'b0;
    reset_epoch++;
    counts_expected = 1'b0;
    expected_sat_count = '0;
    expected_irq_status = '0;
    expected_delay = '0;
    depth_expected = 1'b0;
    depth_first = 0;
    depth_minimum = 0.0;
    ref_limit = -1;
    comp_limit = -1;
    ref_always = 1'b0;
    late_index = -1;
    junk_bits = 1'b0;
    ready_mode = 0;
    ready_low_left = 0;
    latency_max = 0;
    pass_number = 0;
    action_total = 0;
    action_next = 0;
    actions_done = 0;
    rate_nonzero = 1'b0;
    clamp_possible = 1'b0;
    delay_written = 1'b0;
    delay_int_min = 1 << 20;
    delay_check_pending = 1'b0;
    land_sample = -1;
    block_pairs = 0;
    script_reads = 0;
  endtask

  // Run one test of the plusarg's list
  task automatic run_test();
    load_case();
    watchdog_cycles = cycle + 200_000 + longint'(sample_total) * 160;
    for (int offset = 0; offset < 16; offset++)
      land_reads[offset] = 0;

    // Read each block's pair as it ends, except where the power script reads them itself
    block_reads = test_name != "power";

    case (test_name)
      "workload": begin
        set_timing(128, 0, 0, 0, 0, 0);
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
        report_figures();
      end
      "lead_phases": begin
        junk_bits = 1'b1;
        set_timing(128, 0, 0, 0, 23, 40);
        for (int index = 0; index <= MAX_SAMPLES + 1; index++) begin
          lead_cycles[index] = 128 + (index / 64) % 32;
          ref_gap[index] = (index % 64 == 0 && index > 0) ? 7 : 0;
        end
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
      end
      "stalls": begin
        junk_bits = 1'b1;
        set_timing(128, 0, 6, 12, 6, 12);
        for (int index = 0; index <= MAX_SAMPLES; index++) begin
          if (index % 48 == 20)
            comp_stall[index] = 20;
          if (index % 48 == 44)
            comp_stall[index] = 40;
        end
        poll_enable = 1'b1;
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
      end
      "saturation": begin
        junk_bits = 1'b1;
        ready_mode = 1;
        set_timing(128, 0, 0, 0, 0, 0);
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
      end
      "delay_steps": begin
        junk_bits = 1'b1;
        ref_always = 1'b1;
        set_timing(128, 0, 0, 0, 0, 0);
        power_up(1'b0);
        play_until_done();
        end_checks(0, 1);
      end
      "zeroing": begin
        set_timing(128, 0, 0, 0, 0, 0);
        add_action(250, KIND_CORE, 8);
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
      end
      "power": begin
        junk_bits = 1'b1;
        set_timing(128, 0, 0, 0, 0, 0);
        block_reads = 1'b0;
        if (script_total == 0)
          fail("the power case has no reads.mem");
        script_actions();
        power_up(1'b0);
        fork
          power_script();
        join_none
        play_until_done();
        wait (script_done);
        end_checks(0, -1);
        if (land_reads[5] == 0 || land_reads[6] == 0)
          fail("no COMP_POWER read was taken in the cycle of a block end and in the cycle after it");
        $display("%s: %0d power script reads match, %0d of them taken 4, 5, 6 and 7 cycles after a block's last cleaned tvalid: %0d, %0d, %0d, %0d",
                 test_name, script_reads, land_reads[4] + land_reads[5] + land_reads[6] + land_reads[7], land_reads[4],
                 land_reads[5], land_reads[6], land_reads[7]);
      end
      "depth", "depth_mu0": begin
        junk_bits = 1'b1;
        set_timing(128, 31, 0, 0, 0, 0);
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
        depth_check();
      end
      "power_steps", "interp", "unwritten", "sets": begin
        junk_bits = 1'b1;
        ready_mode = (test_name == "sets") ? 2 : 0;
        set_timing(128, 31, 0, 0, 0, 0);
        power_up(1'b0);
        play_until_done();
        end_checks(0, -1);
      end
      "resets": begin
        junk_bits = 1'b1;
        watchdog_cycles += 600_000;
        set_timing(128, 20, 8, 6, 8, 6);
        power_up(1'b1);
        reset_sweep();
        accepted_write_tests();
        response_hold_tests();
        clearing_cut_tests();
        lane_cut_tests();
        poll_enable = 1'b1;
        add_action(80, KIND_AXIL, 8);
        add_action(170, KIND_CORE, 8);
        add_action(130, KIND_BOTH_CORE_FIRST, 8);
        add_action(90, KIND_BOTH_AXIL_FIRST, 8);
        add_action(60, KIND_CORE, draw_range(9, 60));
        add_action(300, KIND_AXIL, draw_range(9, 60));
        mid_cycle();
        reset_assert(KIND_BOTH_CORE_FIRST);
        reset_release(KIND_BOTH_CORE_FIRST, 8, 2);
        play_until_done();
        end_checks(0, -1);
      end
      "axi": begin
        watchdog_cycles += 200_000;
        set_timing(128, 0, 0, 0, 0, 0);
        power_up(1'b0);
        register_tests();
        first_cycle_tests();
        mid_cycle();
        reset_assert(KIND_BOTH_AXIL_FIRST);
        reset_release(KIND_BOTH_AXIL_FIRST, 8, 2);
        reg_write(ADDR_IRQ_ENABLE, 32'h7);
        late_index = sample_total / 2;
        poll_enable = 1'b1;
        play_until_done();
        end_checks(1, -1);
        interrupt_tests();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d passes, %0d DELAY read-backs, %0d background reads", test_name, pass_number, delay_checks_done,
             poll_reads);
  endtask

  // Main sequence
  // A run may name several tests, separated by commas, which it plays one after the other.
  initial begin
    string tests;
    string names [$];
    int    start;
    if (!$value$plusargs("test=%s", tests))
      fail("no +test=NAME given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.433;
    if (!$value$plusargs("bad=%s", bad_name))
      bad_name = "";
    quarter_ns = period_ns / 4.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ tests.len();
    if (random_state == 0)
      random_state = 1;
    $display("%s: seed %0d, core_clk period %0.3f ns", tests, seed, period_ns);

    // Split the list of tests
    start = 0;
    for (int index = 0; index <= tests.len(); index++)
      if (index == tests.len() || tests[index] == ",") begin
        names.push_back(tests.substr(start, index - 1));
        start = index + 1;
      end
    foreach (names[index]) begin
      test_name = names[index];
      if (test_name == "")
        fail($sformatf("empty test name in %s", tests));
      if (index > 0)
        clear_test();
      run_test();
    end

    $display("%s: %0d AXI requests cut by a core reset, %0d SLVERR, %0d OKAY at most %0d axil_clk cycles after it",
             tests, axil_checker.cut_slverr + axil_checker.cut_okay, axil_checker.cut_slverr, axil_checker.cut_okay,
             axil_checker.cut_okay_age);
    $display("BENCH PASS");
    $finish;
  end

endmodule


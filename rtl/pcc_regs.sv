// Register file
module pcc_regs #(
  parameter int NUM_LANES = 8
) (
  input  logic                      clk,
  input  logic                      scan_en,

  // Resets from the synchronisers
  input  logic                      rst_n,
  input  logic                      link_rst_n,

  // Hand-off from the AXI4-Lite slave
  input  logic                      req_valid,
  input  logic                      req_write,
  // Byte offsets within a word are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               req_wdata,
  input  logic [3:0]                req_wstrb,
  output logic                      resp_valid,
  output logic                      resp_error,
  output logic [31:0]               resp_rdata,
  output logic                      irq_pending,

  // Datapath controls
  output logic                      adapt,
  output logic [1:0]                set_reg,
  output logic [15:0]               mu,
  output logic [23:0]               eps,
  output logic [30:0]               power_floor,
  output logic [15:0]               rate,
  output logic                      delay_wr,
  output logic [30:0]               delay_wdata,
  input  logic [30:0]               delay_now,

  // Status and events
  input  logic                      clearing,
  input  logic                      late_event,
  input  logic                      sat_event,
  input  logic                      clamp_event,
  input  logic                      sample_event,
  input  logic [4*NUM_LANES-1:0]    active_page,
  input  logic [1:0]                block_tag,
  input  logic [29:0]               comp_power,
  input  logic [29:0]               clean_power,

  // Coefficient access
  output logic [NUM_LANES-1:0]      coef_req,
  output logic                      coef_we,
  output logic [7:0]                coef_addr,
  output logic [31:0]               coef_wdata,
  output logic [3:0]                coef_wmask,
  input  logic [NUM_LANES-1:0]      coef_ack,
  input  logic [32*NUM_LANES-1:0]   coef_rdata
);

  // Word addresses of the registers
  localparam logic [3:0] AddrId = 4'h0;
  localparam logic [3:0] AddrCtrl = 4'h1;
  localparam logic [3:0] AddrStatus = 4'h2;
  localparam logic [3:0] AddrDelay = 4'h3;
  localparam logic [3:0] AddrDelayRate = 4'h4;
  localparam logic [3:0] AddrMu = 4'h5;
  localparam logic [3:0] AddrEps = 4'h6;
  localparam logic [3:0] AddrPowerFloor = 4'h7;
  localparam logic [3:0] AddrIrqStatus = 4'h8;
  localparam logic [3:0] AddrIrqEnable = 4'h9;
  localparam logic [3:0] AddrLateCount = 4'hA;
  localparam logic [3:0] AddrSatCount = 4'hB;
  localparam logic [3:0] AddrActivePage = 4'hC;
  localparam logic [3:0] AddrSampleCount = 4'hD;
  localparam logic [3:0] AddrCompPower = 4'hE;
  localparam logic [3:0] AddrCleanPower = 4'hF;

  localparam logic [31:0] IdValue = {16'h5043, 8'(NUM_LANES), 8'h02};

  logic        armed;
  logic        busy;
  logic        start;
  logic        in_coef;
  logic        in_regs;
  logic        lane_ok;
  logic [2:0]  lane;
  logic [3:0]  word;
  logic        no_strobe;
  logic        coef_start;
  logic        reg_write;
  logic        reg_read;
  logic [30:0] write_mask;
  logic [31:0] read_value;
  logic        any_ack;
  logic [31:0] ack_rdata;
  logic        finish;
  logic        resp_clk;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] late_count;
  logic [15:0] sat_count;
  logic [31:0] sample_count;
  logic [31:0] held_clean_power;

  logic        rate_clk;
  logic        mu_clk;
  logic        eps_clk;
  logic        floor_clk;
  logic        late_clk;
  logic        sat_clk;
  logic        sample_clk;
  logic        coef_clk;
  logic        held_clk;

  // Decode the request
  assign word = req_addr[5:2];
  assign lane = req_addr[12:10];
  assign lane_ok = 32'(lane) < NUM_LANES;
  assign in_coef = req_addr[15:13] == 3'b100 && lane_ok;
  assign in_regs = req_addr[15:6] == 10'd0;
  assign write_mask = {{7{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // Start a request once after the AXI side has been seen idle
  // After either reset the register file waits for req_valid low, so a request
  // left over from before the reset is never performed.
  // A write with every strobe low changes nothing: it writes no register, starts no delay step and
  // no coefficient access, and is answered at once.
  assign start = req_valid && armed && !busy && !resp_valid;
  assign no_strobe = req_write && req_wstrb == 4'd0;
  assign reg_write = start && in_regs && req_write && !no_strobe;
  assign reg_read = start && in_regs && !req_write;
  assign coef_start = start && in_coef && !no_strobe;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      armed <= 1'b0;
    end else if (!req_valid) begin
      armed <= 1'b1;
    end
  end

  // Collect the lanes' answers
  always_comb begin
    any_ack = 1'b0;
    ack_rdata = 32'd0;
    for (int l = 0; l < NUM_LANES; l++) begin
      any_ack = any_ack | coef_ack[l];
      ack_rdata = ack_rdata | coef_rdata[32*l +: 32];
    end
  end

  // Run a coefficient access until the lane acknowledges
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      busy <= 1'b0;
      coef_req <= '0;
    end else if (coef_start) begin
      busy <= 1'b1;
      coef_req <= NUM_LANES'(1) << lane;
    end else if (busy && any_ack) begin
      busy <= 1'b0;
      coef_req <= '0;
    end
  end

  pcc_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_start),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_we <= req_write;
    coef_addr <= req_addr[9:2];
    coef_wdata <= req_wdata;
    coef_wmask <= req_wstrb;
  end

  // Answer the request and hold the answer until the request drops
  assign finish = (start && !coef_start) || (busy && any_ack);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else if (finish) begin
      resp_valid <= 1'b1;
      resp_error <= !busy && !in_regs && !in_coef;
    end else if (!req_valid) begin
      resp_valid <= 1'b0;
    end
  end

  pcc_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (busy) begin
      resp_rdata <= req_write ? 32'd0 : ack_rdata;
    end else begin
      resp_rdata <= reg_read ? read_value : 32'd0;
    end
  end

  // Read a register
  always_comb begin
    case (word)
      AddrId:          read_value = IdValue;
      AddrCtrl:        read_value = {29'd0, set_reg, adapt};
      AddrStatus:      read_value = {31'd0, clearing};
      AddrDelay:       read_value = {1'b0, delay_now};
      AddrDelayRate:   read_value = {16'd0, rate};
      AddrMu:          read_value = {16'd0, mu};
      AddrEps:         read_value = {8'd0, eps};
      AddrPowerFloor:  read_value = {1'b0, power_floor};
      AddrIrqStatus:   read_value = {29'd0, irq_status};
      AddrIrqEnable:   read_value = {29'd0, irq_enable};
      AddrLateCount:   read_value = {16'd0, late_count};
      AddrSatCount:    read_value = {16'd0, sat_count};
      AddrActivePage:  read_value = 32'(active_page);
      AddrSampleCount: read_value = sample_count;
      AddrCompPower:   read_value = {block_tag, comp_power};
      AddrCleanPower:  read_value = held_clean_power;
      default:         read_value = 32'd0;
    endcase
  end

  // Write the control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      set_reg <= 2'd0;
      irq_enable <= 3'd0;
    end else begin
      if (reg_write && word == AddrCtrl && req_wstrb[0]) begin
        adapt <= req_wdata[0];
        set_reg <= req_wdata[2:1];
      end
      if (reg_write && word == AddrIrqEnable && req_wstrb[0]) begin
        irq_enable <= req_wdata[2:0];
      end
    end
  end

  // Write the wide registers byte by byte
  // Run the gated clocks of reset flops during reset
  // A flop behind a closed gate sees no clock edge, and a simulation that starts with
  // the reset already low sees no reset edge either; opening the gate clears it.
  pcc_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      ((reg_write && word == AddrDelayRate) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 16'd0;
    end else begin
      rate <= (rate & ~write_mask[15:0]) | (req_wdata[15:0] & write_mask[15:0]);
    end
  end

  pcc_clock_gate u_mu_gate (
    .clk         (clk),
    .enable      ((reg_write && word == AddrMu) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mu_clk)
  );

  always_ff @(posedge mu_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= 16'd0;
    end else begin
      mu <= (mu & ~write_mask[15:0]) | (req_wdata[15:0] & write_mask[15:0]);
    end
  end

  pcc_clock_gate u_eps_gate (
    .clk         (clk),
    .enable      ((reg_write && word == AddrEps) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (eps_clk)
  );

  always_ff @(posedge eps_clk or negedge rst_n) begin
    if (!rst_n) begin
      eps <= 24'h1000;
    end else begin
      eps <= (eps & ~write_mask[23:0]) | (req_wdata[23:0] & write_mask[23:0]);
    end
  end

  pcc_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      ((reg_write && word == AddrPowerFloor) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_floor <= 31'h1_0000;
    end else begin
      power_floor <= (power_floor & ~write_mask[30:0]) | (req_wdata[30:0] & write_mask[30:0]);
    end
  end

  // Pass a delay write to the fine delay
  // Bytes not written keep the delay of the last sample taken, which is what DELAY reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_wr <= 1'b0;
    end else begin
      delay_wr <= reg_write && word == AddrDelay;
    end
  end

  always_ff @(posedge clk) begin
    delay_wdata <= (delay_now & ~write_mask[30:0]) | (req_wdata[30:0] & write_mask[30:0]);
  end

  // Set and clear the interrupt status
  // An event in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (reg_write && word == AddrIrqStatus && req_wstrb[0] && req_wdata[b]) begin
          irq_status[b] <= 1'b0;
        end
      end
      if (late_event) begin
        irq_status[0] <= 1'b1;
      end
      if (sat_event) begin
        irq_status[1] <= 1'b1;
      end
      if (clamp_event) begin
        irq_status[2] <= 1'b1;
      end
    end
  end

  assign irq_pending = |(irq_status & irq_enable);

  // Count late, saturated and sent samples
  pcc_clock_gate u_late_gate (
    .clk         (clk),
    .enable      ((late_event && late_count != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= 16'd0;
    end else begin
      late_count <= late_count + 16'd1;
    end
  end

  pcc_clock_gate u_sat_gate (
    .clk         (clk),
    .enable      ((sat_event && sat_count != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sat_clk)
  );

  always_ff @(posedge sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= 16'd0;
    end else begin
      sat_count <= sat_count + 16'd1;
    end
  end

  pcc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_event || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // Hold the cleaned sum and tag of the block that a COMP_POWER read returns
  // A read in the cycle in which the sums change takes the old pair, since both registers load at that edge.
  pcc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((reg_read && word == AddrCompPower) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_clean_power <= 32'd0;
    end else begin
      held_clean_power <= {block_tag, clean_power};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// niort_regs.sv: event windows and AXI4-Lite register file
// ----------------------------------------------------------------------------

module niort_regs (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        core_reset,
  input  logic        reg_reset,
  input  logic        port_reg_reset,
  input  logic        scan_en,

  input  logic        verdict_valid,
  input  logic [5:0]  verdict_tag,
  input  logic        verdict_corrected,
  input  logic        verdict_poisoned,
  input  logic [4:0]  verdict_device,

  input  logic [1:0]  event_framing,
  input  logic [1:0]  event_duplicate,
  input  logic [1:0]  event_order,
  input  logic        event_overflow,
  input  logic        event_write_framing,

  input  logic        inject_taken,
  output logic        inject_arm,
  output logic [19:0] inject_select,
  output logic [7:0]  inject_pattern,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        reg_irq
);

  localparam int          DEVICES     = 20;
  localparam int          STATUS_BITS = 8;
  localparam logic [31:0] ID_VALUE    = 32'h4E45_0003;

  // Register word addresses (byte address / 4)
  localparam logic [9:0] ID_WORD             = 10'h000;
  localparam logic [9:0] STATUS_WORD         = 10'h001;
  localparam logic [9:0] IRQ_ENABLE_WORD     = 10'h002;
  localparam logic [9:0] UNCORRECTABLE_WORD  = 10'h003;
  localparam logic [9:0] PROTOCOL_WORD       = 10'h004;
  localparam logic [9:0] LAST_CORRECTED_WORD = 10'h005;
  localparam logic [9:0] LAST_POISONED_WORD  = 10'h006;
  localparam logic [9:0] INJECT_CONTROL_WORD = 10'h008;
  localparam logic [9:0] INJECT_DEVICE_A_WORD = 10'h009;
  localparam logic [9:0] INJECT_DEVICE_B_WORD = 10'h00A;
  localparam logic [9:0] INJECT_PATTERN_WORD = 10'h00B;
  localparam logic [9:0] DEVICE_COUNT_WORD   = 10'h010;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic is_device_count(input logic [11:0] address);
    return address[1:0] == 2'b00 && address[11:2] >= DEVICE_COUNT_WORD && address[11:2] < DEVICE_COUNT_WORD + 10'(DEVICES);
  endfunction

  function automatic logic is_inject(input logic [11:0] address);
    return address[1:0] == 2'b00 && address[11:2] >= INJECT_CONTROL_WORD && address[11:2] <= INJECT_PATTERN_WORD;
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    return (address[1:0] == 2'b00 && address[11:2] <= LAST_POISONED_WORD) || is_device_count(address) || is_inject(address);
  endfunction

  function automatic logic is_word(input logic [11:0] address, input logic [9:0] word);
    return address[1:0] == 2'b00 && address[11:2] == word;
  endfunction

  // ==========================================================================
  // Core clock: event windows
  // ==========================================================================

  // Events are summed over windows of two core cycles. Each window is held in
  // the window registers for the two cycles after it, so every reg_clk edge
  // samples one window and no window is sampled twice.

  logic       window_second_q;
  logic [3:0] cycle_count;
  logic [4:0] cycle_status;
  logic       cycle_corrected;
  logic       cycle_poisoned;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_second_q <= 1'b0;
    end else begin
      window_second_q <= !window_second_q;
    end
  end

  assign cycle_count = 4'(event_framing[0]) + 4'(event_framing[1]) + 4'(event_duplicate[0]) + 4'(event_duplicate[1]) + 4'(event_order[0]) + 4'(event_order[1]) + 4'(event_overflow) + 4'(event_write_framing);
  assign cycle_status = {event_write_framing, event_overflow, |event_order, |event_duplicate, |event_framing};
  assign cycle_corrected = verdict_valid && verdict_corrected;
  assign cycle_poisoned = verdict_valid && verdict_poisoned;

  // First cycle of a window
  logic       early_clk;
  logic [3:0] early_count_q;
  logic [4:0] early_status_q;
  logic       early_corrected_q;
  logic       early_poisoned_q;
  logic [4:0] early_device_q;
  logic [5:0] early_tag_q;

  niort_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (!window_second_q || core_reset),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (core_reset) begin
      early_count_q <= '0;
      early_status_q <= '0;
      early_corrected_q <= 1'b0;
      early_poisoned_q <= 1'b0;
    end else begin
      early_count_q <= cycle_count;
      early_status_q <= cycle_status;
      early_corrected_q <= cycle_corrected;
      early_poisoned_q <= cycle_poisoned;
    end
  end

  always_ff @(posedge early_clk) begin
    early_device_q <= verdict_device;
    early_tag_q <= verdict_tag;
  end

  // Window result, loaded at the end of the second cycle
  logic       window_clk;
  logic [4:0] window_count_q;
  logic [4:0] window_status_q;
  logic       window_corrected_q;
  logic       window_poisoned_q;
  logic [4:0] window_device_q;
  logic [5:0] window_tag_q;

  niort_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_second_q || core_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset) begin
      window_count_q <= '0;
      window_status_q <= '0;
      window_corrected_q <= 1'b0;
      window_poisoned_q <= 1'b0;
    end else begin
      window_count_q <= 5'(early_count_q) + 5'(cycle_count);
      window_status_q <= early_status_q | cycle_status;
      window_corrected_q <= early_corrected_q || cycle_corrected;
      window_poisoned_q <= early_poisoned_q || cycle_poisoned;
    end
  end

  // Lines complete at least two cycles apart, so a window holds one verdict
  always_ff @(posedge window_clk) begin
    if (early_corrected_q || early_poisoned_q) begin
      window_device_q <= early_device_q;
      window_tag_q <= early_tag_q;
    end else begin
      window_device_q <= verdict_device;
      window_tag_q <= verdict_tag;
    end
  end

  // ==========================================================================
  // Register clock: register file
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Window sampling
  // --------------------------------------------------------------------------

  // Each window is taken into reg_clk registers before it is counted, so the
  // crossing is register to register and the counters get a whole reg_clk
  // period. The window taken at the first edge after the release of reg_reset
  // holds events from the reset, so it is dropped.
  logic                   reset_delay_q;
  logic                   sample_corrected_q;
  logic                   sample_poisoned_q;
  logic [4:0]             sample_count_q;
  logic [STATUS_BITS-2:0] sample_status_q;
  logic [4:0]             sample_device_q;
  logic [5:0]             sample_tag_q;

  always_ff @(posedge reg_clk) begin
    reset_delay_q <= reg_reset;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset || reset_delay_q) begin
      sample_corrected_q <= 1'b0;
      sample_poisoned_q <= 1'b0;
      sample_count_q <= '0;
      sample_status_q <= '0;
    end else begin
      sample_corrected_q <= window_corrected_q;
      sample_poisoned_q <= window_poisoned_q;
      sample_count_q <= window_count_q;
      sample_status_q <= {window_status_q, window_poisoned_q, window_corrected_q};
    end
  end

  always_ff @(posedge reg_clk) begin
    sample_device_q <= window_device_q;
    sample_tag_q <= window_tag_q;
  end

  // --------------------------------------------------------------------------
  // AXI write channels
  // --------------------------------------------------------------------------

  logic                   aw_held_q;
  logic                   w_held_q;
  logic                   bvalid_q;
  logic [1:0]             bresp_q;
  logic                   aw_accept;
  logic                   w_accept;
  logic                   write_now;
  logic [11:0]            write_address_q;
  logic [STATUS_BITS-1:0] write_data_q;
  logic                   write_address_clk;
  logic                   write_data_clk;

  assign axi_awready = !port_reg_reset && !aw_held_q && !bvalid_q;
  assign axi_wready = !port_reg_reset && !w_held_q && !bvalid_q;
  assign aw_accept = axi_awvalid && axi_awready;
  assign w_accept = axi_wvalid && axi_wready;
  assign write_now = aw_held_q && w_held_q && !reg_reset;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else if (write_now) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b1;
      bresp_q <= is_mapped(write_address_q) ? OKAY : SLVERR;
    end else begin
      aw_held_q <= aw_held_q || aw_accept;
      w_held_q <= w_held_q || w_accept;
      bvalid_q <= bvalid_q && !axi_bready;
    end
  end

  niort_clock_gate u_write_address_gate (
    .clk         (reg_clk),
    .enable      (aw_accept),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address_q <= axi_awaddr;
  end

  niort_clock_gate u_write_data_gate (
    .clk         (reg_clk),
    .enable      (w_accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= axi_wdata[STATUS_BITS-1:0];
  end

  assign axi_bvalid = bvalid_q && !port_reg_reset;
  assign axi_bresp = bresp_q;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [STATUS_BITS-1:0] status_clear;
  logic                   irq_enable_write;
  logic                   uncorrectable_clear;
  logic                   protocol_clear;
  logic [DEVICES-1:0]     device_clear;

  assign status_clear = (write_now && is_word(write_address_q, STATUS_WORD)) ? write_data_q : '0;
  assign irq_enable_write = write_now && is_word(write_address_q, IRQ_ENABLE_WORD);
  assign uncorrectable_clear = write_now && is_word(write_address_q, UNCORRECTABLE_WORD);
  assign protocol_clear = write_now && is_word(write_address_q, PROTOCOL_WORD);

  for (genvar d = 0; d < DEVICES; d++) begin : g_device_clear
    assign device_clear[d] = write_now && is_word(write_address_q, DEVICE_COUNT_WORD + 10'(d));
  end

  // --------------------------------------------------------------------------
  // Status, interrupt enables and interrupt
  // --------------------------------------------------------------------------

  // A set at the same edge as its write-1-to-clear wins
  logic [STATUS_BITS-1:0] status_q;
  logic [STATUS_BITS-1:0] irq_enable_q;
  logic                   irq_q;
  logic                   saturated_step;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | {saturated_step, sample_status_q};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      irq_enable_q <= '0;
    end else if (irq_enable_write) begin
      irq_enable_q <= write_data_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_q & irq_enable_q);
    end
  end

  assign reg_irq = irq_q && !port_reg_reset;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  // An arm is pending while the arm toggle differs from the core's taken
  // toggle. Both are cleared by the register reset only.
  logic       inject_pending;
  logic       arm_write;
  logic       device_a_write;
  logic       device_b_write;
  logic       pattern_write;
  logic       arm_clk;
  logic       device_a_clk;
  logic       device_b_clk;
  logic       pattern_clk;
  logic       arm_toggle_q;
  logic       device_a_enable_q;
  logic [4:0] device_a_index_q;
  logic       device_b_enable_q;
  logic [4:0] device_b_index_q;
  logic [7:0] pattern_q;

  assign inject_pending = arm_toggle_q != inject_taken;
  assign arm_write = write_now && is_word(write_address_q, INJECT_CONTROL_WORD) && write_data_q[0] && !inject_pending;
  assign device_a_write = write_now && is_word(write_address_q, INJECT_DEVICE_A_WORD);
  assign device_b_write = write_now && is_word(write_address_q, INJECT_DEVICE_B_WORD);
  assign pattern_write = write_now && is_word(write_address_q, INJECT_PATTERN_WORD);

  niort_clock_gate u_arm_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || arm_write),
    .test_enable (scan_en),
    .gated_clk   (arm_clk)
  );

  always_ff @(posedge arm_clk) begin
    arm_toggle_q <= !reg_reset && !arm_toggle_q;
  end

  niort_clock_gate u_device_a_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || device_a_write),
    .test_enable (scan_en),
    .gated_clk   (device_a_clk)
  );

  always_ff @(posedge device_a_clk) begin
    device_a_enable_q <= !reg_reset && write_data_q[7];
    device_a_index_q <= reg_reset ? 5'd0 : write_data_q[4:0];
  end

  niort_clock_gate u_device_b_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || device_b_write),
    .test_enable (scan_en),
    .gated_clk   (device_b_clk)
  );

  always_ff @(posedge device_b_clk) begin
    device_b_enable_q <= !reg_reset && write_data_q[7];
    device_b_index_q <= reg_reset ? 5'd0 : write_data_q[4:0];
  end

  niort_clock_gate u_pattern_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || pattern_write),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    pattern_q <= reg_reset ? 8'h00 : write_data_q;
  end

  assign inject_arm = arm_toggle_q;
  assign inject_pattern = pattern_q;

  for (genvar d = 0; d < DEVICES; d++) begin : g_inject_select
    assign inject_select[d] = (device_a_enable_q && device_a_index_q == 5'(d)) || (device_b_enable_q && device_b_index_q == 5'(d));
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] uncorrectable_count;
  logic [15:0] protocol_count;
  logic [15:0] device_count [DEVICES];
  logic        uncorrectable_carry;
  logic        protocol_carry;
  logic [DEVICES-1:0] device_carry;

  assign saturated_step = uncorrectable_carry || protocol_carry || (device_carry != '0);

  niort_counter #(
    .STEP_BITS (1)
  ) u_uncorrectable_counter (
    .clk     (reg_clk),
    .reset   (reg_reset),
    .scan_en (scan_en),
    .clear   (uncorrectable_clear),
    .step    (sample_poisoned_q),
    .count   (uncorrectable_count),
    .carry   (uncorrectable_carry)
  );

  niort_counter #(
    .STEP_BITS (5)
  ) u_protocol_counter (
    .clk     (reg_clk),
    .reset   (reg_reset),
    .scan_en (scan_en),
    .clear   (protocol_clear),
    .step    (sample_count_q),
    .count   (protocol_count),
    .carry   (protocol_carry)
  );

  for (genvar d = 0; d < DEVICES; d++) begin : g_device
    niort_counter #(
      .STEP_BITS (1)
    ) u_counter (
      .clk     (reg_clk),
      .reset   (reg_reset),
      .scan_en (scan_en),
      .clear   (device_clear[d]),
      .step    (sample_corrected_q && sample_device_q == 5'(d)),
      .count   (device_count[d]),
      .carry   (device_carry[d])
    );
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  logic       log_clk;
  logic       last_corrected_valid_q;
  logic [4:0] last_corrected_device_q;
  logic [5:0] last_corrected_tag_q;
  logic       last_poisoned_valid_q;
  logic [5:0] last_poisoned_tag_q;

  niort_clock_gate u_log_gate (
    .clk         (reg_clk),
    .enable      (reg_reset || sample_corrected_q || sample_poisoned_q),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (reg_reset) begin
      last_corrected_valid_q <= 1'b0;
      last_corrected_device_q <= '0;
      last_corrected_tag_q <= '0;
    end else if (sample_corrected_q) begin
      last_corrected_valid_q <= 1'b1;
      last_corrected_device_q <= sample_device_q;
      last_corrected_tag_q <= sample_tag_q;
    end
  end

  always_ff @(posedge log_clk) begin
    if (reg_reset) begin
      last_poisoned_valid_q <= 1'b0;
      last_poisoned_tag_q <= '0;
    end else if (sample_poisoned_q) begin
      last_poisoned_valid_q <= 1'b1;
      last_poisoned_tag_q <= sample_tag_q;
    end
  end

  // --------------------------------------------------------------------------
  // AXI read channels
  // --------------------------------------------------------------------------

  logic        ar_held_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic [11:0] read_address_q;
  logic        read_address_clk;
  logic        read_data_clk;

  assign axi_arready = !port_reg_reset && !ar_held_q && !rvalid_q;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else if (ar_held_q) begin
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b1;
      rresp_q <= is_mapped(read_address_q) ? OKAY : SLVERR;
    end else begin
      ar_held_q <= axi_arvalid && axi_arready;
      rvalid_q <= rvalid_q && !axi_rready;
    end
  end

  niort_clock_gate u_read_address_gate (
    .clk         (reg_clk),
    .enable      (axi_arvalid && axi_arready),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address_q <= axi_araddr;
  end

  always_comb begin
    read_value = '0;
    if (read_address_q[1:0] == 2'b00) begin
      case (read_address_q[11:2])
        ID_WORD:             read_value = ID_VALUE;
        STATUS_WORD:         read_value = 32'(status_q);
        IRQ_ENABLE_WORD:     read_value = 32'(irq_enable_q);
        UNCORRECTABLE_WORD:  read_value = {16'h0000, uncorrectable_count};
        PROTOCOL_WORD:       read_value = {16'h0000, protocol_count};
        LAST_CORRECTED_WORD: read_value = {last_corrected_valid_q, 18'h0, last_corrected_device_q, 2'b00, last_corrected_tag_q};
        LAST_POISONED_WORD:  read_value = {last_poisoned_valid_q, 25'h0, last_poisoned_tag_q};
        INJECT_CONTROL_WORD: read_value = 32'(inject_pending);
        INJECT_DEVICE_A_WORD: read_value = {24'h0, device_a_enable_q, 2'b00, device_a_index_q};
        INJECT_DEVICE_B_WORD: read_value = {24'h0, device_b_enable_q, 2'b00, device_b_index_q};
        INJECT_PATTERN_WORD: read_value = 32'(pattern_q);
        default:             read_value = '0;
      endcase
      for (int d = 0; d < DEVICES; d++) begin
        if (read_address_q[11:2] == DEVICE_COUNT_WORD + 10'(d)) begin
          read_value = {16'h0000, device_count[d]};
        end
      end
    end
  end

  // Read data is taken from the registers before the edge at which rvalid rises
  niort_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (ar_held_q),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rdata_q <= read_value;
  end

  assign axi_rvalid = rvalid_q && !port_reg_reset;
  assign axi_rdata = axi_rvalid ? rdata_q : 32'h0000_0000;
  assign axi_rresp = rresp_q;

endmodule

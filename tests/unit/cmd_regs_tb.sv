// Unit test of the register file: bus accesses, held accesses, resets and clear pulses
`timescale 1ns/1ps
module cmd_regs_tb;

  logic        clk_core = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        clean_en;
  logic        dither_en;
  logic [3:0]  mean_shift;
  logic [3:0]  forget_shift;
  logic [31:0] residual_floor;
  logic [2:0]  mode_count;

  logic        sequencer_init_done = 1'b0;
  logic        normalizer_init_done = 1'b0;
  logic [4:0]  exponent = '0;
  logic [15:0] outputs_done = '0;
  logic [15:0] passes_done = '0;
  logic [5:0]  mode_valid0 = '0;
  logic [5:0]  mode_valid1 = '0;
  logic        status_reserved = 1'b0;
  logic [6:0]  unit_events = '0;
  logic        core_ready;
  logic        clear_reserved;

  logic        core_reset_n;
  logic        core_reset_sync_n;
  logic        axi_reset_n;
  logic        axi_reset_sync_n;

  int          passed = 0;
  int          failed = 0;
  longint      core_cycle = 0;
  int          reserved_pulses = 0;
  int          reserved_high = 0;
  longint      reserved_cycle = 0;

  // Clocks
  // Both clocks rise in the same statement group so that every cross-domain path is sampled
  // before either domain updates.
  initial begin
    forever begin
      #5;
      clk_core = 1'b1;
      s_axi_aclk = 1'b1;
      #5;
      clk_core = 1'b0;
      #5;
      clk_core = 1'b1;
      #5;
      clk_core = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Clear pulse monitor, sampled on the core clock
  always @(posedge clk_core) begin
    if (clear_reserved === 1'b1) begin
      reserved_high <= reserved_high + 1;
      reserved_cycle <= core_cycle;
      if (reserved_high == 0) begin
        reserved_pulses <= reserved_pulses + 1;
      end
    end else if (reserved_high != 0) begin
      if (reserved_high != 1) begin
        $display("FAIL: clear pulse lasted %0d core cycles", reserved_high);
        failed++;
      end else begin
        passed++;
      end
      reserved_high <= 0;
    end
  end

  // Device under test
  cmd_reset_sync u_core_reset (
    .clk          (clk_core),
    .reset_in_n   (rst_core_n),
    .test_mode    (1'b0),
    .reset_n      (core_reset_n),
    .reset_sync_n (core_reset_sync_n)
  );

  cmd_reset_sync u_axi_reset (
    .clk          (s_axi_aclk),
    .reset_in_n   (s_axi_aresetn),
    .test_mode    (1'b0),
    .reset_n      (axi_reset_n),
    .reset_sync_n (axi_reset_sync_n)
  );

  cmd_regs dut (
    .s_axi_aclk           (s_axi_aclk),
    .axi_reset_n          (axi_reset_n),
    .axi_reset_sync_n     (axi_reset_sync_n),
    .clk_core             (clk_core),
    .core_reset_sync_n    (core_reset_sync_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .clean_en             (clean_en),
    .dither_en            (dither_en),
    .mean_shift           (mean_shift),
    .forget_shift         (forget_shift),
    .residual_floor       (residual_floor),
    .mode_count           (mode_count),
    .sequencer_init_done  (sequencer_init_done),
    .normalizer_init_done (normalizer_init_done),
    .exponent             (exponent),
    .outputs_done         (outputs_done),
    .passes_done          (passes_done),
    .mode_valid0          (mode_valid0),
    .mode_valid1          (mode_valid1),
    .status_reserved      (status_reserved),
    .event_abandoned      (unit_events[0]),
    .event_dropped        (unit_events[1]),
    .event_duplicate      (unit_events[2]),
    .event_mismatch       (unit_events[3]),
    .event_wrapped        (unit_events[4]),
    .event_rejected       (unit_events[5]),
    .event_saturated      (unit_events[6]),
    .core_ready           (core_ready),
    .clear_reserved       (clear_reserved)
  );

  // Checks
  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL: %s: got %h, expected %h", what, got, want);
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge s_axi_aclk);
    #1;
  endtask

  // Bus master
  // Handshakes are judged on values sampled 1 ns after an edge, which the DUT's registered
  // outputs hold until the next edge. order: 0 address and data together, 1 address first,
  // 2 data first.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order);
    logic address_taken;
    logic data_taken;
    int   waited;
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      axi_cycles(1);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && address_taken) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      if (order == 2 && data_taken) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      waited++;
      if (waited > 2000) begin
        $display("FAIL: write to %h not accepted", address);
        failed++;
        break;
      end
    end
    waited = 0;
    while (!s_axi_bvalid) begin
      axi_cycles(1);
      waited++;
      if (waited > 2000) begin
        $display("FAIL: write to %h got no response", address);
        failed++;
        break;
      end
    end
    check("write response", {30'd0, s_axi_bresp}, 32'd0);
    axi_cycles(1);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic address_taken;
    int   waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    address_taken = 1'b0;
    while (!address_taken) begin
      address_taken = s_axi_arready;
      axi_cycles(1);
      waited++;
      if (waited > 2000) begin
        $display("FAIL: read of %h not accepted", address);
        failed++;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!s_axi_rvalid) begin
      axi_cycles(1);
      waited++;
      if (waited > 2000) begin
        $display("FAIL: read of %h got no response", address);
        failed++;
        break;
      end
    end
    data = s_axi_rdata;
    check("read response", {30'd0, s_axi_rresp}, 32'd0);
    axi_cycles(1);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    axi_read(address, data);
    check($sformatf("read %h", address), data, want);
  endtask

  // One event pulse on a unit event input, on the core cycle after the next core edge
  task automatic pulse_event(input int index);
    unit_events[index] = 1'b1;
    core_cycles(1);
    unit_events[index] = 1'b0;
  endtask

  // Clear meeting one event
  // The event is driven in core cycle offset from the edge at which the clear toggle changes.
  // The pulse occupies the cycle after that edge, and the counters take it, as they take the
  // events, two cycles later, so offsets 0, 1, 2 give counts 0, 1, 1.
  task automatic clear_with_event(input int offset, input logic [31:0] want);
    logic [31:0] data;
    pulse_event(0);
    pulse_event(0);
    fork
      axi_write(12'h060, 32'h0001_0002, 4'hF, 0);
      begin
        @(dut.clear_toggle);
        #1;
        repeat (offset) begin
          @(posedge clk_core);
          #1;
        end
        unit_events[0] = 1'b1;
        @(posedge clk_core);
        #1;
        unit_events[0] = 1'b0;
      end
    join
    core_cycles(2);
    check($sformatf("clear pulse at event offset %0d", offset), 32'(reserved_cycle == 0), 32'd0);
    axi_read(12'h034, data);
    check($sformatf("ABANDONED after clear with event at offset %0d", offset), data, want);
  endtask

  logic [31:0] data;
  longint      start_cycle;
  longint      pulse_cycle;
  longint      stop_cycle;
  int          pulses_before;

  task automatic test_bus_release();
    // Reset: no handshake while the bus is in reset
    core_cycles(2);
    check("awready in reset", {31'd0, s_axi_awready}, 32'd0);
    check("wready in reset", {31'd0, s_axi_wready}, 32'd0);
    check("arready in reset", {31'd0, s_axi_arready}, 32'd0);
    check("bvalid in reset", {31'd0, s_axi_bvalid}, 32'd0);
    check("rvalid in reset", {31'd0, s_axi_rvalid}, 32'd0);
    core_cycles(8);
    s_axi_aresetn = 1'b1;
    rst_core_n = 1'b1;

    // First access right after the bus reset
    @(posedge s_axi_aclk);
    #1;
    while (!axi_reset_sync_n) begin
      @(posedge s_axi_aclk);
      #1;
    end
    expect_read(12'h000, 32'h414B_4331);

    // Reset values of the settings, and core-domain reads held during initialization
    expect_read(12'h004, 32'h3);
    expect_read(12'h008, 32'h8);
    expect_read(12'h00C, 32'h6);
    expect_read(12'h010, 32'h0001_0000);
    expect_read(12'h014, 32'h6);
    check("mean_shift reset", {28'd0, mean_shift}, 32'd8);
    check("forget_shift reset", {28'd0, forget_shift}, 32'd6);
    check("mode_count reset", {29'd0, mode_count}, 32'd6);
    check("clean_en reset", {31'd0, clean_en}, 32'd1);
    check("dither_en reset", {31'd0, dither_en}, 32'd1);

    fork
      begin
        start_cycle = core_cycle;
        expect_read(12'h020, 32'h1);
        check("STATUS read held until ready", 32'(core_cycle - start_cycle >= 100), 32'd1);
      end
      begin
        axi_write(12'h004, 32'h2, 4'h1, 0);
        check("settings write completes while core initializes", 32'(core_cycle - start_cycle < 100), 32'd1);
        check("read still held", {31'd0, s_axi_rvalid}, 32'd0);
        core_cycles(100);
        check("read held until both init flags", {31'd0, s_axi_rvalid}, 32'd0);
        sequencer_init_done = 1'b1;
        core_cycles(20);
        check("read held with one init flag", {31'd0, s_axi_rvalid}, 32'd0);
        normalizer_init_done = 1'b1;
      end
    join
    check("CTRL write reaches clean_en", {31'd0, clean_en}, 32'd0);
    check("CTRL write reaches dither_en", {31'd0, dither_en}, 32'd1);
    expect_read(12'h004, 32'h2);
  endtask

  task automatic test_settings();
    // Settings, write orders and strobes
    axi_write(12'h008, 32'h0, 4'hF, 1);
    expect_read(12'h008, 32'h0);
    check("MEAN_SHIFT 0 acts as 1", {28'd0, mean_shift}, 32'd1);
    axi_write(12'h008, 32'hFFFF_FFF5, 4'hF, 2);
    expect_read(12'h008, 32'h5);
    check("mean_shift", {28'd0, mean_shift}, 32'd5);
    axi_write(12'h00C, 32'h0, 4'hF, 0);
    expect_read(12'h00C, 32'h0);
    check("FORGET_SHIFT 0 acts as 1", {28'd0, forget_shift}, 32'd1);
    axi_write(12'h00C, 32'hF, 4'hF, 0);
    check("forget_shift", {28'd0, forget_shift}, 32'd15);
    axi_write(12'h014, 32'h7, 4'hF, 1);
    expect_read(12'h014, 32'h7);
    check("MODE_COUNT 7 acts as 6", {29'd0, mode_count}, 32'd6);
    axi_write(12'h014, 32'h3, 4'hF, 2);
    check("mode_count", {29'd0, mode_count}, 32'd3);
    axi_write(12'h010, 32'h0, 4'hF, 2);
    expect_read(12'h010, 32'h0);
    check("RESIDUAL_FLOOR 0 acts as 1", residual_floor, 32'd1);
    axi_write(12'h010, 32'hA1B2_C3D4, 4'b0101, 0);
    expect_read(12'h010, 32'h00B2_00D4);
    axi_write(12'h010, 32'hA1B2_C3D4, 4'b1010, 1);
    expect_read(12'h010, 32'hA1B2_C3D4);
    check("residual_floor", residual_floor, 32'hA1B2_C3D4);
    axi_write(12'h004, 32'h1, 4'h0, 0);
    expect_read(12'h004, 32'h2);

    // Unmapped and read-only words
    axi_write(12'h000, 32'h1234_5678, 4'hF, 0);
    expect_read(12'h000, 32'h414B_4331);
    axi_write(12'h018, 32'hFFFF_FFFF, 4'hF, 0);
    expect_read(12'h018, 32'h0);
    expect_read(12'h028, 32'h0);
    expect_read(12'h060, 32'h0);
    expect_read(12'hFFC, 32'h0);
    axi_write(12'h030, 32'hFFFF_FFFF, 4'hF, 0);
    expect_read(12'h030, 32'h0);
    expect_read(12'h004, 32'h2);
    expect_read(12'h008, 32'h5);
  endtask

  task automatic test_counters();
    // Status bits
    exponent = 5'd19;
    mode_valid0 = 6'b101010;
    mode_valid1 = 6'b010101;
    passes_done = 16'd0;
    core_cycles(2);
    expect_read(12'h024, 32'd19);
    expect_read(12'h020, 32'h2B);
    passes_done = 16'd1;
    core_cycles(2);
    expect_read(12'h020, 32'h55);
    status_reserved = 1'b1;
    core_cycles(2);
    expect_read(12'h020, 32'hD5);
    status_reserved = 1'b0;

    // Counters
    for (int n = 0; n < 7; n++) begin
      repeat (n + 1) pulse_event(n);
    end
    for (int n = 0; n < 5; n++) begin
      outputs_done = outputs_done + 16'd1;
      core_cycles(1 + n);
    end
    passes_done = passes_done + 16'd1;
    core_cycles(1);
    passes_done = passes_done + 16'd1;
    core_cycles(3);
    expect_read(12'h030, 32'd5);
    for (int n = 0; n < 7; n++) begin
      expect_read(12'h034 + 12'(4 * n), 32'(n + 1));
    end
    expect_read(12'h050, 32'd3);
  endtask

  task automatic test_clears();
    // Clear pulses: CLEAR bit 16 and STATUS bit 7, one core cycle each
    pulses_before = reserved_pulses;
    axi_write(12'h060, 32'h0001_0000, 4'hF, 0);
    core_cycles(4);
    check("CLEAR bit 16 pulses once", 32'(reserved_pulses - pulses_before), 32'd1);
    expect_read(12'h030, 32'd5);
    axi_write(12'h020, 32'h0000_0080, 4'h1, 1);
    core_cycles(4);
    check("STATUS bit 7 pulses once", 32'(reserved_pulses - pulses_before), 32'd2);
    axi_write(12'h060, 32'h0001_01FF, 4'h3, 2);
    core_cycles(4);
    check("CLEAR without bit 16 leaves no pulse", 32'(reserved_pulses - pulses_before), 32'd2);
    for (int n = 0; n < 9; n++) begin
      expect_read(12'h030 + 12'(4 * n), 32'd0);
    end

    // Clear of one counter leaves the others
    repeat (3) pulse_event(1);
    repeat (2) pulse_event(2);
    axi_write(12'h060, 32'h0000_0008, 4'hF, 0);
    expect_read(12'h038, 32'd3);
    expect_read(12'h03C, 32'd0);

    // Clear meeting an event
    clear_with_event(0, 32'd0);
    clear_with_event(1, 32'd1);
    clear_with_event(2, 32'd1);

    // Clear under an event on every cycle: the count restarts in the pulse cycle
    unit_events[4] = 1'b1;
    core_cycles(10);
    axi_write(12'h060, 32'h0001_0020, 4'hF, 0);
    pulse_cycle = reserved_cycle;
    core_cycles(7);
    unit_events[4] = 1'b0;
    stop_cycle = core_cycle;
    expect_read(12'h044, 32'(stop_cycle - pulse_cycle));

    // Saturation at all ones
    force dut.u_status.counters[6] = 32'hFFFF_FFFD;
    core_cycles(1);
    release dut.u_status.counters[6];
    repeat (4) pulse_event(5);
    expect_read(12'h048, 32'hFFFF_FFFF);
    axi_write(12'h060, 32'h0000_0040, 4'hF, 0);
    expect_read(12'h048, 32'd0);
  endtask

  task automatic test_core_reset();
    // Core reset alone: settings stay, counters clear, core reads held, bus keeps working
    repeat (2) pulse_event(0);
    rst_core_n = 1'b0;
    sequencer_init_done = 1'b0;
    normalizer_init_done = 1'b0;
    outputs_done = '0;
    passes_done = '0;
    mode_valid0 = '0;
    mode_valid1 = '0;
    exponent = '0;
    core_cycles(4);
    expect_read(12'h004, 32'h2);
    expect_read(12'h010, 32'hA1B2_C3D4);
    fork
      begin
        start_cycle = core_cycle;
        expect_read(12'h034, 32'd0);
        check("counter read held through core reset", 32'(core_cycle - start_cycle >= 60), 32'd1);
      end
      begin
        axi_write(12'h014, 32'h5, 4'hF, 0);
        core_cycles(20);
        rst_core_n = 1'b1;
        core_cycles(30);
        sequencer_init_done = 1'b1;
        normalizer_init_done = 1'b1;
      end
    join
    check("mode_count after core reset", {29'd0, mode_count}, 32'd5);

    // Core-domain access in the first cycle after the init flags rise
    sequencer_init_done = 1'b0;
    normalizer_init_done = 1'b0;
    rst_core_n = 1'b0;
    core_cycles(4);
    rst_core_n = 1'b1;
    core_cycles(10);
    fork
      expect_read(12'h020, 32'h1);
      begin
        core_cycles(3);
        sequencer_init_done = 1'b1;
        normalizer_init_done = 1'b1;
      end
    join
  endtask

  task automatic test_bus_reset();
    // Bus reset alone mid-transfer: settings back, counters kept, no stray clear
    repeat (3) pulse_event(1);
    pulses_before = reserved_pulses;
    axi_write(12'h060, 32'h0001_0000, 4'hF, 0);
    core_cycles(4);
    s_axi_awaddr = 12'h004;
    s_axi_awvalid = 1'b1;
    s_axi_araddr = 12'h038;
    s_axi_arvalid = 1'b1;
    axi_cycles(1);
    s_axi_aresetn = 1'b0;
    core_cycles(1);
    check("awready low at once in bus reset", {31'd0, s_axi_awready}, 32'd0);
    check("rvalid low at once in bus reset", {31'd0, s_axi_rvalid}, 32'd0);
    s_axi_awvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_cycles(4);
    s_axi_aresetn = 1'b1;
    axi_cycles(3);
    check("clean_en back to reset", {31'd0, clean_en}, 32'd1);
    check("mode_count back to reset", {29'd0, mode_count}, 32'd6);
    check("bus reset makes no clear pulse", 32'(reserved_pulses - pulses_before), 32'd1);
    expect_read(12'h038, 32'd3);
    expect_read(12'h014, 32'h6);

    // Both resets together
    rst_core_n = 1'b0;
    s_axi_aresetn = 1'b0;
    sequencer_init_done = 1'b0;
    normalizer_init_done = 1'b0;
    axi_cycles(4);
    rst_core_n = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_cycles(3);
    expect_read(12'h004, 32'h3);
    sequencer_init_done = 1'b1;
    normalizer_init_done = 1'b1;
    expect_read(12'h038, 32'd0);
    check("no clear pulse from both resets", 32'(reserved_pulses - pulses_before), 32'd1);
  endtask

  initial begin
    // Watchdog
    fork
      begin
        #2ms;
        $display("FAIL: watchdog");
        $display("cmd_regs_tb: %0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
    join_none

    test_bus_release();
    test_settings();
    test_counters();
    test_clears();
    test_core_reset();
    test_bus_reset();

    core_cycles(4);
    if (failed == 0) begin
      $display("PASS");
    end
    $display("cmd_regs_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

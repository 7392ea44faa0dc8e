`timescale 1ns/1ps

// Register file with each reset asserted inside the capture window of a clock edge
// The register file is simulated as a netlist of generic flip-flops (reset_window.sh), each a
// window model: a flop whose D changes less than SETUP before its clock edge takes X. A reset
// is asserted 0.1 ns before an edge at every step of a settings write, a CLEAR write and a
// core-register read, and the clocked reset behind it is taken at that edge or, as its
// synchronizer may resolve either way, one edge later. Nothing that leaves the register file
// may read X, a setting must hold its old, written or reset value, never a mix, a cut CLEAR
// clears its own counter or nothing, and a read returns the old value or the one after the reset.

module window_flop (input logic clk, input logic d, output logic q);
  localparam realtime SETUP = 0.3;
  realtime changed = -1.0e9;

  always @(d) changed = $realtime;

  always @(posedge clk) begin
    if ($realtime - changed < SETUP) begin
      q <= #0.1 1'bx;
    end else begin
      q <= #0.1 d;
    end
  end
endmodule

module window_flop_clear (input logic clk, input logic d, input logic clear_n, output logic q);
  localparam realtime SETUP = 0.3;
  realtime changed = -1.0e9;

  always @(d) changed = $realtime;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      q <= 1'b0;
    end else if ($realtime - changed < SETUP) begin
      q <= #0.1 1'bx;
    end else begin
      q <= #0.1 d;
    end
  end
endmodule

module reset_window_tb;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FLOOR = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_EXPONENT = 12'h024;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h030;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h060;

  localparam logic [31:0] FLOOR_RESET = 32'h0001_0000;
  localparam logic [31:0] FLOOR_OLD = 32'hA5A5_A5A5;
  localparam logic [31:0] FLOOR_NEW = 32'h00FF_00FF;

  // Counts that each counter holds before a cut CLEAR or a core reset: FRAMES, ABANDONED,
  // DROPPED, DUPLICATES, MISMATCHES, WRAPPED, REJECTED, SATURATED, PASSES
  localparam int COUNTS [9] = '{2, 3, 5, 2, 4, 1, 6, 7, 1};

  logic        clk_core = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        axi_reset_n = 1'b0;
  logic        axi_reset_sync_n = 1'b0;
  logic        core_reset_sync_n = 1'b0;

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

  // Clocks
  // s_axi_aclk rises with every other clk_core rising edge.
  initial begin
    forever begin
      #5;
      clk_core = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #5;
      clk_core = 1'b0;
    end
  end

  int failures = 0;
  int checks = 0;
  string scene = "power-up";

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.1f ns, %s: %s", $realtime, scene, message);
    if (failures == 20) begin
      $display("reset window: stopped after %0d failures", failures);
      $display("FAIL");
      $finish;
    end
  endtask

  // Outputs in the middle of every core cycle
  // A setting is also watched for its sequence: from the old value it may go to the written
  // one and then to the reset value, and never back.
  bit          watch_floor = 1'b0;
  int          floor_stage = 0;

  always @(negedge clk_core) begin
    checks++;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("a ready or valid output is X");
    end
    if ($isunknown({clean_en, dither_en, mean_shift, forget_shift, residual_floor, mode_count})) begin
      fail($sformatf("a setting is X: floor %h ctrl %b%b shifts %h %h modes %h", residual_floor, dither_en, clean_en,
                     mean_shift, forget_shift, mode_count));
    end
    if ($isunknown({core_ready, clear_reserved})) begin
      fail($sformatf("core_ready %b or clear_reserved %b is X", core_ready, clear_reserved));
    end
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
      fail($sformatf("read data %h is X", s_axi_rdata));
    end
    if (watch_floor) begin
      if (residual_floor === FLOOR_OLD && floor_stage == 0) begin
      end else if (residual_floor === FLOOR_NEW && floor_stage <= 1) begin
        floor_stage = 1;
      end else if (residual_floor === FLOOR_RESET) begin
        floor_stage = 2;
      end else begin
        fail($sformatf("RESIDUAL_FLOOR reads %h after %s, a mix or out of order", residual_floor,
                       floor_stage == 0 ? "the old value" : floor_stage == 1 ? "the written value" : "the reset value"));
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic bus_cycles(input int count);
    repeat (count) @(posedge s_axi_aclk);
    #1;
  endtask

  // Bus master
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready) s_axi_awvalid <= 1'b0;
      if (s_axi_wready) s_axi_wvalid <= 1'b0;
      #1;
      if (++waited > 200) begin
        fail($sformatf("write of %h not taken", address));
        return;
      end
    end
    waited = 0;
    while (!s_axi_bvalid) begin
      @(posedge s_axi_aclk);
      #1;
      if (++waited > 200) begin
        fail($sformatf("no response to the write of %h", address));
        return;
      end
    end
    @(posedge s_axi_aclk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge s_axi_aclk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (!(s_axi_rvalid === 1'b1)) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready) s_axi_arvalid <= 1'b0;
      #1;
      if (++waited > 2000) begin
        fail($sformatf("no response to the read of %h", address));
        data = 'x;
        return;
      end
    end
    data = s_axi_rdata;
    @(posedge s_axi_aclk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string when);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) begin
      fail($sformatf("%h reads %h %s, expected %h", address, data, when, want));
    end
  endtask

  // Units
  // The units' registers are cleared by the core reset at once, so their outputs change with it.
  task automatic units_idle();
    sequencer_init_done = 1'b0;
    normalizer_init_done = 1'b0;
    exponent = '0;
    outputs_done = '0;
    passes_done = '0;
    mode_valid0 = '0;
    mode_valid1 = '0;
    status_reserved = 1'b0;
    unit_events = '0;
  endtask

  task automatic units_ready();
    sequencer_init_done = 1'b1;
    normalizer_init_done = 1'b1;
  endtask

  // Events that bring each counter to its count in COUNTS, with the status inputs of a core
  // that has run one pass
  task automatic count_events();
    for (int n = 0; n < 7; n++) begin
      repeat (COUNTS[n + 1]) begin
        unit_events[n] = 1'b1;
        core_cycles(1);
        unit_events[n] = 1'b0;
        core_cycles(1);
      end
    end
    repeat (COUNTS[0]) begin
      outputs_done = outputs_done + 16'd1;
      core_cycles(2);
    end
    repeat (COUNTS[8]) begin
      passes_done = passes_done + 16'd1;
      core_cycles(2);
    end
    exponent = 5'd5;
    mode_valid0 = 6'h2A;
    status_reserved = 1'b1;
    core_cycles(8);
  endtask

  // Reset synchronizers
  // The asynchronous output falls at once. The clocked reset follows on the edge after the
  // assertion, or on the next one when its flop resolves late. Each release comes two edges
  // after the reset input rises, and the clocked one an edge later.
  task automatic reset_both();
    axi_reset_n = 1'b0;
    axi_reset_sync_n = 1'b0;
    core_reset_sync_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    units_idle();
    bus_cycles(6);
    @(posedge s_axi_aclk);
    #0.1;
    axi_reset_n = 1'b1;
    core_reset_sync_n = 1'b1;
    @(posedge s_axi_aclk);
    #0.1;
    axi_reset_sync_n = 1'b1;
    core_cycles(8);
    units_ready();
    core_cycles(4);
  endtask

  task automatic bus_reset_at(input realtime fall, input bit late);
    #(fall - $realtime);
    axi_reset_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    #0.05;
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
      fail("a ready or valid output is high in the bus reset");
    end
    @(posedge s_axi_aclk);
    if (late) begin
      @(posedge s_axi_aclk);
    end
    #0.1;
    axi_reset_sync_n = 1'b0;
    bus_cycles(4);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
      fail("a ready or valid output is high in the bus reset");
    end
    @(posedge s_axi_aclk);
    #0.1;
    axi_reset_n = 1'b1;
    @(posedge s_axi_aclk);
    #0.1;
    axi_reset_sync_n = 1'b1;
    bus_cycles(2);
  endtask

  task automatic core_reset_at(input realtime fall, input bit late);
    #(fall - $realtime);
    units_idle();
    @(posedge clk_core);
    if (late) begin
      @(posedge clk_core);
    end
    #0.1;
    core_reset_sync_n = 1'b0;
    core_cycles(6);
    @(posedge clk_core);
    #0.1;
    core_reset_sync_n = 1'b1;
    core_cycles(30);
    units_ready();
  endtask

  // Settings write cut by the bus reset
  // The beats are taken on edge W, and the reset falls 0.1 ns before edge W + step.
  task automatic settings_write_cut(input int step, input bit late);
    realtime taken;
    scene = $sformatf("RESIDUAL_FLOOR write, bus reset before edge W + %0d%s", step, late ? ", clocked reset late" : "");
    reset_both();
    write_register(ADDRESS_FLOOR, FLOOR_OLD, 4'hF);
    write_register(ADDRESS_CTRL, 32'h1, 4'hF);
    core_cycles(4);
    watch_floor = 1'b1;
    floor_stage = 0;
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr = ADDRESS_FLOOR;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = FLOOR_NEW;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    taken = $realtime - 1 + 20;
    fork
      begin
        @(posedge s_axi_aclk);
        #1;
        if (axi_reset_n) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
      bus_reset_at(taken + 20 * step - 0.1, late);
    join
    core_cycles(4);
    watch_floor = 1'b0;
    if (residual_floor !== FLOOR_RESET) begin
      fail($sformatf("RESIDUAL_FLOOR output %h after the bus reset, expected %h", residual_floor, FLOOR_RESET));
    end
    expect_read(ADDRESS_FLOOR, FLOOR_RESET, "after the bus reset");
    expect_read(ADDRESS_CTRL, 32'h3, "after the bus reset");
    write_register(ADDRESS_FLOOR, FLOOR_NEW, 4'hF);
    expect_read(ADDRESS_FLOOR, FLOOR_NEW, "written after the bus reset");
  endtask

  // CLEAR of DROPPED cut by the bus reset, after a CLEAR of every counter
  task automatic clear_write_cut(input int step, input bit late);
    realtime taken;
    logic [31:0] data;
    scene = $sformatf("CLEAR of DROPPED, bus reset before edge W + %0d%s", step, late ? ", clocked reset late" : "");
    reset_both();
    write_register(ADDRESS_CLEAR, 32'h0001_01FF, 4'hF);
    count_events();
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr = ADDRESS_CLEAR;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0004;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    taken = $realtime - 1 + 20;
    fork
      begin
        @(posedge s_axi_aclk);
        #1;
        if (axi_reset_n) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
      begin
        bus_reset_at(taken + 20 * step - 0.1, late);
      end
      begin
        // No clear of the tone-gap flag was asked for
        repeat (40) begin
          @(negedge clk_core);
          if (clear_reserved !== 1'b0) begin
            fail("the clear strobe of STATUS[7] rose");
          end
        end
      end
    join
    core_cycles(8);
    for (int n = 0; n < 9; n++) begin
      read_register(ADDRESS_COUNTERS + 12'(4 * n), data);
      if (n == 2 ? !(data === 32'(COUNTS[n]) || data === 32'd0) : data !== 32'(COUNTS[n])) begin
        fail($sformatf("counter %0d reads %h after a CLEAR of DROPPED cut by the bus reset, expected %0d%s", n, data,
                       COUNTS[n], n == 2 ? " or 0" : ""));
      end
    end
  endtask

  // Core reset against a read of a core register
  // The read address is taken on bus edge R, and the core reset falls 0.1 ns before core edge
  // R + step, with an event and a frame count changing in the same cycle. The read returns the
  // old value or, once held for READY, the value after the reset.
  task automatic core_read_cut(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                               input int step, input bit late);
    realtime taken;
    logic [31:0] data;
    scene = $sformatf("read of %h, core reset before core edge R + %0d%s", address, step, late ? ", clocked reset late" : "");
    reset_both();
    count_events();
    @(posedge s_axi_aclk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    taken = $realtime - 1 + 20;
    fork
      begin
        @(posedge s_axi_aclk);
        #1;
        s_axi_arvalid = 1'b0;
        while (!(s_axi_rvalid === 1'b1)) begin
          @(posedge s_axi_aclk);
          #1;
        end
        data = s_axi_rdata;
        @(posedge s_axi_aclk);
        #1;
        s_axi_rready = 1'b0;
      end
      begin
        #(taken + 10 * step - 1.1 - $realtime);
        unit_events[1] = 1'b1;
        outputs_done = outputs_done + 16'd1;
        exponent = 5'd6;
        core_reset_at(taken + 10 * step - 0.1, late);
      end
    join
    if (data !== old_value && data !== new_value) begin
      fail($sformatf("the read returns %h, expected the old value %h or the value after the reset %h", data, old_value,
                     new_value));
    end
    core_cycles(4);
    expect_read(address, new_value, "after the core reset");
  endtask

  initial begin
    units_idle();
    for (int step = 0; step <= 6; step++) begin
      for (int late = 0; late < 2; late++) begin
        settings_write_cut(step, late);
      end
    end
    for (int step = 0; step <= 6; step++) begin
      for (int late = 0; late < 2; late++) begin
        clear_write_cut(step, late);
      end
    end
    for (int step = -1; step <= 6; step++) begin
      for (int late = 0; late < 2; late++) begin
        core_read_cut(ADDRESS_COUNTERS + 12'h8, 32'(COUNTS[2]), 32'd0, step, late);
        core_read_cut(ADDRESS_EXPONENT, 32'd5, 32'd0, step, late);
        core_read_cut(ADDRESS_STATUS, 32'hD5, 32'h1, step, late);
      end
    end
    $display("reset window: %0d output checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

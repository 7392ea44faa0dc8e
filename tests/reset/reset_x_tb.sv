// Four-state check that no control output is unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD = 9.765625;
  localparam int  TIMEOUT_CYCLES = 20000;

  logic        clk_core = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;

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

  logic [23:0] s_phase_tdata = '0;
  logic        s_phase_tvalid = 1'b0;
  logic        s_phase_tready;
  logic [31:0] m_clean_tdata;
  logic        m_clean_tvalid;
  logic        m_clean_tready = 1'b1;
  logic [15:0] scan_out;

  logic checking = 1'b0;
  int   unknowns = 0;
  int   words = 0;
  int   cycles = 0;

  akikiki_cmd dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_phase_tdata  (s_phase_tdata),
    .s_phase_tvalid (s_phase_tvalid),
    .s_phase_tready (s_phase_tready),
    .m_clean_tdata  (m_clean_tdata),
    .m_clean_tvalid (m_clean_tvalid),
    .m_clean_tready (m_clean_tready),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Clocks: s_axi_aclk rises on every other rising edge of clk_core
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk_core = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  // Unknown outputs
  // Handshake and scan outputs count in every cycle, data buses only while their valid is high.
  task automatic flag(input string name, input logic [31:0] value);
    if (unknowns < 20) begin
      $display("X FAIL: %s is %b at %t", name, value, $realtime);
    end
    unknowns++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      cycles++;
      if ($isunknown(s_axi_awready)) flag("s_axi_awready", 32'(s_axi_awready));
      if ($isunknown(s_axi_wready)) flag("s_axi_wready", 32'(s_axi_wready));
      if ($isunknown(s_axi_bvalid)) flag("s_axi_bvalid", 32'(s_axi_bvalid));
      if ($isunknown(s_axi_arready)) flag("s_axi_arready", 32'(s_axi_arready));
      if ($isunknown(s_axi_rvalid)) flag("s_axi_rvalid", 32'(s_axi_rvalid));
      if ($isunknown(s_phase_tready)) flag("s_phase_tready", 32'(s_phase_tready));
      if ($isunknown(m_clean_tvalid)) flag("m_clean_tvalid", 32'(m_clean_tvalid));
      if ($isunknown(scan_out)) flag("scan_out", 32'(scan_out));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) flag("s_axi_bresp", 32'(s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) flag("s_axi_rdata", s_axi_rdata);
      if (m_clean_tvalid === 1'b1 && $isunknown(m_clean_tdata)) flag("m_clean_tdata", m_clean_tdata);
      if (m_clean_tvalid === 1'b1 && m_clean_tready) words++;
    end
  end

  // Register bus, driven at falling edges of clk_core where s_axi_aclk is high
  task automatic bus_edge();
    @(negedge clk_core);
    while (s_axi_aclk !== 1'b1) begin
      @(negedge clk_core);
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bus_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    fork
      begin
        do @(posedge s_axi_aclk); while (s_axi_awready !== 1'b1);
        bus_edge();
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge s_axi_aclk); while (s_axi_wready !== 1'b1);
        bus_edge();
        s_axi_wvalid = 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge s_axi_aclk);
    end
    bus_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1);
    bus_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge s_axi_aclk);
    end
    data = s_axi_rdata;
    bus_edge();
    s_axi_rready = 1'b0;
  endtask

  // One frame of phases, tone by tone
  task automatic send_frame();
    for (int tone = 0; tone < 128; tone++) begin
      @(negedge clk_core);
      s_phase_tdata = {tone == 0, 7'(tone), 16'($urandom)};
      s_phase_tvalid = 1'b1;
      do @(posedge clk_core); while (s_phase_tready !== 1'b1);
    end
    @(negedge clk_core);
    s_phase_tvalid = 1'b0;
  endtask

  initial begin : watchdog
    repeat (TIMEOUT_CYCLES) @(posedge clk_core);
    $display("X FAIL: timeout after %0d cycles", TIMEOUT_CYCLES);
    $error("timeout");
    $finish;
  end

  // Resets asserted before the first clock edge, as a falling edge, from an unknown start
  initial begin : stimulus
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 0);
    #1;
    rst_core_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge clk_core);
    checking = 1'b1;
    rst_core_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (20) @(negedge clk_core);

    bus_read(12'h000, value);
    if (value !== 32'h414B4331) begin
      $display("X FAIL: ID reads %h", value);
      unknowns++;
    end
    bus_write(12'h004, 32'h3);
    bus_read(12'h020, value);
    send_frame();
    wait (words == 134);
    repeat (20) @(negedge clk_core);
    bus_read(12'h030, value);

    // Core reset alone, in the middle of bus idle
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (50) @(negedge clk_core);

    // Bus reset alone
    bus_edge();
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge clk_core);
    s_axi_aresetn = 1'b1;
    repeat (20) @(negedge clk_core);
    bus_read(12'h004, value);

    if (unknowns == 0) begin
      $display("X PASS: %0d cycles after reset, %0d output words, no unknown control output", cycles, words);
    end else begin
      $display("X FAIL: %0d unknown outputs", unknowns);
      $error("unknown outputs");
    end
    $finish;
  end

endmodule

// Counter wrap run of the whole block: a top-level case with F, S, K, P, O and C preset near 2^16
`timescale 1ns / 1ps

module tb_counter_wrap;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 4096;
  localparam int TIMEOUT = 400000;

  logic        clk_core = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [23:0] s_phase_tdata = '0;
  logic        s_phase_tvalid = 1'b0;
  logic        s_phase_tready;
  logic [31:0] m_clean_tdata;
  logic        m_clean_tvalid;
  logic        m_clean_tready = 1'b1;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  akikiki_cmd u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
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
      #4.8828125;
      clk_core = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #4.8828125;
      clk_core = 1'b0;
    end
  end

  int          cycle = 0;
  int          errors = 0;
  int          words_seen = 0;
  int          word_total = 0;
  int          beat_total = 0;
  int          ready_mode = 0;
  int          base_frames;
  int          base_passes;
  int          case_frames;
  int          case_passes;
  int          counter_address;
  int          counter_value;
  int          file;
  logic [31:0] beats [MAX_BEATS];
  logic [31:0] expect_words [MAX_WORDS];
  string       case_dir;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    m_clean_tready = ready_mode == 0 || ($urandom % 4) != 0;
  end

  // Output words against the model's
  always @(posedge clk_core) begin
    if (rst_core_n && m_clean_tvalid && m_clean_tready) begin
      if (words_seen >= word_total) begin
        $display("ERROR extra output word %h", m_clean_tdata);
        errors++;
      end else if (m_clean_tdata !== expect_words[words_seen]) begin
        if (errors < 8) begin
          $display("ERROR word %0d (frame %0d, index %0d) is %h, expected %h", words_seen, words_seen / 134,
                   words_seen % 134, m_clean_tdata, expect_words[words_seen]);
        end
        errors++;
      end
      words_seen <= words_seen + 1;
    end
  end

  task automatic expect_counter(string name, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s is %0d, expected %0d", name, got, want);
      errors++;
    end else begin
      $display("%s %0d", name, got);
    end
  endtask

  // Counters at frame F = base_frames with every unit idle: S = K = O = F, and P = C = F / 4
  task automatic preset_counters();
    logic [15:0] frames;
    logic [15:0] passes;
    frames = 16'(base_frames);
    passes = 16'(base_passes);
    u_dut.u_ingest.closes_accepted = frames;
    u_dut.u_ingest.frames_closed = frames;
    u_dut.u_sequencer.sweeps_done = frames;
    u_dut.u_sequencer.pairs_done = frames;
    u_dut.u_normalizer.passes_done = passes;
    u_dut.u_normalizer.floor_index = passes;
    u_dut.u_project.fit_number = frames;
    u_dut.u_project.fit_mode_half = frames[2];
    u_dut.u_project.outputs_done = frames;
    u_dut.u_regs.u_status.outputs_seen = frames;
    u_dut.u_regs.u_status.passes_seen = passes;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    if (!$value$plusargs("frames=%d", base_frames)) begin
      base_frames = 65528;
    end
    if (!$value$plusargs("passes=%d", base_passes)) begin
      base_passes = 16382;
    end
    void'($value$plusargs("ready=%d", ready_mode));
    if (base_frames % 4 != 0 || 16'(4 * base_passes - base_frames) != 16'd0) begin
      $fatal(1, "preset %0d frames and %0d passes is no idle state", base_frames, base_passes);
    end

    // Case files
    // No beat or output word has all bits set, so that value marks the end of each list.
    for (int n = 0; n < MAX_WORDS; n++) begin
      beats[n] = '1;
      expect_words[n] = '1;
    end
    $readmemh({case_dir, "/stim.hex"}, beats);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    while (beat_total < MAX_BEATS && beats[beat_total] !== '1) begin
      beat_total++;
    end
    while (word_total < MAX_WORDS && expect_words[word_total] !== '1) begin
      word_total++;
    end
    case_frames = word_total / 134;
    case_passes = -1;
    file = $fopen({case_dir, "/counters.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no %s/counters.txt", case_dir);
    end
    while ($fscanf(file, "%h %h\n", counter_address, counter_value) == 2) begin
      if (counter_address == 'h050) begin
        case_passes = counter_value;
      end
      if (counter_address == 'h030 && counter_value != case_frames) begin
        $fatal(1, "FRAMES %0d in counters.txt, %0d frames in expect.hex", counter_value, case_frames);
      end
    end
    $fclose(file);
    if (beat_total == 0 || word_total == 0 || case_passes < 0) begin
      $fatal(1, "case %s is incomplete", case_dir);
    end

    // Reset, init, then the preset while the core is idle
    repeat (8) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    s_axi_aresetn = 1'b1;
    while (!(u_dut.sequencer_init_done && u_dut.normalizer_init_done)) begin
      @(posedge clk_core);
      if (cycle > 20000) begin
        $fatal(1, "init did not finish");
      end
    end
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    preset_counters();
    $display("preset F = S = K = O = %0d, P = C = %0d; %0d frames and %0d passes to run", base_frames, base_passes,
             case_frames, case_passes);

    // Beats with the case's own pacing
    for (int b = 0; b < beat_total; b++) begin
      repeat (int'(beats[b][31:24])) @(negedge clk_core);
      s_phase_tdata = beats[b][23:0];
      s_phase_tvalid = 1'b1;
      do begin
        @(posedge clk_core);
        if (cycle > TIMEOUT) begin
          $display("ERROR beat %0d of %0d not taken: F %0d S %0d K %0d P %0d O %0d", b, beat_total,
                   u_dut.frames_closed, u_dut.sweeps_done, u_dut.pairs_done, u_dut.passes_done, u_dut.outputs_done);
          $fatal(1, "FAIL time-out");
        end
      end while (!s_phase_tready);
      @(negedge clk_core);
      s_phase_tvalid = 1'b0;
    end

    // Last words and the last pass
    while ((words_seen < word_total || u_dut.passes_done != 16'(base_passes + case_passes)) && cycle < TIMEOUT) begin
      @(posedge clk_core);
    end
    repeat (50) @(posedge clk_core);
    if (words_seen != word_total) begin
      $display("ERROR %0d words, expected %0d", words_seen, word_total);
      errors++;
    end

    // Counters against the model's counts from frame 0, taken modulo 2^16 from the preset
    expect_counter("F", 32'(u_dut.frames_closed), {16'd0, 16'(base_frames + case_frames)});
    expect_counter("S", 32'(u_dut.sweeps_done), {16'd0, 16'(base_frames + case_frames)});
    expect_counter("O", 32'(u_dut.outputs_done), {16'd0, 16'(base_frames + case_frames)});
    expect_counter("K", 32'(u_dut.pairs_done), {16'd0, 16'(base_frames + case_frames)});
    expect_counter("P", 32'(u_dut.passes_done), {16'd0, 16'(base_passes + case_passes)});
    expect_counter("C", 32'(u_dut.u_normalizer.floor_index), {16'd0, 16'(base_passes + case_passes)});
    expect_counter("FRAMES", u_dut.u_regs.counters[0], 32'(case_frames));
    expect_counter("PASSES", u_dut.u_regs.counters[8], 32'(case_passes));
    $display("RESULT case=%s frames=%0d passes=%0d words=%0d cycles=%0d errors=%0d", case_dir, case_frames, case_passes,
             words_seen, cycle, errors);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

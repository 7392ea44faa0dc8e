// Unit testbench of cmd_project, fed by cmd_ingest, against the golden cases
`timescale 1ns / 1ps

module tb_cmd_project;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_ready = 1'b0;

  always #4.8828125 clk = !clk;

  logic [23:0]  s_phase_tdata = 24'd0;
  logic         s_phase_tvalid = 1'b0;
  logic         s_phase_tready;
  logic [3:0]   mean_shift = 4'd8;
  logic         clean_en = 1'b1;
  logic [2:0]   mode_count = 3'd6;
  logic [15:0]  sweeps_done = 16'd0;
  logic [15:0]  passes_done = 16'd0;
  logic [15:0]  outputs_done;
  logic         fit_caught_up;
  logic [15:0]  frames_closed;
  logic [127:0] rx_mask0;
  logic [127:0] rx_mask1;
  logic         set_clean_en0;
  logic         set_clean_en1;
  logic [2:0]   set_mode_count0;
  logic [2:0]   set_mode_count1;
  logic         fit_valid;
  logic [6:0]   fit_tone;
  logic [15:0]  fit_x;
  logic         fit_restart;
  logic         event_abandoned;
  logic         event_dropped;
  logic         event_duplicate;
  logic         event_mismatch;
  logic         event_wrapped;
  logic         varmean_0_en;
  logic [7:0]   varmean_0_addr;
  logic [31:0]  varmean_0_wdata;
  logic         varmean_1_en;
  logic [7:0]   varmean_1_addr;
  logic [31:0]  varmean_1_rdata;
  logic         frame_0_en;
  logic [7:0]   frame_0_addr;
  logic [31:0]  frame_0_wdata;
  logic         frame_1_en;
  logic [7:0]   frame_1_addr;
  logic [31:0]  frame_1_rdata;
  logic         mode_0_en;
  logic [7:0]   mode_0_addr;
  logic [95:0]  mode_0_rdata;
  logic [5:0]   mode_valid0 = 6'd0;
  logic [5:0]   mode_valid1 = 6'd0;
  logic [31:0]  m_clean_tdata;
  logic         m_clean_tvalid;
  logic         m_clean_tready = 1'b1;
  logic         busy;

  // Clock gate of the projection, enabled by its busy output when the bench asks for it
  bit   gate_on = 1'b0;
  logic gate_enable;
  logic project_clk;

  always_latch begin
    if (!clk) gate_enable = busy | !gate_on | !rst_n;
  end

  assign project_clk = clk & gate_enable;

  cmd_ingest u_ingest (
    .clk, .rst_n, .core_ready,
    .s_phase_tdata, .s_phase_tvalid, .s_phase_tready,
    .mean_shift, .forget_shift(4'd6), .dither_en(1'b1), .clean_en, .mode_count, .residual_floor(32'h0001_0000),
    .sweeps_done, .outputs_done, .fit_caught_up, .frames_closed, .rx_mask0, .rx_mask1,
    .set_forget_shift0(), .set_forget_shift1(), .set_dither_en0(), .set_dither_en1(),
    .set_clean_en0, .set_clean_en1, .set_mode_count0, .set_mode_count1, .set_floor1(),
    .fit_valid, .fit_tone, .fit_x, .fit_restart,
    .event_abandoned, .event_dropped, .event_duplicate, .event_mismatch, .status_reserved(), .clear_reserved(1'b0),
    .varmean_0_en, .varmean_0_we(), .varmean_0_wmask(), .varmean_0_addr, .varmean_0_wdata,
    .varmean_1_en, .varmean_1_addr, .varmean_1_rdata,
    .frame_0_en, .frame_0_we(), .frame_0_wmask(), .frame_0_addr, .frame_0_wdata
  );

  cmd_project u_project (
    .clk(project_clk), .rst_n,
    .fit_valid, .fit_tone, .fit_x, .fit_restart, .fit_caught_up,
    .rx_mask0, .rx_mask1, .set_clean_en0, .set_clean_en1, .set_mode_count0, .set_mode_count1,
    .passes_done, .mode_valid0, .mode_valid1, .outputs_done,
    .mode_0_en, .mode_0_addr, .mode_0_rdata,
    .frame_1_en, .frame_1_addr, .frame_1_rdata,
    .m_clean_tdata, .m_clean_tvalid, .m_clean_tready, .event_wrapped,
    .busy
  );

  // Bank models at the wrapper pins
  // A read samples the array at its issuing edge and appears two edges later. A write and a read of
  // one address at the same edge give unknown data.
  logic [31:0] varmean [256];
  logic [31:0] frame_buffer [256];
  logic [95:0] modes [256];
  logic [31:0] varmean_stage;
  logic [31:0] varmean_late;
  logic        varmean_stage_valid = 1'b0;
  logic        varmean_late_valid = 1'b0;
  logic [31:0] frame_stage;
  logic [31:0] frame_late;
  logic        frame_stage_valid = 1'b0;
  logic        frame_late_valid = 1'b0;
  logic [95:0] mode_stage;
  logic [95:0] mode_late;
  logic        mode_stage_valid = 1'b0;
  logic        mode_late_valid = 1'b0;

  initial begin
    for (int a = 0; a < 256; a++) begin
      varmean[a] = 32'd0;
      frame_buffer[a] = 32'h0000_5A00 | a;
    end
  end

  always @(posedge clk) begin
    varmean_stage_valid <= varmean_1_en;
    varmean_late_valid <= varmean_stage_valid;
    if (varmean_1_en) begin
      varmean_stage <= (varmean_0_en & (varmean_0_addr == varmean_1_addr)) ? 32'hxxxx_xxxx : varmean[varmean_1_addr];
    end
    varmean_late <= varmean_stage;
    if (varmean_late_valid) begin
      varmean_1_rdata <= varmean_late;
    end
    if (varmean_0_en) begin
      varmean[varmean_0_addr] <= varmean_0_wdata;
    end
    frame_stage_valid <= frame_1_en;
    frame_late_valid <= frame_stage_valid;
    if (frame_1_en) begin
      frame_stage <= (frame_0_en & (frame_0_addr == frame_1_addr)) ? 32'hxxxx_xxxx : frame_buffer[frame_1_addr];
    end
    frame_late <= frame_stage;
    if (frame_late_valid) begin
      frame_1_rdata <= frame_late;
    end
    if (frame_0_en) begin
      frame_buffer[frame_0_addr] <= frame_0_wdata;
    end
    mode_stage_valid <= mode_0_en;
    mode_late_valid <= mode_stage_valid;
    if (mode_0_en) begin
      mode_stage <= modes[mode_0_addr];
    end
    mode_late <= mode_stage;
    if (mode_late_valid) begin
      mode_0_rdata <= mode_late;
    end
  end

  // Case files
  string case_dir;
  int    beat_count = 0;
  int    beat_idle [4096];
  int    beat_start [4096];
  int    beat_tone [4096];
  int    beat_phase [4096];
  int    beat_mean_shift [4096];
  int    beat_clean [4096];
  int    beat_modes [4096];
  logic [31:0] expect_words [8192];
  int    word_total = 0;
  int    expect_frames;
  int    expect_dropped;
  int    expect_duplicates;
  int    expect_abandoned;
  int    expect_mismatches;
  int    expect_wrapped;

  task automatic load_case();
    int file;
    int fields;
    int values [7];
    logic [31:0] word;
    file = $fopen({case_dir, "/stim.txt"}, "r");
    if (file == 0) $fatal(1, "missing %s/stim.txt", case_dir);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d\n", values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
      if (fields == 7) begin
        beat_idle[beat_count] = values[0];
        beat_start[beat_count] = values[1];
        beat_tone[beat_count] = values[2];
        beat_phase[beat_count] = values[3];
        beat_mean_shift[beat_count] = values[4];
        beat_clean[beat_count] = values[5];
        beat_modes[beat_count] = values[6];
        beat_count++;
      end
    end
    $fclose(file);
    file = $fopen({case_dir, "/expect_words.hex"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h\n", word);
      if (fields == 1) begin
        expect_words[word_total] = word;
        word_total++;
      end
    end
    $fclose(file);
    $readmemh({case_dir, "/modes.hex"}, modes);
    file = $fopen({case_dir, "/flags.txt"}, "r");
    fields = $fscanf(file, "%d %d", values[0], values[1]);
    $fclose(file);
    mode_valid0 = 6'(values[0]);
    mode_valid1 = 6'(values[1]);
    file = $fopen({case_dir, "/expect_counts.txt"}, "r");
    fields = $fscanf(file, "%d %d %d %d %d %d", expect_frames, expect_dropped, expect_duplicates, expect_abandoned, expect_mismatches, expect_wrapped);
    $fclose(file);
  endtask

  // Sweeps and passes
  // Sweep m ends sweep_lag cycles after frame m closes. Pass p belongs to frames 4p to 4p + 3 and
  // ends pass_lag cycles after frame 4p + 3 closes. Its first user is frame 4p + 5, so with a long
  // lag the frames after 4p + 4 wait for it.
  int sweep_lag = 60;
  int pass_lag = 0;
  int ready_mode = 0;
  int cycle = 0;
  int fit_closes = 0;
  int close_cycle [256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fit_valid & (fit_tone == 7'd127)) begin
      close_cycle[fit_closes] <= cycle;
      fit_closes <= fit_closes + 1;
    end
    if ((sweeps_done < fit_closes) && (cycle >= close_cycle[sweeps_done] + sweep_lag)) begin
      sweeps_done <= sweeps_done + 16'd1;
    end
    if ((4 * 32'(passes_done) + 4 <= fit_closes) && (cycle >= close_cycle[4 * passes_done + 3] + pass_lag)) begin
      passes_done <= passes_done + 16'd1;
    end
  end

  // Output pacing
  always @(negedge clk) begin
    case (ready_mode)
      0: m_clean_tready = 1'b1;
      1: m_clean_tready = ($urandom_range(1) == 1);
      default: m_clean_tready = ((cycle % 700) < 400);
    endcase
  end

  // Checks
  int errors = 0;
  int words_seen = 0;
  int wrapped = 0;
  int dropped = 0;
  int duplicates = 0;
  int abandoned = 0;
  int mismatches = 0;
  int close_accepts = 0;
  int accept_cycle [256];
  int latency_max = 0;
  int latency_frames = 0;
  int frames_started = 0;
  int gated_cycles = 0;
  int stream_fits = 0;
  bit frame_open = 1'b0;
  bit held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      wrapped <= wrapped + int'(event_wrapped);
      dropped <= dropped + int'(event_dropped);
      duplicates <= duplicates + int'(event_duplicate);
      abandoned <= abandoned + int'(event_abandoned);
      mismatches <= mismatches + int'(event_mismatch);
      gated_cycles <= gated_cycles + int'(!gate_enable);
      stream_fits <= stream_fits + int'(fit_valid);
      if (s_phase_tvalid & s_phase_tready) begin
        // Once F frames have closed, a beat is taken only when O = F and 4P - F >= -1 - (F + 3) mod 4.
        if (int'(outputs_done) != close_accepts || 4 * int'(passes_done) - close_accepts < -1 - (close_accepts + 3) % 4) begin
          if (errors < 12) begin
            $display("ERROR beat taken with %0d frames closed, %0d sent and %0d passes", close_accepts, outputs_done, passes_done);
          end
          errors++;
        end
        if ((s_phase_tdata[23] || frame_open) && (s_phase_tdata[22:16] == 7'd127)) begin
          accept_cycle[close_accepts] <= cycle;
          close_accepts <= close_accepts + 1;
          frame_open <= 1'b0;
        end else begin
          frame_open <= s_phase_tdata[23] | frame_open;
        end
      end
      if (held_valid && (m_clean_tvalid !== 1'b1 || m_clean_tdata !== held_data)) begin
        $error("output word changed while stalled");
        errors++;
      end
      held_valid <= m_clean_tvalid & !m_clean_tready;
      held_data <= m_clean_tdata;
      if (m_clean_tvalid & m_clean_tready) begin
        if (words_seen >= word_total) begin
          $error("extra output word %h", m_clean_tdata);
          errors++;
        end else if (m_clean_tdata !== expect_words[words_seen]) begin
          if (errors < 12) begin
            $display("ERROR word %0d (frame %0d, index %0d) is %h, expected %h", words_seen, words_seen / 134, words_seen % 134,
                     m_clean_tdata, expect_words[words_seen]);
          end
          errors++;
        end
        if (m_clean_tdata[31]) begin
          if (cycle - accept_cycle[frames_started] > latency_max) latency_max = cycle - accept_cycle[frames_started];
          latency_frames++;
          frames_started <= frames_started + 1;
        end
        words_seen <= words_seen + 1;
      end
    end
  end

  // Stimulus
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/ingest/cases/burst";
    void'($value$plusargs("sweep_lag=%d", sweep_lag));
    void'($value$plusargs("pass_lag=%d", pass_lag));
    void'($value$plusargs("ready=%d", ready_mode));
    gate_on = $test$plusargs("gate");
    load_case();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (m_clean_tvalid !== 1'b0 || fit_caught_up === 1'bx || busy === 1'bx) begin
      $error("outputs unknown or active after reset");
      errors++;
    end
    core_ready <= 1'b1;
    // Beats change at the falling edge, and tready is sampled there before the accepting edge
    for (int b = 0; b < beat_count; b++) begin
      bit taken;
      @(negedge clk);
      s_phase_tvalid = 1'b0;
      repeat (beat_idle[b]) @(negedge clk);
      s_phase_tvalid = 1'b1;
      s_phase_tdata = {1'(beat_start[b]), 7'(beat_tone[b]), 16'(beat_phase[b])};
      mean_shift = 4'(beat_mean_shift[b]);
      clean_en = 1'(beat_clean[b]);
      mode_count = 3'(beat_modes[b]);
      do begin
        #1;
        taken = s_phase_tready;
        @(posedge clk);
        if (!taken) @(negedge clk);
      end while (!taken);
    end
    @(negedge clk);
    s_phase_tvalid = 1'b0;
    while (words_seen < word_total && cycle < 400000) @(posedge clk);
    repeat (50) @(posedge clk);
    if (words_seen != word_total) begin
      $error("%0d words, expected %0d", words_seen, word_total);
      errors++;
    end
    if (outputs_done != 16'(expect_frames) || frames_closed != 16'(expect_frames) || wrapped != expect_wrapped
        || dropped != expect_dropped || duplicates != expect_duplicates || abandoned != expect_abandoned || mismatches != expect_mismatches) begin
      $error("counts frames %0d/%0d wrapped %0d dropped %0d duplicates %0d abandoned %0d mismatches %0d, expected %0d %0d %0d %0d %0d %0d",
             frames_closed, outputs_done, wrapped, dropped, duplicates, abandoned, mismatches,
             expect_frames, expect_wrapped, expect_dropped, expect_duplicates, expect_abandoned, expect_mismatches);
      errors++;
    end
    if (ready_mode == 0 && latency_max > 16) begin
      $error("first word left %0d cycles after tone 127", latency_max);
      errors++;
    end
    if (busy !== 1'b0) begin
      $error("busy still asserted when idle");
      errors++;
    end
    $display("RESULT project case=%s ready=%0d pass_lag=%0d gate=%0d words=%0d frames=%0d latency_max=%0d stream_fits=%0d gated=%0d cycles=%0d errors=%0d",
             case_dir, ready_mode, pass_lag, gate_on, words_seen, latency_frames, latency_max, stream_fits, gated_cycles, cycle, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "timeout: %0d of %0d words", words_seen, word_total);
  end

endmodule

// Unit testbench of cmd_ingest against the golden cases
`timescale 1ns / 1ps

module tb_cmd_ingest;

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
  logic [15:0]  outputs_done = 16'd0;
  logic         fit_caught_up = 1'b1;
  logic [15:0]  frames_closed;
  logic [127:0] rx_mask0;
  logic [127:0] rx_mask1;
  logic         fit_valid;
  logic [6:0]   fit_tone;
  logic [15:0]  fit_x;
  logic         fit_restart;
  logic         event_abandoned;
  logic         event_dropped;
  logic         event_duplicate;
  logic         event_mismatch;
  logic         status_reserved;
  logic         varmean_0_en;
  logic         varmean_0_we;
  logic [3:0]   varmean_0_wmask;
  logic [7:0]   varmean_0_addr;
  logic [31:0]  varmean_0_wdata;
  logic         varmean_1_en;
  logic [7:0]   varmean_1_addr;
  logic [31:0]  varmean_1_rdata;
  logic         frame_0_en;
  logic         frame_0_we;
  logic [3:0]   frame_0_wmask;
  logic [7:0]   frame_0_addr;
  logic [31:0]  frame_0_wdata;

  cmd_ingest dut (
    .clk, .rst_n, .core_ready,
    .s_phase_tdata, .s_phase_tvalid, .s_phase_tready,
    .mean_shift, .forget_shift(4'd0), .dither_en(1'b1), .clean_en, .mode_count, .residual_floor(32'h1234_5678),
    .sweeps_done, .outputs_done, .fit_caught_up, .frames_closed, .rx_mask0, .rx_mask1,
    .set_forget_shift0(), .set_forget_shift1(), .set_dither_en0(), .set_dither_en1(),
    .set_clean_en0(), .set_clean_en1(), .set_mode_count0(), .set_mode_count1(), .set_floor1(),
    .fit_valid, .fit_tone, .fit_x, .fit_restart,
    .event_abandoned, .event_dropped, .event_duplicate, .event_mismatch, .status_reserved, .clear_reserved(1'b0),
    .varmean_0_en, .varmean_0_we, .varmean_0_wmask, .varmean_0_addr, .varmean_0_wdata,
    .varmean_1_en, .varmean_1_addr, .varmean_1_rdata,
    .frame_0_en, .frame_0_we, .frame_0_wmask, .frame_0_addr, .frame_0_wdata
  );

  // Bank models at the wrapper pins
  // A read samples the array at its issuing edge and appears two edges later. A write and a read of
  // one address at the same edge give unknown data.
  logic [31:0] varmean [256];
  logic [31:0] frame_buffer [256];
  logic [31:0] varmean_stage;
  logic [31:0] varmean_late;
  logic        varmean_stage_valid = 1'b0;
  logic        varmean_late_valid = 1'b0;

  initial begin
    for (int a = 0; a < 256; a++) begin
      varmean[a] = 32'd0;
      frame_buffer[a] = 32'hDEAD_0000 | a;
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
    if (varmean_0_en & varmean_0_we) begin
      varmean[varmean_0_addr] <= varmean_0_wdata;
    end
    if (frame_0_en & frame_0_we) begin
      frame_buffer[frame_0_addr] <= frame_0_wdata;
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
  int    store_count = 0;
  int    store_half [4096];
  int    store_tone [4096];
  int    store_x [4096];
  logic [31:0] expect_means [128];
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
    file = $fopen({case_dir, "/expect_stores.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", values[0], values[1], values[2]);
      if (fields == 3) begin
        store_half[store_count] = values[0];
        store_tone[store_count] = values[1];
        store_x[store_count] = values[2];
        store_count++;
      end
    end
    $fclose(file);
    $readmemh({case_dir, "/expect_means.hex"}, expect_means);
    file = $fopen({case_dir, "/expect_counts.txt"}, "r");
    fields = $fscanf(file, "%d %d %d %d %d %d", expect_frames, expect_dropped, expect_duplicates, expect_abandoned, expect_mismatches, expect_wrapped);
    $fclose(file);
  endtask

  // Downstream progress
  // Sweeps and outputs follow the closed frames after a delay. fit_caught_up falls as the
  // projection's does, on the second edge after a close reaches the fit stream, and rises
  // caught_gap cycles later, so both input holds are exercised.
  int sweep_lag = 40;
  int output_lag = 200;
  int caught_gap = 30;
  int cycle = 0;
  int fit_closes = 0;
  int close_cycle [64];
  int caught_wait = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fit_valid & (fit_tone == 7'd127)) begin
      close_cycle[fit_closes] <= cycle;
      fit_closes <= fit_closes + 1;
    end
    if ((sweeps_done < fit_closes) && (cycle >= close_cycle[sweeps_done] + sweep_lag)) begin
      sweeps_done <= sweeps_done + 16'd1;
    end
    if ((outputs_done < fit_closes) && (cycle >= close_cycle[outputs_done] + output_lag)) begin
      outputs_done <= outputs_done + 16'd1;
    end
    if (fit_valid & (fit_tone == 7'd127)) begin
      caught_wait <= caught_gap + 1;
    end else if (caught_wait != 0) begin
      caught_wait <= caught_wait - 1;
    end
    fit_caught_up <= (caught_wait == 0);
  end

  // Checks
  int errors = 0;
  int stores_seen = 0;
  int dropped = 0;
  int duplicates = 0;
  int abandoned = 0;
  int mismatches = 0;
  int closes_accepted = 0;
  int start_holds = 0;
  int close_holds = 0;
  int tone_holds = 0;
  bit frame_open = 1'b0;
  bit close_unseen = 1'b0;
  bit write_last = 1'b0;
  logic [6:0] write_tone_last;
  logic [15:0] write_x_last;

  always @(posedge clk) begin
    if (rst_n) begin
      dropped <= dropped + int'(event_dropped);
      duplicates <= duplicates + int'(event_duplicate);
      abandoned <= abandoned + int'(event_abandoned);
      mismatches <= mismatches + int'(event_mismatch);
      if (fit_valid !== write_last || (fit_valid && (write_tone_last !== fit_tone || write_x_last !== fit_x))) begin
        $error("fit stream differs from the last cycle's frame write");
        errors++;
      end
      write_last <= frame_0_en;
      write_tone_last <= frame_0_addr[6:0];
      write_x_last <= frame_0_wdata[15:0];
      if (frame_0_en) begin
        if (stores_seen >= store_count) begin
          $error("unexpected store of tone %0d", frame_0_addr[6:0]);
          errors++;
        end else if (frame_0_addr !== {1'(store_half[stores_seen]), 7'(store_tone[stores_seen])} || frame_0_wdata !== {16'd0, 16'(store_x[stores_seen])}) begin
          $error("store %0d: address %h data %h, expected half %0d tone %0d x %h", stores_seen, frame_0_addr, frame_0_wdata,
                 store_half[stores_seen], store_tone[stores_seen], 16'(store_x[stores_seen]));
          errors++;
        end
        stores_seen <= stores_seen + 1;
      end
      if (s_phase_tvalid & s_phase_tready) begin
        if (s_phase_tdata[23] && ((closes_accepted - sweeps_done > 1) || (closes_accepted - outputs_done > 1))) begin
          $error("frame start accepted into a busy half");
          errors++;
        end
        if (!fit_caught_up) begin
          $error("phase accepted before the fit caught up");
          errors++;
        end
        if (close_unseen) begin
          $error("phase accepted before the projection saw the last close");
          errors++;
        end
        if ((s_phase_tdata[23] || frame_open) && (s_phase_tdata[22:16] == 7'd127)) begin
          close_unseen <= 1'b1;
          closes_accepted <= closes_accepted + 1;
          frame_open <= 1'b0;
        end else begin
          frame_open <= s_phase_tdata[23] | frame_open;
        end
      end
      if (!fit_caught_up) begin
        close_unseen <= 1'b0;
      end
      if (s_phase_tvalid & !s_phase_tready) begin
        start_holds <= start_holds + int'(s_phase_tdata[23]);
        close_holds <= close_holds + int'(s_phase_tdata[22:16] == 7'd127);
        tone_holds <= tone_holds + int'(!s_phase_tdata[23] && s_phase_tdata[22:16] != 7'd127 && core_ready);
      end
      if (status_reserved !== 1'b0) begin
        $error("reserved status bit is not 0");
        errors++;
      end
    end
  end

  // tready comes from a register, so it never moves between clock edges when the beat changes
  logic ready_after_edge;

  always @(posedge clk) begin
    #0.5;
    ready_after_edge = s_phase_tready;
  end

  always @(negedge clk) begin
    #2;
    if (rst_n && s_phase_tready !== ready_after_edge) begin
      $error("s_phase_tready changed between clock edges");
      errors++;
    end
  end

  // Stimulus
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/ingest/cases/faults";
    void'($value$plusargs("sweep_lag=%d", sweep_lag));
    void'($value$plusargs("output_lag=%d", output_lag));
    void'($value$plusargs("caught_gap=%d", caught_gap));
    load_case();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (s_phase_tready !== 1'b0) begin
      $error("tready high before core_ready");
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
    repeat (30) @(posedge clk);
    for (int t = 0; t < 128; t++) begin
      if (varmean[t] !== expect_means[t]) begin
        $error("mean of tone %0d is %h, expected %h", t, varmean[t], expect_means[t]);
        errors++;
      end
    end
    if (stores_seen != store_count) begin
      $error("%0d stores, expected %0d", stores_seen, store_count);
      errors++;
    end
    if (frames_closed != 16'(expect_frames) || dropped != expect_dropped || duplicates != expect_duplicates
        || abandoned != expect_abandoned || mismatches != expect_mismatches) begin
      $error("counts frames %0d dropped %0d duplicates %0d abandoned %0d mismatches %0d, expected %0d %0d %0d %0d %0d",
             frames_closed, dropped, duplicates, abandoned, mismatches,
             expect_frames, expect_dropped, expect_duplicates, expect_abandoned, expect_mismatches);
      errors++;
    end
    $display("RESULT ingest case=%s beats=%0d stores=%0d frames=%0d start_holds=%0d close_holds=%0d tone_holds=%0d errors=%0d",
             case_dir, beat_count, stores_seen, frames_closed, start_holds, close_holds, tone_holds, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule

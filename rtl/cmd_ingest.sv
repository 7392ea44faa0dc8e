// Ingest accepts the phase stream, assembles frames by tone index and removes each tone's running mean.
// A phase runs through seven stages: the mean is read from the variance and mean bank, the mean-removed
// phase is written to the frame buffer and registered for the projection, and the updated mean is written back.
// The first stage is the input register: it takes the raw beat and classifies it there, so the
// stream's inputs reach only that register, the tone wait count and the s_phase_tready register.
// A phase whose tone is still in flight waits in the first stage until the earlier mean write can be
// read back, so the mean read needs no bypass.
module cmd_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  input  logic [23:0]  s_phase_tdata,
  input  logic         s_phase_tvalid,
  output logic         s_phase_tready,

  input  logic [3:0]   mean_shift,
  input  logic [3:0]   forget_shift,
  input  logic         dither_en,
  input  logic         clean_en,
  input  logic [2:0]   mode_count,
  input  logic [31:0]  residual_floor,

  input  logic [15:0]  sweeps_done,
  input  logic [15:0]  outputs_done,
  input  logic         fit_caught_up,
  output logic [15:0]  frames_closed,
  output logic         frame_closing,
  output logic [127:0] rx_mask0,
  output logic [127:0] rx_mask1,

  output logic [3:0]   set_forget_shift0,
  output logic [3:0]   set_forget_shift1,
  output logic         set_dither_en0,
  output logic         set_dither_en1,
  output logic         set_clean_en0,
  output logic         set_clean_en1,
  output logic [2:0]   set_mode_count0,
  output logic [2:0]   set_mode_count1,
  output logic [31:0]  set_floor1,

  output logic         fit_valid,
  output logic         fit_valid_next,
  output logic [6:0]   fit_tone,
  output logic [15:0]  fit_x,
  output logic         fit_restart,

  output logic         event_abandoned,
  output logic         event_dropped,
  output logic         event_duplicate,
  output logic         event_mismatch,
  output logic         status_reserved,
  input  logic         clear_reserved,

  output logic         varmean_0_en,
  output logic         varmean_0_we,
  output logic [3:0]   varmean_0_wmask,
  output logic [7:0]   varmean_0_addr,
  output logic [31:0]  varmean_0_wdata,
  output logic         varmean_1_en,
  output logic [7:0]   varmean_1_addr,
  input  logic [31:0]  varmean_1_rdata,

  output logic         frame_0_en,
  output logic         frame_0_we,
  output logic [3:0]   frame_0_wmask,
  output logic [7:0]   frame_0_addr,
  output logic [31:0]  frame_0_wdata
);

  // Pipeline registers
  logic        s1_valid;
  logic        s1_new;
  logic        s1_start;
  logic [6:0]  s1_tone;
  logic [15:0] s1_phase;

  logic        s2_valid;
  logic        s2_start;
  logic        s2_close;
  logic        s2_half;
  logic [6:0]  s2_tone;
  logic [15:0] s2_phase;
  logic [3:0]  s2_shift;

  logic        s3_valid;
  logic        s3_start;
  logic        s3_close;
  logic        s3_half;
  logic [6:0]  s3_tone;
  logic [15:0] s3_phase;
  logic [3:0]  s3_shift;

  logic        s4_valid;
  logic        s4_start;
  logic        s4_close;
  logic        s4_half;
  logic [6:0]  s4_tone;
  logic [15:0] s4_phase;
  logic [3:0]  s4_shift;

  logic        s5_valid;
  logic        s5_close;
  logic [6:0]  s5_tone;
  logic [15:0] s5_phase;
  logic [31:0] s5_mean;
  logic [3:0]  s5_shift;

  logic        s6_valid;
  logic        s6_close;
  logic [6:0]  s6_tone;
  logic [31:0] s6_mean;
  logic [31:0] s6_step;

  logic        s7_valid;
  logic [6:0]  s7_tone;
  logic [31:0] s7_mean;

  // Frame state
  logic        frame_open;
  logic [15:0] closes_accepted;
  logic [2:0]  wait_count;
  logic [7:0]  tone_count;
  logic [3:0]  set_mean_shift0;
  logic [3:0]  set_mean_shift1;

  // Input beat
  logic       in_start;
  logic [6:0] in_tone;
  logic       in_last;
  logic       in_frame;
  logic       accept;

  assign accept = s_phase_tvalid & s_phase_tready;

  // Stage 1 classification
  // The frame state and close count are those that the beat before left as it moved on, so a
  // beat that waits here keeps its class.
  logic s1_last;
  logic s1_in_frame;
  logic s1_abandon;
  logic s1_close;
  logic s1_half;
  logic s1_advance;
  logic open_after_s1;

  assign s1_last = &s1_tone;
  assign s1_in_frame = s1_start | frame_open;
  assign s1_abandon = s1_start & frame_open;
  assign s1_close = s1_in_frame & s1_last;
  assign s1_half = closes_accepted[0];
  assign s1_advance = s1_valid & (wait_count == 3'd0);
  assign open_after_s1 = s1_valid ? (s1_in_frame & !s1_last) : frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (s1_advance) begin
      frame_open <= s1_in_frame & !s1_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closes_accepted <= 16'd0;
    end else if (s1_advance & s1_close) begin
      closes_accepted <= closes_accepted + 16'd1;
    end
  end

  // Free half for the next frame
  // A close still in stage 1 holds the input anyway, so the count here is final for any start
  // that the ready register admits.
  logic [15:0] sweep_lead;
  logic [15:0] output_lead;
  logic        free_now;

  assign sweep_lead = closes_accepted - sweeps_done;
  assign output_lead = closes_accepted - outputs_done;
  assign free_now = (sweep_lead <= 16'd1) & (output_lead <= 16'd1);

  // Tone hazard at the port
  // An accepted phase whose tone is still in stages 1 to 6 waits in stage 1 until that
  // stage's mean write has been issued. The beat on offer is in a frame when it starts one or
  // finds the frame open after the beat in stage 1.
  logic [5:0] tone_match;
  logic [2:0] wait_start;

  assign in_start = s_phase_tdata[23];
  assign in_tone = s_phase_tdata[22:16];
  assign in_last = &in_tone;
  assign in_frame = in_start | open_after_s1;

  assign tone_match[0] = s1_valid & s1_in_frame & (s1_tone == in_tone);
  assign tone_match[1] = s2_valid & (s2_tone == in_tone);
  assign tone_match[2] = s3_valid & (s3_tone == in_tone);
  assign tone_match[3] = s4_valid & (s4_tone == in_tone);
  assign tone_match[4] = s5_valid & (s5_tone == in_tone);
  assign tone_match[5] = s6_valid & (s6_tone == in_tone);

  always_comb begin
    wait_start = 3'd0;
    for (int stage = 5; stage >= 0; stage--) begin
      if (tone_match[stage]) begin
        wait_start = 3'(6 - stage);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
    end else if (accept) begin
      wait_count <= in_frame ? wait_start : 3'd0;
    end else if (wait_count != 3'd0) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // Input ready
  // The register keeps the stream's inputs off the ready port, which has only part of a cycle
  // left after the outside budgets. Any beat can be tone 127, and a start on tone 127 closes at
  // once, so every beat waits until a close can be taken: the fit caught up, and no close still
  // on its way to the projection, which lowers fit_caught_up two cycles after a close enters
  // the fit register. A close taken now is not in stage 1 yet, so the register decodes tone 127
  // on the port itself, in or out of a frame. Without an open frame the next beat can also be a
  // start, which waits for a free half.
  logic close_in_flight;
  logic wait_over_next;
  logic close_ready_next;

  assign close_in_flight = (s1_valid & s1_close) | (s2_valid & s2_close) | (s3_valid & s3_close) | (s4_valid & s4_close) | (s5_valid & s5_close) | (s6_valid & s6_close);
  assign wait_over_next = accept ? (!in_frame | (tone_match == 6'd0)) : (wait_count <= 3'd1);
  assign close_ready_next = fit_caught_up & !close_in_flight & !(accept & in_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_phase_tready <= 1'b0;
    end else begin
      s_phase_tready <= core_ready & wait_over_next & close_ready_next & (open_after_s1 | free_now);
    end
  end

  // The projection lowers fit_caught_up only after a close reaches it, so a beat taken on the
  // strength of last cycle's flag still finds it high. A beat is taken only into a free stage 1.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || fit_caught_up);
      assert (!s_phase_tready || !s1_valid || s1_advance);
    end
  end

  // Settings capture at the frame's first phase
  // The capture is made on the edge after the start is accepted, from stage 1, whether or not
  // the start then waits there. A start that leaves stage 1 on that edge takes its mean shift
  // from the capture's input, since the set loads on the same edge.
  logic [3:0] mean_shift_used;
  logic [3:0] forget_shift_used;
  logic [2:0] mode_count_used;
  logic       capture;
  logic       capture0;
  logic       capture1;

  assign mean_shift_used = (mean_shift == 4'd0) ? 4'd1 : mean_shift;
  assign forget_shift_used = (forget_shift == 4'd0) ? 4'd1 : forget_shift;
  assign mode_count_used = (mode_count > 3'd6) ? 3'd6 : mode_count;
  assign capture = s1_new & s1_start;
  assign capture0 = capture & !s1_half;
  assign capture1 = capture & s1_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_mean_shift0 <= 4'd8;
      set_forget_shift0 <= 4'd6;
      set_dither_en0 <= 1'b1;
      set_clean_en0 <= 1'b1;
      set_mode_count0 <= 3'd6;
    end else if (capture0) begin
      set_mean_shift0 <= mean_shift_used;
      set_forget_shift0 <= forget_shift_used;
      set_dither_en0 <= dither_en;
      set_clean_en0 <= clean_en;
      set_mode_count0 <= mode_count_used;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_mean_shift1 <= 4'd8;
      set_forget_shift1 <= 4'd6;
      set_dither_en1 <= 1'b1;
      set_clean_en1 <= 1'b1;
      set_mode_count1 <= 3'd6;
      set_floor1 <= 32'h0001_0000;
    end else if (capture1) begin
      set_mean_shift1 <= mean_shift_used;
      set_forget_shift1 <= forget_shift_used;
      set_dither_en1 <= dither_en;
      set_clean_en1 <= clean_en;
      set_mode_count1 <= mode_count_used;
      set_floor1 <= residual_floor;
    end
  end

  // Stage 1: input register
  // Its data load whenever s_phase_tready is high, which the ready register allows only when
  // stage 1 is empty or moves on at that edge.
  logic        s1_mask_bit;
  logic        s1_duplicate;
  logic        s1_store;
  logic [7:0]  s1_expected;
  logic        s1_mismatch;
  logic [127:0] s1_tone_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_new <= 1'b0;
    end else begin
      s1_valid <= s_phase_tready ? s_phase_tvalid : (s1_valid & !s1_advance);
      s1_new <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (s_phase_tready) begin
      s1_start <= in_start;
      s1_tone <= in_tone;
      s1_phase <= s_phase_tdata[15:0];
    end
  end

  assign s1_mask_bit = s1_half ? rx_mask1[s1_tone] : rx_mask0[s1_tone];
  assign s1_duplicate = s1_in_frame & !s1_start & s1_mask_bit;
  assign s1_store = s1_in_frame & !s1_duplicate;
  assign s1_expected = s1_start ? 8'd0 : tone_count;
  assign s1_mismatch = s1_in_frame & ({1'b0, s1_tone} != s1_expected);
  assign s1_tone_bit = 128'd1 << s1_tone;

  // Received masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_mask0 <= 128'd0;
    end else if (s1_advance & s1_store & !s1_half) begin
      rx_mask0 <= (rx_mask0 & {128{!s1_start}}) | s1_tone_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_mask1 <= 128'd0;
    end else if (s1_advance & s1_store & s1_half) begin
      rx_mask1 <= (rx_mask1 & {128{!s1_start}}) | s1_tone_bit;
    end
  end

  // Phase count of the open frame
  // The count stops at 128, where every later phase is a mismatch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= 8'd0;
    end else if (s1_advance & s1_in_frame) begin
      tone_count <= s1_start ? 8'd1 : tone_count + {7'd0, !tone_count[7]};
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dropped <= 1'b0;
      event_abandoned <= 1'b0;
      event_duplicate <= 1'b0;
      event_mismatch <= 1'b0;
    end else begin
      event_dropped <= s1_advance & !s1_in_frame;
      event_abandoned <= s1_advance & s1_abandon;
      event_duplicate <= s1_advance & s1_duplicate;
      event_mismatch <= s1_advance & s1_mismatch;
    end
  end

  // Reserved status bit and its clear, for the tone-gap flag
  // Both ends are kit cells that synthesis keeps by name, so that the nets to and from the register
  // file are already routed and revision A1 rewires only inside ingest. The clear buffer's output
  // is open until then.
  logic clear_reserved_buffered;

  cmd_tie_low u_reserved_tie (
    .low (status_reserved)
  );

  cmd_spare_buffer u_clear_end (
    .value    (clear_reserved),
    .buffered (clear_reserved_buffered)
  );

  // Mean read
  // The read repeats while the phase waits in stage 1; only the last one is used.
  assign varmean_1_en = s1_valid & s1_in_frame;
  assign varmean_1_addr = {1'b0, s1_tone};

  // Stages 2 and 3: read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_advance & s1_store;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_start <= s1_start;
    s2_close <= s1_close;
    s2_half <= s1_half;
    s2_tone <= s1_tone;
    s2_phase <= s1_phase;
    if (capture) begin
      s2_shift <= mean_shift_used;
    end else begin
      s2_shift <= s1_half ? set_mean_shift1 : set_mean_shift0;
    end
    s3_start <= s2_start;
    s3_close <= s2_close;
    s3_half <= s2_half;
    s3_tone <= s2_tone;
    s3_phase <= s2_phase;
    s3_shift <= s2_shift;
    s4_start <= s3_start;
    s4_close <= s3_close;
    s4_half <= s3_half;
    s4_tone <= s3_tone;
    s4_phase <= s3_phase;
    s4_shift <= s3_shift;
  end

  // Stage 4: mean removal and frame write
  // The mean comes straight from the top's read register, so this stage keeps only the 16-bit
  // difference and a range test beside it, and the mean update's difference waits for stage 5.
  // The difference leaves the 16-bit range only when the phase and the mean differ in sign,
  // and then the comparison of their low 15 bits decides it, which is the carry into bit 15.
  // The carries come from a prefix tree whose nodes are kept nets. Synthesis otherwise builds a
  // ripple chain of full adders here, since its estimate shows slack, and the routed wires to the
  // fit register and the frame bank then take that slack and more.
  logic [15:0]      mean_high;
  logic [15:0]      mean_inverted;
  logic [15:0]      half_sum;
  (* keep *) logic [14:1] bit_generate;
  (* keep *) logic [14:0] bit_propagate;
  logic [4:0][14:0] carry_generate;
  logic [4:0][14:0] carry_propagate;
  logic [15:0]      carry;
  logic [15:0]      centered;
  logic             mean_low_greater;
  logic             above_range;
  logic             below_range;
  logic [15:0]      centered_sat;

  assign mean_high = varmean_1_rdata[31:16];
  assign mean_inverted = ~mean_high;
  assign half_sum = s4_phase ^ mean_inverted;

  // Carry tree over bits 0 to 14
  // The subtraction's carry-in of 1 makes bit 0 generate wherever it propagates. A group's
  // propagate is kept only where a later level reads it.
  assign bit_generate = s4_phase[14:1] & mean_inverted[14:1];
  assign bit_propagate = s4_phase[14:0] | mean_inverted[14:0];
  assign carry_generate[0] = {bit_generate, bit_propagate[0]};
  assign carry_propagate[0] = bit_propagate;

  for (genvar level = 0; level < 4; level++) begin : g_carry_level
    for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_bit
      if (bit_index & (1 << level)) begin : g_combine
        localparam int LOWER = ((bit_index >> level) << level) - 1;

        (* keep *) logic group_generate;

        assign group_generate = carry_generate[level][bit_index] | (carry_propagate[level][bit_index] & carry_generate[level][LOWER]);
        assign carry_generate[level + 1][bit_index] = group_generate;

        if (level < 3 && (bit_index >> (level + 1)) != 0) begin : g_read_propagate
          (* keep *) logic group_propagate;

          assign group_propagate = carry_propagate[level][bit_index] & carry_propagate[level][LOWER];
          assign carry_propagate[level + 1][bit_index] = group_propagate;
        end else begin : g_unread_propagate
          assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index] & carry_propagate[level][LOWER];
        end
      end else begin : g_pass
        assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index];
        assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index];
      end
    end
  end

  assign carry = {carry_generate[4][14:0], 1'b1};
  assign centered = half_sum ^ carry;
  assign mean_low_greater = !carry[15];
  assign above_range = !s4_phase[15] & mean_high[15] & !mean_low_greater;
  assign below_range = s4_phase[15] & !mean_high[15] & mean_low_greater;

  always_comb begin
    if (above_range) begin
      centered_sat = 16'h7FFF;
    end else if (below_range) begin
      centered_sat = 16'h8000;
    end else begin
      centered_sat = centered;
    end
  end

  assign frame_0_en = s4_valid;
  assign frame_0_we = 1'b1;
  assign frame_0_wmask = 4'hF;
  assign frame_0_addr = {s4_half, s4_tone};
  assign frame_0_wdata = {16'd0, centered_sat};

  // Fit stream register
  // The projection sits across the die, so the stream leaves from flops here rather than from
  // the mean removal. The fit therefore runs one cycle behind the frame write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_restart <= 1'b0;
    end else begin
      fit_valid <= s4_valid;
      fit_restart <= s4_valid & s4_start;
    end
  end

  always_ff @(posedge clk) begin
    fit_tone <= s4_tone;
    fit_x <= centered_sat;
  end

  // The next cycle's fit_valid and frame count, for the clock enables of their readers
  assign fit_valid_next = s4_valid;
  assign frame_closing = s4_valid & s4_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_closed <= 16'd0;
    end else if (s4_valid & s4_close) begin
      frames_closed <= frames_closed + 16'd1;
    end
  end

  // Stage 5: mean difference and shift
  logic [32:0] difference;
  logic [32:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_close <= s4_close;
    s5_tone <= s4_tone;
    s5_phase <= s4_phase;
    s5_mean <= varmean_1_rdata;
    s5_shift <= s4_shift;
  end

  assign difference = {s5_phase[15], s5_phase, 16'd0} - {s5_mean[31], s5_mean};
  assign step = $signed(difference) >>> s5_shift;

  always_ff @(posedge clk) begin
    s6_close <= s5_close;
    s6_tone <= s5_tone;
    s6_mean <= s5_mean;
    s6_step <= step[31:0];
  end

  // Stage 6: add
  always_ff @(posedge clk) begin
    s7_tone <= s6_tone;
    s7_mean <= s6_mean + s6_step;
  end

  // Stage 7: mean write
  assign varmean_0_en = s7_valid;
  assign varmean_0_we = 1'b1;
  assign varmean_0_wmask = 4'hF;
  assign varmean_0_addr = {1'b0, s7_tone};
  assign varmean_0_wdata = s7_mean;

endmodule

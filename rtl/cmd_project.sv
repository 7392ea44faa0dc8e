// The projection fits six amplitudes to each frame and sends the cleaned frame on the output stream.
// Ingest takes a frame's phases only while the fit is caught up (modes complete, previous frame
// sent), so each phase is fitted from the ingest stream in the cycle it is written. Once the frame
// closes, its amplitudes serve the output, which reads the 128 phases back and queues the cleaned
// words behind a credit count, so long back-pressure stops the reads and nothing else. The words
// leave through a two-entry buffer whose data registers load only on enables from registers.
module cmd_project (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fit_valid,
  input  logic [6:0]   fit_tone,
  input  logic [15:0]  fit_x,
  input  logic         fit_restart,
  output logic         fit_caught_up,

  input  logic [127:0] rx_mask0,
  input  logic [127:0] rx_mask1,
  input  logic         set_clean_en0,
  input  logic         set_clean_en1,
  input  logic [2:0]   set_mode_count0,
  input  logic [2:0]   set_mode_count1,
  input  logic [15:0]  passes_done,
  input  logic [5:0]   mode_valid0,
  input  logic [5:0]   mode_valid1,
  output logic [15:0]  outputs_done,
  output logic         outputs_counting,

  output logic         mode_0_en,
  output logic [7:0]   mode_0_addr,
  input  logic [95:0]  mode_0_rdata,

  output logic         frame_1_en,
  output logic [7:0]   frame_1_addr,
  input  logic [31:0]  frame_1_rdata,

  output logic [31:0]  m_clean_tdata,
  output logic         m_clean_tvalid,
  input  logic         m_clean_tready,
  output logic         event_wrapped,

  output logic         busy
);

  localparam int MODES = 6;
  localparam int QUEUE_DEPTH = 10;
  localparam logic [38:0] ROUND = 39'd16384;

  // Fit state
  logic         closing;
  logic [15:0]  fit_number;
  logic         fit_mode_half;
  logic         modes_ready;

  // Output state
  logic         out_active;
  logic         out_claimed;
  logic         out_half;
  logic         out_mode_half;
  logic [7:0]   issue_count;
  logic [3:0]   credits_used;
  logic [7:0]   word_count;
  logic         frame_counted;
  logic         words_formatted;
  logic         queue_filled;
  logic [31:0]  word_format;

  // Output buffer
  logic [31:0]  entry_word0;
  logic [31:0]  entry_word1;
  logic         entry_last0;
  logic         entry_last1;
  logic         entry_full0;
  logic         entry_full1;
  logic         write_select;
  logic         read_select;
  logic [3:0]   byte_select;

  // Read pipeline: two stages of read latency, then the data register beside the projection
  logic         p1_fit;
  logic         p1_out;
  logic         p1_missing;
  logic [15:0]  p1_x;
  logic         p2_fit;
  logic         p2_out;
  logic         p2_missing;
  logic [15:0]  p2_x;
  logic         p3_fit;
  logic         p3_out;
  logic         p3_missing;
  logic [15:0]  p3_x;
  logic         p4_fit;
  logic         p4_out;
  logic         p4_missing;
  logic [15:0]  p4_x;
  logic [95:0]  mode_data;
  logic [15:0]  frame_data;

  // Arithmetic pipeline
  logic         m_fit;
  logic         m_out;
  logic         m_missing;
  logic [15:0]  m_x;
  logic [32:0]  m_low [MODES];
  logic [30:0]  m_high [MODES];
  logic         q_out;
  logic         q_missing;
  logic [15:0]  q_x;
  logic [23:0]  q_term [MODES];
  logic         u_out;
  logic         u_missing;
  logic [15:0]  u_x;
  logic [24:0]  u_pair [3];

  // Amplitude accumulators, and the flags of the frame being sent
  logic [38:0]  accumulator [MODES];
  logic [5:0]   amplitude_valid;
  logic [5:0]   amplitude_clean;

  // Output queue, head at entry 0
  logic [25:0]  queue_value [QUEUE_DEPTH];
  logic         queue_missing [QUEUE_DEPTH];
  logic [3:0]   queue_count;

  // Mode readiness
  // A pass spans four frames. Frame m needs pass (m + 3) / 4 - 2, rounded down, and reads it from
  // mode half ((m + 3) / 4) mod 2, bit 2 of m + 3. The condition passes_done >= (m + 3) / 4 - 1
  // is taken as 4 passes_done - m >= -1 - ((m + 3) mod 4), so that both counters are compared at
  // one scale and the difference stays exact through their wrap. The flag is registered against
  // the next fit number, so it is at worst one cycle late when passes_done moves.
  logic [15:0]  fit_number_next;
  logic [15:0]  fit_number_ahead;
  logic [1:0]   fit_residue;
  logic [15:0]  mode_lead;

  assign fit_number_ahead = fit_number_next + 16'd3;
  assign fit_residue = fit_number_next[1:0] + 2'd3;
  assign mode_lead = {passes_done[13:0], 2'b00} - fit_number_next + 16'd1 + {14'd0, fit_residue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modes_ready <= 1'b0;
    end else begin
      modes_ready <= !mode_lead[15];
    end
  end

  // Port requests and frame end
  logic         out_start;
  logic         out_issue;
  logic [6:0]   out_tone;
  logic         out_issue_half;
  logic         out_issue_mode_half;
  logic         stream_close;
  logic         fit_half;
  logic         fit_drained;
  logic         fit_late_drained;
  logic         finish;
  logic         flush;
  logic         issue_missing;

  assign fit_half = fit_number[0];
  assign fit_late_drained = !p1_fit;
  assign fit_drained = fit_late_drained & !p2_fit & !p3_fit & !p4_fit & !m_fit;
  assign out_start = closing & !out_active & fit_late_drained;
  assign finish = closing & fit_drained & (out_claimed | out_start);
  assign out_issue = (out_start | (out_active & !issue_count[7])) & (credits_used != 4'(QUEUE_DEPTH));
  assign out_tone = out_active ? issue_count[6:0] : 7'd0;
  assign out_issue_half = out_active ? out_half : fit_half;
  assign out_issue_mode_half = out_active ? out_mode_half : fit_mode_half;
  assign issue_missing = out_issue_half ? !rx_mask1[out_tone] : !rx_mask0[out_tone];

  assign stream_close = fit_valid & (fit_tone == 7'd127);
  assign flush = fit_restart;

  assign mode_0_en = out_issue | fit_valid;
  assign mode_0_addr = out_issue ? {out_issue_mode_half, out_tone} : {fit_mode_half, fit_tone};
  assign frame_1_en = out_issue;
  assign frame_1_addr = {out_issue_half, out_tone};

  // Fit frame state
  assign fit_number_next = fit_number + {15'd0, finish};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      fit_number <= 16'd0;
      fit_mode_half <= 1'b0;
    end else begin
      closing <= (closing & !finish) | stream_close;
      fit_number <= fit_number_next;
      fit_mode_half <= fit_number_ahead[2];
    end
  end

  // Every phase finds the modes complete and the mode port free, because ingest takes a phase
  // only while fit_caught_up is high, and the flag falls only after a close.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fit_valid || (!closing & modes_ready & !out_issue));
    end
  end

  // Caught up: the modes of the next close are complete and the previous frame has been sent, so a
  // close accepted now is fitted from the stream and its output can start at once
  logic caught_up_next;

  assign caught_up_next = !closing & modes_ready & (outputs_done == fit_number) & !out_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_caught_up <= 1'b0;
    end else begin
      fit_caught_up <= caught_up_next;
    end
  end

  // Read latency stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_fit <= 1'b0;
      p1_out <= 1'b0;
      p2_fit <= 1'b0;
      p2_out <= 1'b0;
      p3_fit <= 1'b0;
      p3_out <= 1'b0;
      p4_fit <= 1'b0;
      p4_out <= 1'b0;
      m_fit <= 1'b0;
      m_out <= 1'b0;
      q_out <= 1'b0;
      u_out <= 1'b0;
    end else begin
      p1_fit <= fit_valid;
      p1_out <= out_issue;
      p2_fit <= p1_fit & !flush;
      p2_out <= p1_out;
      p3_fit <= p2_fit & !flush;
      p3_out <= p2_out;
      p4_fit <= p3_fit & !flush;
      p4_out <= p3_out;
      m_fit <= p4_fit & !flush;
      m_out <= p4_out;
      q_out <= m_out;
      u_out <= q_out;
    end
  end

  always_ff @(posedge clk) begin
    p1_missing <= issue_missing;
    p1_x <= fit_x;
    p2_missing <= p1_missing;
    p2_x <= p1_x;
    p3_missing <= p2_missing;
    p3_x <= p2_x;
    p4_missing <= p3_missing;
    p4_x <= p3_x;
  end

  // The frame buffer is about 2 mm away, so both read results are registered on arrival
  always_ff @(posedge clk) begin
    if (p3_fit | p3_out) begin
      mode_data <= mode_0_rdata;
    end
    if (p3_out) begin
      frame_data <= frame_1_rdata[15:0];
    end
  end

  // Data stage: partial products
  // Each 24 x 16 product is split on the mode's byte boundary and finished in the next stage.
  logic [15:0] out_sample;
  logic [23:0] multiplicand [MODES];
  logic [15:0] mode_value [MODES];

  assign out_sample = p4_missing ? 16'd0 : frame_data;

  always_comb begin
    for (int k = 0; k < MODES; k++) begin
      mode_value[k] = mode_data[16 * k +: 16];
      if (p4_out) begin
        multiplicand[k] = amplitude_clean[k] ? accumulator[k][38:15] : 24'd0;
      end else begin
        multiplicand[k] = {{8{p4_x[15]}}, p4_x};
      end
    end
  end

  always_ff @(posedge clk) begin
    m_missing <= p4_missing;
    m_x <= out_sample;
    for (int k = 0; k < MODES; k++) begin
      m_low[k] <= 33'($signed(multiplicand[k]) * $signed({1'b0, mode_value[k][7:0]}));
      m_high[k] <= 31'($signed(multiplicand[k]) * $signed(mode_value[k][15:8]));
    end
  end

  // Product stage: accumulate a fit term or round an output term
  // The accumulators start at 2^14, so an amplitude is its accumulator shifted right by 15.
  // A sum of 128 products of two 16-bit values stays within 2^37, so the 24-bit amplitude
  // never saturates.
  logic [38:0] product_sum [MODES];

  always_comb begin
    for (int k = 0; k < MODES; k++) begin
      product_sum[k] = 39'($signed(m_low[k])) + {m_high[k], 8'd0} + (m_fit ? accumulator[k] : ROUND);
    end
  end

  // Every frame opens with a restart, which comes only after the previous frame has been sent,
  // so one set serves both the fit and the output.
  always_ff @(posedge clk) begin
    for (int k = 0; k < MODES; k++) begin
      if (flush) begin
        accumulator[k] <= ROUND;
      end else if (m_fit) begin
        accumulator[k] <= product_sum[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    q_missing <= m_missing;
    q_x <= m_x;
    for (int k = 0; k < MODES; k++) begin
      q_term[k] <= product_sum[k][38:15];
    end
  end

  // Pair sums
  always_ff @(posedge clk) begin
    u_missing <= q_missing;
    u_x <= q_x;
    for (int pair = 0; pair < 3; pair++) begin
      u_pair[pair] <= 25'($signed(q_term[2 * pair])) + 25'($signed(q_term[2 * pair + 1]));
    end
  end

  // Cleaned phase at full width
  logic [25:0] cleaned;

  assign cleaned = 26'($signed(u_x)) - 26'($signed(u_pair[0])) - 26'($signed(u_pair[1])) - 26'($signed(u_pair[2]));

  // Flags of the frame being sent
  logic [5:0] start_valid;
  logic       start_clean_en;
  logic [2:0] start_mode_count;

  assign start_valid = fit_mode_half ? mode_valid1 : mode_valid0;
  assign start_clean_en = fit_half ? set_clean_en1 : set_clean_en0;
  assign start_mode_count = fit_half ? set_mode_count1 : set_mode_count0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_valid <= 6'd0;
      amplitude_clean <= 6'd0;
    end else if (out_start) begin
      amplitude_valid <= start_valid;
      for (int k = 0; k < MODES; k++) begin
        amplitude_clean[k] <= start_valid[k] & start_clean_en & (3'(k) < start_mode_count);
      end
    end
  end

  // Output control
  // A word is formatted into the entry at the write select while that entry is empty, judged
  // from registers only, so the enables of the queue and of both data entries never see
  // m_clean_tready. An entry that a transfer frees takes a word one cycle later.
  logic word_load;
  logic word_is_phase;
  logic queue_pop;
  logic entry_free;
  logic transfer;
  logic out_last;
  logic frame_sent;

  assign entry_free = write_select ? !entry_full1 : !entry_full0;
  assign word_is_phase = !word_count[7];
  assign word_load = out_active & entry_free & !words_formatted & (word_is_phase ? queue_filled : 1'b1);
  assign queue_pop = word_load & word_is_phase;
  assign transfer = m_clean_tvalid & m_clean_tready;
  assign out_last = read_select ? entry_last1 : entry_last0;
  assign frame_sent = transfer & out_last;

  // The frame end is taken from the registered frame_sent, so m_clean_tready stops at that flag
  // and outputs_done, out_active and the word count move one cycle after the last word. Every
  // reader of them only waits on them, so the cycle costs nothing.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_claimed <= 1'b0;
      out_half <= 1'b0;
      out_mode_half <= 1'b0;
      issue_count <= 8'd0;
      credits_used <= 4'd0;
      frame_counted <= 1'b0;
      outputs_done <= 16'd0;
    end else begin
      if (out_start) begin
        out_active <= 1'b1;
        out_half <= fit_half;
        out_mode_half <= fit_mode_half;
      end else if (frame_counted) begin
        out_active <= 1'b0;
      end
      out_claimed <= (out_claimed | out_start) & !finish;
      if (out_start) begin
        issue_count <= {7'd0, out_issue};
      end else if (out_issue) begin
        issue_count <= issue_count + 8'd1;
      end
      credits_used <= credits_used + {3'd0, out_issue} - {3'd0, queue_pop};
      frame_counted <= frame_sent;
      if (frame_counted) begin
        outputs_done <= outputs_done + 16'd1;
      end
    end
  end

  assign outputs_counting = frame_counted;

  // Output queue
  logic [3:0] queue_write;

  assign queue_write = queue_count - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (u_out & (queue_write == 4'(entry))) begin
        queue_value[entry] <= cleaned;
        queue_missing[entry] <= u_missing;
      end else if (queue_pop & (entry < QUEUE_DEPTH - 1)) begin
        queue_value[entry] <= queue_value[(entry + 1) % QUEUE_DEPTH];
        queue_missing[entry] <= queue_missing[(entry + 1) % QUEUE_DEPTH];
      end
    end
  end

  logic [3:0] queue_count_next;

  assign queue_count_next = queue_write + {3'd0, u_out};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      queue_filled <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_filled <= queue_count_next != 4'd0;
    end
  end

  // Output word
  // The range check is taken from the registered full-width value, so a saturating stage can be
  // placed in front of the output entries with most of the cycle left.
  logic        out_of_range;
  logic [15:0] phase_field;
  logic [31:0] phase_word;

  assign out_of_range = queue_value[0][25:15] != {11{queue_value[0][15]}};
  assign phase_field = queue_missing[0] ? 16'd0 : queue_value[0][15:0];
  assign phase_word = {word_format[31:17], queue_missing[0], phase_field};

  logic [31:0] next_word;
  logic        next_last;

  assign next_word = word_is_phase ? phase_word : word_format;
  assign next_last = word_count == 8'd133;

  // Word format
  // Every field that the word count selects is formatted one cycle ahead from the next count,
  // and the load's compares of the word and queue counts are registered too, so each entry bit
  // is one select behind registers. A phase word's low 17 bits are left 0 here and come from the
  // queue head.
  logic [7:0]  word_count_next;
  logic [2:0]  amplitude_index;
  logic        amplitude_flag;
  logic [23:0] amplitude;
  logic [31:0] header_word;
  logic [31:0] amplitude_word;

  always_comb begin
    if (frame_counted) begin
      word_count_next = 8'd0;
    end else if (word_load) begin
      word_count_next = word_count + 8'd1;
    end else begin
      word_count_next = word_count;
    end
  end

  assign amplitude_index = word_count_next[2:0];

  always_comb begin
    amplitude_flag = 1'b0;
    amplitude = 24'd0;
    for (int k = 0; k < MODES; k++) begin
      if (amplitude_index == 3'(k)) begin
        amplitude_flag = amplitude_valid[k];
        amplitude = amplitude_valid[k] ? accumulator[k][38:15] : 24'd0;
      end
    end
  end

  assign header_word = {(word_count_next[6:0] == 7'd0), 1'b0, word_count_next[6:0], 23'd0};
  assign amplitude_word = {2'b01, amplitude_index, amplitude_flag, 2'b00, amplitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 8'd0;
      words_formatted <= 1'b0;
      word_format <= 32'h8000_0000;
      event_wrapped <= 1'b0;
    end else begin
      word_count <= word_count_next;
      words_formatted <= word_count_next == 8'd134;
      word_format <= word_count_next[7] ? amplitude_word : header_word;
      event_wrapped <= queue_pop & out_of_range;
    end
  end

  // An amplitude word is formatted from the accumulators and valid flags of the cycle before it
  // is loaded, so neither may change once the next word is an amplitude word.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!word_count_next[7] || !(flush | m_fit | out_start));
      assert (words_formatted == (word_count == 8'd134));
      assert (queue_filled == (queue_count != 4'd0));
    end
  end

  // Output buffer
  // Both entries share the formatted word as D input, where revision A1 puts its saturation.
  // m_clean_tready reaches only the full flags, the read selects and frame_sent.
  logic load0;
  logic load1;

  assign load0 = word_load & !write_select;
  assign load1 = word_load & write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_word0 <= 32'd0;
      entry_last0 <= 1'b0;
    end else if (load0) begin
      entry_word0 <= next_word;
      entry_last0 <= next_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_word1 <= 32'd0;
      entry_last1 <= 1'b0;
    end else if (load1) begin
      entry_word1 <= next_word;
      entry_last1 <= next_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full0 <= 1'b0;
      entry_full1 <= 1'b0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      entry_full0 <= load0 | (entry_full0 & !(transfer & !read_select));
      entry_full1 <= load1 | (entry_full1 & !(transfer & read_select));
      write_select <= write_select ^ word_load;
      read_select <= read_select ^ transfer;
    end
  end

  // The read select is copied once for each byte of tdata. With one flop on all 33 selects,
  // synthesis estimated the path to the pins 0.14 ns past the output budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_select <= 4'd0;
    end else begin
      byte_select <= {4{read_select ^ transfer}};
    end
  end

  assign m_clean_tvalid = read_select ? entry_full1 : entry_full0;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_output_byte
    assign m_clean_tdata[8 * byte_index +: 8] = byte_select[byte_index] ? entry_word1[8 * byte_index +: 8] : entry_word0[8 * byte_index +: 8];
  end

  // Each entry is written only while empty and read in the order written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!word_load || !(write_select ? entry_full1 : entry_full0));
      assert ((entry_full0 & entry_full1) || !(entry_full0 | entry_full1) || (read_select != write_select));
      assert (byte_select == {4{read_select}});
    end
  end

  // Clock enable
  logic pipeline_busy;

  assign pipeline_busy = p1_fit | p1_out | p2_fit | p2_out | p3_fit | p3_out | p4_fit | p4_out | m_fit | m_out | q_out | u_out;
  assign busy = fit_valid | fit_restart | closing | pipeline_busy | out_active | frame_counted | entry_full0 | entry_full1 | event_wrapped | (caught_up_next != fit_caught_up) | (modes_ready == mode_lead[15]);

endmodule

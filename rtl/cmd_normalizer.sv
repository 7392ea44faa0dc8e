// Gram-Schmidt normalizer and owner of the mode halves. After reset it writes the unit-vector modes into both
// halves, then for each pass it orthonormalizes the six Y columns of the pass's half in place, in seven streaming
// sweeps over the tones: sweep s finishes column s-1 and forwards its new entries to the dot products of column s.
// The square root and reciprocal of each residual are found between sweeps, and the q writes ride behind the
// projection on port 0, so the tone issue stalls when the write queue fills.
module cmd_normalizer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] pairs_done,
  input  logic [15:0] sweeps_done,
  input  logic [31:0] set_floor1,

  output logic [15:0] passes_done,
  output logic [5:0]  mode_valid0,
  output logic [5:0]  mode_valid1,
  output logic        event_rejected,
  output logic        init_done,
  output logic        busy,

  output logic        mode0_port0_en,
  output logic        mode0_port0_we,
  output logic [3:0]  mode0_port0_wmask,
  output logic [7:0]  mode0_port0_addr,
  output logic [31:0] mode0_port0_wdata,
  input  logic        mode0_port0_gnt,
  output logic        mode0_port1_en,
  output logic [7:0]  mode0_port1_addr,
  input  logic [31:0] mode0_port1_rdata,

  output logic        mode1_port0_en,
  output logic        mode1_port0_we,
  output logic [3:0]  mode1_port0_wmask,
  output logic [7:0]  mode1_port0_addr,
  output logic [31:0] mode1_port0_wdata,
  input  logic        mode1_port0_gnt,
  output logic        mode1_port1_en,
  output logic [7:0]  mode1_port1_addr,
  input  logic [31:0] mode1_port1_rdata,

  output logic        mode2_port0_en,
  output logic        mode2_port0_we,
  output logic [3:0]  mode2_port0_wmask,
  output logic [7:0]  mode2_port0_addr,
  output logic [31:0] mode2_port0_wdata,
  input  logic        mode2_port0_gnt,
  output logic        mode2_port1_en,
  output logic [7:0]  mode2_port1_addr,
  input  logic [31:0] mode2_port1_rdata
);

  localparam int QUEUE_DEPTH = 16;
  localparam int LAST_STAGE = 15;
  localparam logic signed [15:0] RESTART = 16'sd2896;
  localparam logic signed [37:0] MODE_MAX = 38'sd32767;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    SWEEP,
    PROJECT,
    SQUARE,
    CHECK,
    ROOT,
    RECIPROCAL,
    FINISH
  } state_t;

  state_t state;

  logic [7:0]  init_address;
  logic        init_grant;
  logic [15:0] floor_index;
  logic signed [15:0] floors_behind;
  logic signed [15:0] pairs_ahead;
  logic signed [15:0] floors_ahead;
  logic [31:0] floor_pending;
  logic [31:0] floor_active;
  logic        floor_capture;
  logic        pass_start;

  logic [2:0]  sweep;
  logic        a_active;
  logic        b_active;
  logic [2:0]  b_column;
  logic [1:0]  b_bank;
  logic [5:0]  valid;
  logic [7:0]  valid_wide;
  logic        column_valid;

  logic [7:0]  issue_tone;
  logic        issue;
  logic [4:0]  outstanding;
  logic [6:0]  write_tone;
  logic        write_request;
  logic        write_grant;
  logic        write_done;
  logic        sweep_done;

  logic [15:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_push;

  logic [LAST_STAGE:1] tone_valid;
  logic [8:4]  square_low;
  logic [8:4]  square_high;
  logic        inject_low;
  logic        inject_high;
  logic        inject_step;

  logic signed [15:0] column [6];
  logic signed [15:0] column_b;
  logic signed [15:0] column_a;
  logic signed [15:0] operand_q [5];
  logic signed [15:0] operand_y_a;
  logic signed [15:0] operand_y_b;
  logic signed [15:0] y_a_delay [5:13];
  logic signed [15:0] y_b_delay [5:6];

  logic signed [22:0] r [5];
  logic signed [38:0] b_product [5];
  logic signed [31:0] a_product [5];
  logic signed [31:0] square_product;
  logic signed [31:0] forward_product;
  logic signed [38:0] dot [5];
  logic signed [38:0] norm_square;
  logic signed [38:0] rounded_dot [5];
  logic        forward_enable;
  logic        immediate_enable;

  logic signed [40:0] sum_a;
  logic signed [40:0] sum_b;
  logic signed [40:0] sum_c;
  logic signed [40:0] projected;
  logic signed [37:0] coarse;
  logic signed [37:0] shifted;
  logic signed [15:0] mode_next;
  logic signed [15:0] mode_value;
  logic [15:0] lfsr;

  logic signed [48:0] residual;
  logic        residual_valid;
  logic        root_start;
  logic        root_busy;
  logic [18:0] root;
  logic        reciprocal_start;
  logic [4:0]  reciprocal_remaining;
  logic        reciprocal_ending;
  logic [17:0] reciprocal;
  logic [18:0] top;
  logic [4:0]  top_index;

  logic [31:0] init_word [3];
  logic [3:0]  write_mask;
  logic [7:0]  write_address;

  // pass set and pass start
  // Pass p follows pair 4p + 3 and takes the floor of frame 4p + 3, whose set lives with
  // frame-buffer half 1, so other sweeps load nothing. We take it when sweep 4p + 3 ends, and only
  // once the previous pass has moved its own floor to floor_active. floor_index counts the floors
  // taken, and the counters are compared by difference at one scale (passes and floors times four
  // against pairs and sweeps), which stays exact through their wrap.
  assign floors_behind = sweeps_done - {floor_index[13:0], 2'b00} - 16'd4;
  assign pairs_ahead = pairs_done - {passes_done[13:0], 2'b00};
  assign floors_ahead = floor_index - passes_done;
  assign floor_capture = floors_behind >= 16'sd0 && (floor_index == passes_done || state != IDLE);
  assign pass_start = state == IDLE && pairs_ahead >= 16'sd4 && floors_ahead >= 16'sd1;
  assign busy = state != IDLE || floor_capture || pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_index <= 16'd0;
      floor_pending <= 32'd0;
    end else if (floor_capture) begin
      floor_index <= floor_index + 16'd1;
      floor_pending <= set_floor1;
    end
  end

  // sweep roles
  assign a_active = sweep != 3'd6;
  assign b_active = sweep != 3'd0;
  assign b_column = sweep - 3'd1;
  assign b_bank = b_column[2:1];
  assign column_valid = b_active && valid_wide[b_column];
  assign valid_wide = {2'b00, valid};

  // tone issue on port 1
  assign issue = state == SWEEP && !issue_tone[7] && outstanding != 5'(QUEUE_DEPTH);
  assign sweep_done = state == SWEEP && issue_tone[7] && tone_valid == '0 && queue_count == 5'd0;

  // write queue toward port 0
  assign write_request = queue_count != 5'd0;
  assign write_grant = b_bank == 2'd0 ? mode0_port0_gnt : b_bank == 2'd1 ? mode1_port0_gnt : mode2_port0_gnt;
  assign write_done = write_request && write_grant;
  assign queue_push = tone_valid[12] && b_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      outstanding <= 5'd0;
      write_tone <= 7'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (write_done) begin
        queue_head <= queue_head + 4'd1;
        write_tone <= write_tone + 7'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(write_done);
      outstanding <= outstanding + 5'(issue && b_active) - 5'(write_done);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= mode_next;
    end
  end

  // stage valid flags
  assign inject_low = state == SQUARE && !inject_step;
  assign inject_high = state == SQUARE && inject_step && square_low[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= '0;
      square_low <= '0;
      square_high <= '0;
    end else begin
      tone_valid <= {tone_valid[LAST_STAGE-1:1], issue};
      square_low <= {square_low[7:4], inject_low};
      square_high <= {square_high[7:4], inject_high};
    end
  end

  // read columns
  assign column[0] = mode0_port1_rdata[15:0];
  assign column[1] = mode0_port1_rdata[31:16];
  assign column[2] = mode1_port1_rdata[15:0];
  assign column[3] = mode1_port1_rdata[31:16];
  assign column[4] = mode2_port1_rdata[15:0];
  assign column[5] = mode2_port1_rdata[31:16];

  always_comb begin
    case (sweep)
      3'd2: column_b = column[1];
      3'd3: column_b = column[2];
      3'd4: column_b = column[3];
      3'd5: column_b = column[4];
      3'd6: column_b = column[5];
      default: column_b = column[0];
    endcase
  end

  always_comb begin
    case (sweep)
      3'd1: column_a = column[1];
      3'd2: column_a = column[2];
      3'd3: column_a = column[3];
      3'd4: column_a = column[4];
      3'd5: column_a = column[5];
      default: column_a = column[0];
    endcase
  end

  // Columns that the sweep does not use are forced to zero, so no stale bank data reaches a multiplier.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (inject_low) begin
        operand_q[i] <= signed'({1'b0, r[i][14:0]});
      end else if (inject_high) begin
        operand_q[i] <= 16'(signed'(r[i][22:15]));
      end else if (3'(i) < b_column && b_active) begin
        operand_q[i] <= column[i];
      end else begin
        operand_q[i] <= 16'sd0;
      end
    end
    operand_y_b <= state == SQUARE ? 16'sd0 : column_b;
    operand_y_a <= column_a;
  end

  // operand delays
  always_ff @(posedge clk) begin
    y_b_delay[5] <= operand_y_b;
    y_b_delay[6] <= y_b_delay[5];
    y_a_delay[5] <= operand_y_a;
    for (int k = 6; k <= 13; k++) begin
      y_a_delay[k] <= y_a_delay[k-1];
    end
  end

  // multipliers
  for (genvar i = 0; i < 5; i++) begin : g_lane
    cmd_split_multiplier #(
      .A_WIDTH(23),
      .B_WIDTH(16)
    ) u_b_multiplier (
      .clk(clk),
      .a(r[i]),
      .b(operand_q[i]),
      .product(b_product[i])
    );

    cmd_split_multiplier #(
      .A_WIDTH(16),
      .B_WIDTH(16)
    ) u_a_multiplier (
      .clk(clk),
      .a(operand_q[i]),
      .b(operand_y_a),
      .product(a_product[i])
    );
  end

  cmd_split_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_square_multiplier (
    .clk(clk),
    .a(operand_y_a),
    .b(operand_y_a),
    .product(square_product)
  );

  cmd_split_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_forward_multiplier (
    .clk(clk),
    .a(mode_value),
    .b(y_a_delay[13]),
    .product(forward_product)
  );

  // dot products and square norm
  assign forward_enable = tone_valid[LAST_STAGE] && a_active && b_active;
  assign immediate_enable = tone_valid[6] && a_active && b_active;

  always_ff @(posedge clk) begin
    if (state == IDLE || state == CHECK) begin
      for (int i = 0; i < 5; i++) begin
        dot[i] <= 39'sd0;
      end
      norm_square <= 39'sd0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (forward_enable && b_column == 3'(i)) begin
          dot[i] <= dot[i] + 39'(forward_product);
        end else if (immediate_enable && 3'(i) < b_column) begin
          dot[i] <= dot[i] + 39'(a_product[i]);
        end
      end
      if (tone_valid[6] && a_active) begin
        norm_square <= norm_square + 39'(square_product);
      end
    end
  end

  // subtract projections
  always_ff @(posedge clk) begin
    sum_a <= (41'(y_b_delay[6]) <<< 15) - 41'(b_product[0]);
    sum_b <= 41'(b_product[1]) + 41'(b_product[2]);
    sum_c <= 41'(b_product[3]) + 41'(b_product[4]);
  end

  always_ff @(posedge clk) begin
    projected <= sum_a - sum_b - sum_c;
  end

  // A column passes the floor only when its squared projections sum below 2^37, which keeps every projected
  // entry below 2^35 in magnitude, so 36 bits reach the scale. A rejected column's entries are not used.
  cmd_scale_multiplier u_scale (
    .clk(clk),
    .value(projected[35:0]),
    .scale(reciprocal),
    .round({top, 16'd0}),
    .product(coarse)
  );

  // normalize and saturate

  always_ff @(posedge clk) begin
    shifted <= coarse >>> top_index;
  end

  always_comb begin
    if (!column_valid) begin
      mode_next = lfsr[0] ? -RESTART : RESTART;
    end else if (shifted > MODE_MAX) begin
      mode_next = MODE_MAX[15:0];
    end else if (shifted < -MODE_MAX) begin
      mode_next = -MODE_MAX[15:0];
    end else begin
      mode_next = shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    mode_value <= mode_next;
  end

  // restart vector source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'h1D2C;
    end else if (queue_push) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // projection coefficients
  for (genvar i = 0; i < 5; i++) begin : g_round
    assign rounded_dot[i] = dot[i] + 39'sd16384;
  end

  always_ff @(posedge clk) begin
    if (state == PROJECT) begin
      for (int i = 0; i < 5; i++) begin
        r[i] <= 3'(i) < sweep && valid[i] ? rounded_dot[i][37:15] : 23'sd0;
      end
    end
  end

  // residual square norm
  always_ff @(posedge clk) begin
    if (square_low[8]) begin
      residual <= 49'(norm_square) + 49'(projected);
    end else if (square_high[8]) begin
      residual <= residual + (49'(projected) <<< 15);
    end
  end

  assign residual_valid = !residual[48] && residual >= 49'(floor_active) && residual != 49'sd0;
  assign root_start = state == CHECK && residual_valid;
  assign reciprocal_start = state == ROOT && !root_busy;

  // The first tone meets the quotient nine cycles after the sweep starts, so the sweep starts that early.
  assign reciprocal_ending = reciprocal_remaining <= 5'd9;

  // Checked only once the reset has acted, so four-state runs start clean
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tone_valid[8] && reciprocal_remaining != 5'd0));
      assert (!(tone_valid[8] && column_valid && projected[40:35] != {6{projected[35]}}));
    end
  end

  cmd_square_root u_square_root (
    .clk(clk),
    .rst_n(rst_n),
    .start(root_start),
    .radicand(residual[37:0]),
    .root(root),
    .busy(root_busy)
  );

  cmd_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .start(reciprocal_start),
    .divisor(root),
    .quotient(reciprocal),
    .top(top),
    .top_index(top_index),
    .remaining(reciprocal_remaining)
  );

  // control
  assign init_grant = mode0_port0_gnt && mode1_port0_gnt && mode2_port0_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
      init_address <= 8'd0;
      init_done <= 1'b0;
      passes_done <= 16'd0;
      mode_valid0 <= 6'd0;
      mode_valid1 <= 6'd0;
      event_rejected <= 1'b0;
      floor_active <= 32'd0;
      sweep <= 3'd0;
      issue_tone <= 8'd0;
      inject_step <= 1'b0;
      valid <= 6'd0;
    end else begin
      event_rejected <= 1'b0;
      if (issue) begin
        issue_tone <= issue_tone + 8'd1;
      end
      case (state)
        INIT: begin
          if (init_grant) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255) begin
              init_done <= 1'b1;
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (pass_start) begin
            floor_active <= floor_pending;
            sweep <= 3'd0;
            issue_tone <= 8'd0;
            valid <= 6'd0;
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= sweep == 3'd6 ? FINISH : PROJECT;
          end
        end
        PROJECT: begin
          inject_step <= 1'b0;
          state <= SQUARE;
        end
        SQUARE: begin
          inject_step <= 1'b1;
          if (square_high[8]) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          valid[sweep] <= residual_valid;
          event_rejected <= !residual_valid;
          if (residual_valid) begin
            state <= ROOT;
          end else begin
            sweep <= sweep + 3'd1;
            issue_tone <= 8'd0;
            state <= SWEEP;
          end
        end
        ROOT: begin
          if (!root_busy) begin
            state <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          if (reciprocal_ending) begin
            sweep <= sweep + 3'd1;
            issue_tone <= 8'd0;
            state <= SWEEP;
          end
        end
        FINISH: begin
          if (passes_done[0]) begin
            mode_valid1 <= valid;
          end else begin
            mode_valid0 <= valid;
          end
          passes_done <= passes_done + 16'd1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // port requests
  for (genvar k = 0; k < 3; k++) begin : g_init_word
    assign init_word[k] = {init_address[6:0] == 7'(2 * k + 1) ? 16'h7FFF : 16'h0000,
                           init_address[6:0] == 7'(2 * k) ? 16'h7FFF : 16'h0000};
  end

  assign write_mask = b_column[0] ? 4'b1100 : 4'b0011;
  assign write_address = state == INIT ? init_address : {passes_done[0], write_tone};

  assign mode0_port0_en = state == INIT || (write_request && b_bank == 2'd0);
  assign mode0_port0_we = mode0_port0_en;
  assign mode0_port0_wmask = state == INIT ? 4'b1111 : write_mask;
  assign mode0_port0_addr = write_address;
  assign mode0_port0_wdata = state == INIT ? init_word[0] : {queue[queue_head], queue[queue_head]};

  assign mode1_port0_en = state == INIT || (write_request && b_bank == 2'd1);
  assign mode1_port0_we = mode1_port0_en;
  assign mode1_port0_wmask = state == INIT ? 4'b1111 : write_mask;
  assign mode1_port0_addr = write_address;
  assign mode1_port0_wdata = state == INIT ? init_word[1] : {queue[queue_head], queue[queue_head]};

  assign mode2_port0_en = state == INIT || (write_request && b_bank == 2'd2);
  assign mode2_port0_we = mode2_port0_en;
  assign mode2_port0_wmask = state == INIT ? 4'b1111 : write_mask;
  assign mode2_port0_addr = write_address;
  assign mode2_port0_wdata = state == INIT ? init_word[2] : {queue[queue_head], queue[queue_head]};

  assign mode0_port1_en = issue;
  assign mode0_port1_addr = {passes_done[0], issue_tone[6:0]};
  assign mode1_port1_en = issue && sweep >= 3'd2;
  assign mode1_port1_addr = {passes_done[0], issue_tone[6:0]};
  assign mode2_port1_en = issue && sweep >= 3'd4;
  assign mode2_port1_addr = {passes_done[0], issue_tone[6:0]};

endmodule

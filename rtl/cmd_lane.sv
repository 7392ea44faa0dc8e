// One lane of the covariance engine, fed by covariance bank LANE alone, which holds tile rows
// 2 x LANE (low entry) and 2 x LANE + 1 (high entry) of every slot tile.
// In the update sweep multiplier A forms x_i x_j for the low entry and multiplier B for the high one,
// and each entry is rewritten with forgetting, dithered rounding and saturation by its own update unit.
// In the product a row block runs as two sub-passes, and in sub-pass s the lane owns row 2 x LANE + s
// of the block with six 40-bit accumulators that rotate one place per mode. A direct or variance
// column feeds multiplier A into the accumulators. A reduction column multiplies both entries with
// their held v, and both products go to the reduction tree, whose sum for the owned row comes back
// exactly one column later and enters through the second adder input.
module cmd_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // Sweep settings
  input  logic [1:0]         adjust,
  input  logic [3:0]         forget_shift,
  input  logic [5:0]         update_shift,
  input  logic               dither_en,

  // Column operation
  input  logic               op_sweep,
  input  logic               op_product,
  input  logic [2:0]         op_kind,
  input  logic [2:0]         op_mode,
  input  logic [3:0]         op_column,
  input  logic               op_high,
  input  logic               op_sub,
  input  logic               op_first,
  input  logic               op_tile_start,
  input  logic [15:0]        op_value_low,
  input  logic [15:0]        op_value_high,

  // Register loads, addressed by tile row
  input  logic               load_valid,
  input  logic [3:0]         load_row,
  input  logic [1:0]         load_target,
  input  logic [15:0]        load_data,
  input  logic               held_valid,
  input  logic [3:0]         held_row,
  input  logic [95:0]        held_data,

  // Reduction return
  input  logic               return_valid,
  input  logic [2:0]         return_lane,
  input  logic signed [35:0] return_sum,

  // Covariance bank word
  input  logic [31:0]        cov_rdata,
  output logic [31:0]        cov_wdata,

  output logic [63:0]        reduce_product,
  output logic [31:0]        row_low,
  output logic [31:0]        row_high,
  output logic [1:0]         flag_valid,
  output logic [1:0]         flag_huge,
  output logic [1:0]         flag_large,
  output logic [95:0]        y_word,
  output logic [5:0]         y_saturated
);

  localparam logic [2:0] KIND_DIRECT = 3'd0;
  localparam logic [2:0] KIND_REDUCE = 3'd1;
  localparam logic [2:0] KIND_DIAGONAL = 3'd2;
  localparam logic [2:0] KIND_VARIANCE = 3'd3;
  localparam logic [2:0] KIND_DIAGONAL_REDUCE = 3'd5;

  localparam logic [1:0] TARGET_LOW = 2'd0;
  localparam logic [1:0] TARGET_HIGH = 2'd1;

  localparam logic [2:0] INDEX = 3'(LANE);
  localparam logic [3:0] ROW_LOW = {INDEX, 1'b0};
  localparam logic [3:0] ROW_HIGH = {INDEX, 1'b1};
  localparam logic [15:0] SEED_LOW_MIXED = 16'hACE1 ^ 16'(2 * LANE * 16'h0F0F);
  localparam logic [15:0] SEED_HIGH_MIXED = 16'hACE1 ^ 16'((2 * LANE + 1) * 16'h0F0F);
  localparam logic [15:0] SEED_LOW = (SEED_LOW_MIXED == 16'd0) ? 16'd1 : SEED_LOW_MIXED;
  localparam logic [15:0] SEED_HIGH = (SEED_HIGH_MIXED == 16'd0) ? 16'd1 : SEED_HIGH_MIXED;

  // Tone values of the sweep and variances of the product, entry 0 low and entry 1 high
  logic [15:0]        row_low_entry [1:0];
  logic [15:0]        row_high_entry [1:0];
  logic [15:0]        variance [1:0];
  logic [15:0]        held_current_low [5:0];
  logic [15:0]        held_current_high [5:0];
  logic [15:0]        held_next_low [5:0];
  logic [15:0]        held_next_high [5:0];

  logic               sweep_1;
  logic               product_1;
  logic [2:0]         kind_1;
  logic [2:0]         mode_1;
  logic [3:0]         column_1;
  logic               high_1;
  logic               sub_1;
  logic               first_1;
  logic               tile_start_1;
  logic [15:0]        value_low_1;
  logic [15:0]        value_high_1;

  logic               below_low;
  logic               below_high;
  logic               above_low;
  logic               above_high;
  logic               used_low;
  logic               used_high;
  logic [15:0]        sweep_row_low;
  logic [15:0]        sweep_row_high;
  logic [15:0]        sweep_column_low;
  logic [15:0]        sweep_column_high;
  logic               triangle_low;
  logic               triangle_high;
  logic               owned_triangle;
  logic [15:0]        owned_entry;
  logic [15:0]        owned_variance;
  logic               direct_en;
  logic               reduce_low_en;
  logic               reduce_high_en;
  logic               variance_en;
  logic [15:0]        held_value_low;
  logic [15:0]        held_value_high;
  logic [15:0]        owned_held;
  logic [15:0]        a_x_next;
  logic [15:0]        a_y_next;
  logic [15:0]        b_x_next;
  logic [15:0]        b_y_next;

  logic signed [15:0] a_x;
  logic signed [15:0] a_y;
  logic signed [15:0] b_x;
  logic signed [15:0] b_y;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;

  logic               sweep_2;
  logic               sweep_3;
  logic               sweep_4;
  logic               sweep_5;
  logic               sweep_6;
  logic               sweep_7;
  logic [1:0]         used_2;
  logic [1:0]         used_3;
  logic [1:0]         used_4;
  logic [1:0]         used_5;
  logic [1:0]         used_6;
  logic [1:0]         used_7;
  logic               product_2;
  logic               product_3;
  logic               product_4;
  logic               product_5;
  logic               accumulate_2;
  logic               accumulate_3;
  logic               accumulate_4;
  logic               first_2;
  logic               first_3;
  logic               first_4;
  logic               first_5;

  logic signed [15:0] entry_low_4;
  logic signed [15:0] entry_high_4;
  logic [15:0]        lfsr_low;
  logic [15:0]        lfsr_high;
  logic [15:0]        dither_low;
  logic [15:0]        dither_high;
  logic signed [15:0] result_low;
  logic signed [15:0] result_high;

  logic               return_hit;
  logic signed [35:0] return_value;
  logic signed [36:0] direct_term;
  logic signed [36:0] return_term;
  logic signed [36:0] sum_5;
  logic signed [39:0] accumulator [5:0];
  logic signed [39:0] base;
  logic [15:0]        y_value [5:0];
  logic [5:0]         y_flag;
  logic               y_fits;
  logic [15:0]        y_next;

  // Register loads
  always_ff @(posedge clk) begin
    if (load_valid && load_row[3:1] == INDEX) begin
      case (load_target)
        TARGET_LOW: row_low_entry[load_row[0]] <= load_data;
        TARGET_HIGH: row_high_entry[load_row[0]] <= load_data;
        default: variance[load_row[0]] <= load_data;
      endcase
    end
  end

  assign row_low = {row_low_entry[1], row_low_entry[0]};
  assign row_high = {row_high_entry[1], row_high_entry[0]};

  always_ff @(posedge clk) begin
    if (held_valid && held_row == ROW_LOW) begin
      for (int k = 0; k < 6; k++) begin
        held_next_low[k] <= held_data[16*k +: 16];
      end
    end
    if (held_valid && held_row == ROW_HIGH) begin
      for (int k = 0; k < 6; k++) begin
        held_next_high[k] <= held_data[16*k +: 16];
      end
    end
  end

  // Input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_1 <= 1'b0;
      product_1 <= 1'b0;
    end else begin
      sweep_1 <= op_sweep;
      product_1 <= op_product;
    end
  end

  always_ff @(posedge clk) begin
    kind_1 <= op_kind;
    mode_1 <= op_mode;
    column_1 <= op_column;
    high_1 <= op_high;
    sub_1 <= op_sub;
    first_1 <= op_first;
    tile_start_1 <= op_tile_start;
    value_low_1 <= op_value_low;
    value_high_1 <= op_value_high;
  end

  // Sweep operands
  // In a diagonal pair the upper triangle (row below the column) pairs the low tones,
  // the lower triangle pairs the high tones, and the entry on the diagonal holds nothing.
  assign below_low = ROW_LOW < column_1;
  assign below_high = ROW_HIGH < column_1;
  assign above_low = ROW_LOW > column_1;
  assign above_high = ROW_HIGH > column_1;

  always_comb begin
    if (kind_1 == KIND_DIAGONAL) begin
      used_low = below_low || above_low;
      used_high = below_high || above_high;
      sweep_row_low = above_low ? row_high_entry[0] : row_low_entry[0];
      sweep_row_high = above_high ? row_high_entry[1] : row_low_entry[1];
      sweep_column_low = above_low ? value_high_1 : value_low_1;
      sweep_column_high = above_high ? value_high_1 : value_low_1;
    end else begin
      used_low = 1'b1;
      used_high = 1'b1;
      sweep_row_low = high_1 ? row_high_entry[0] : row_low_entry[0];
      sweep_row_high = high_1 ? row_high_entry[1] : row_low_entry[1];
      sweep_column_low = value_low_1;
      sweep_column_high = value_low_1;
    end
  end

  // Product operands
  // A diagonal pair of an even row block uses its upper triangle and one of an odd row block
  // its lower triangle. The sub-pass picks the entry of the owned row for direct and variance
  // columns. A tile start takes the first held value straight from the loaded set, which is
  // copied to the current set at the same edge.
  assign triangle_low = high_1 ? above_low : below_low;
  assign triangle_high = high_1 ? above_high : below_high;
  assign owned_triangle = sub_1 ? triangle_high : triangle_low;
  assign owned_entry = sub_1 ? cov_rdata[31:16] : cov_rdata[15:0];
  assign owned_variance = sub_1 ? variance[1] : variance[0];

  assign direct_en = product_1 && (kind_1 == KIND_DIRECT || (kind_1 == KIND_DIAGONAL && owned_triangle));
  assign reduce_low_en = product_1 && (kind_1 == KIND_REDUCE || (kind_1 == KIND_DIAGONAL_REDUCE && triangle_low));
  assign reduce_high_en = product_1 && (kind_1 == KIND_REDUCE || (kind_1 == KIND_DIAGONAL_REDUCE && triangle_high));
  assign variance_en = product_1 && kind_1 == KIND_VARIANCE;

  always_comb begin
    if (tile_start_1) begin
      held_value_low = held_next_low[0];
      held_value_high = held_next_high[0];
    end else begin
      case (mode_1)
        3'd1: begin
          held_value_low = held_current_low[1];
          held_value_high = held_current_high[1];
        end
        3'd2: begin
          held_value_low = held_current_low[2];
          held_value_high = held_current_high[2];
        end
        3'd3: begin
          held_value_low = held_current_low[3];
          held_value_high = held_current_high[3];
        end
        3'd4: begin
          held_value_low = held_current_low[4];
          held_value_high = held_current_high[4];
        end
        3'd5: begin
          held_value_low = held_current_low[5];
          held_value_high = held_current_high[5];
        end
        default: begin
          held_value_low = held_current_low[0];
          held_value_high = held_current_high[0];
        end
      endcase
    end
  end

  assign owned_held = sub_1 ? held_value_high : held_value_low;

  always_ff @(posedge clk) begin
    if (product_1 && tile_start_1) begin
      for (int k = 0; k < 6; k++) begin
        held_current_low[k] <= held_next_low[k];
        held_current_high[k] <= held_next_high[k];
      end
    end
  end

  always_comb begin
    if (sweep_1 && used_low) begin
      a_x_next = sweep_row_low;
      a_y_next = sweep_column_low;
    end else if (variance_en) begin
      a_x_next = owned_variance;
      a_y_next = owned_held;
    end else if (direct_en) begin
      a_x_next = owned_entry;
      a_y_next = value_low_1;
    end else if (reduce_low_en) begin
      a_x_next = cov_rdata[15:0];
      a_y_next = held_value_low;
    end else begin
      a_x_next = 16'd0;
      a_y_next = 16'd0;
    end
  end

  always_comb begin
    if (sweep_1 && used_high) begin
      b_x_next = sweep_row_high;
      b_y_next = sweep_column_high;
    end else if (reduce_high_en) begin
      b_x_next = cov_rdata[31:16];
      b_y_next = held_value_high;
    end else begin
      b_x_next = 16'd0;
      b_y_next = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    a_x <= a_x_next;
    a_y <= a_y_next;
    b_x <= b_x_next;
    b_y <= b_y_next;
  end

  // Multipliers
  cmd_mult u_mult_a (
    .clk     (clk),
    .a       (a_x),
    .b       (a_y),
    .product (product_a)
  );

  cmd_mult u_mult_b (
    .clk     (clk),
    .a       (b_x),
    .b       (b_y),
    .product (product_b)
  );

  // Both products enter the tree, which only returns the sums of reduction columns
  assign reduce_product = {product_b, product_a};

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_2 <= 1'b0;
      sweep_3 <= 1'b0;
      sweep_4 <= 1'b0;
      sweep_5 <= 1'b0;
      sweep_6 <= 1'b0;
      sweep_7 <= 1'b0;
      used_2 <= 2'b00;
      used_3 <= 2'b00;
      used_4 <= 2'b00;
      used_5 <= 2'b00;
      used_6 <= 2'b00;
      used_7 <= 2'b00;
      product_2 <= 1'b0;
      product_3 <= 1'b0;
      product_4 <= 1'b0;
      product_5 <= 1'b0;
      accumulate_2 <= 1'b0;
      accumulate_3 <= 1'b0;
      accumulate_4 <= 1'b0;
    end else begin
      sweep_2 <= sweep_1;
      sweep_3 <= sweep_2;
      sweep_4 <= sweep_3;
      sweep_5 <= sweep_4;
      sweep_6 <= sweep_5;
      sweep_7 <= sweep_6;
      used_2 <= {sweep_1 && used_high, sweep_1 && used_low};
      used_3 <= used_2;
      used_4 <= used_3;
      used_5 <= used_4;
      used_6 <= used_5;
      used_7 <= used_6;
      product_2 <= product_1;
      product_3 <= product_2;
      product_4 <= product_3;
      product_5 <= product_4;
      accumulate_2 <= direct_en || variance_en;
      accumulate_3 <= accumulate_2;
      accumulate_4 <= accumulate_3;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    first_3 <= first_2;
    first_4 <= first_3;
    first_5 <= first_4;
  end

  // Sweep update
  always_ff @(posedge clk) begin
    if (sweep_3) begin
      entry_low_4 <= cov_rdata[15:0];
      entry_high_4 <= cov_rdata[31:16];
    end
  end

  assign dither_low = dither_en ? lfsr_low : 16'h8000;
  assign dither_high = dither_en ? lfsr_high : 16'h8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_low <= SEED_LOW;
      lfsr_high <= SEED_HIGH;
    end else if (sweep_4) begin
      lfsr_low <= {lfsr_low[14:0], lfsr_low[15] ^ lfsr_low[13] ^ lfsr_low[12] ^ lfsr_low[10]};
      lfsr_high <= {lfsr_high[14:0], lfsr_high[15] ^ lfsr_high[13] ^ lfsr_high[12] ^ lfsr_high[10]};
    end
  end

  cmd_update u_update_low (
    .clk          (clk),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .product      (product_a),
    .entry        (entry_low_4),
    .dither       (dither_low),
    .result       (result_low)
  );

  cmd_update u_update_high (
    .clk          (clk),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .product      (product_b),
    .entry        (entry_high_4),
    .dither       (dither_high),
    .result       (result_high)
  );

  // The entry on the diagonal of a pair is written as 0
  assign cov_wdata[15:0] = used_7[0] ? result_low : 16'd0;
  assign cov_wdata[31:16] = used_7[1] ? result_high : 16'd0;
  assign flag_valid = {sweep_7 && used_7[1], sweep_7 && used_7[0]};
  assign flag_huge = {(result_high >= 16'sd16384) || (result_high <= -16'sd16384), (result_low >= 16'sd16384) || (result_low <= -16'sd16384)};
  assign flag_large = {(result_high >= 16'sd8192) || (result_high <= -16'sd8192), (result_low >= 16'sd8192) || (result_low <= -16'sd8192)};

  // Reduction return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_hit <= 1'b0;
    end else begin
      return_hit <= return_valid && return_lane == INDEX;
    end
  end

  always_ff @(posedge clk) begin
    return_value <= return_sum;
  end

  // Accumulate
  // Multiplier A serves the reduction in a reduction column, so its product counts here only
  // in direct and variance columns.
  assign direct_term = accumulate_4 ? 37'(product_a) : 37'sd0;
  assign return_term = return_hit ? 37'(return_value) : 37'sd0;

  always_ff @(posedge clk) begin
    sum_5 <= direct_term + return_term;
  end

  // The head of the rotation is always the accumulator of the mode in this stage. The first
  // column of a sub-pass restarts each accumulator and moves the finished sum out to y.
  assign base = first_5 ? 40'sd0 : accumulator[0];

  always_ff @(posedge clk) begin
    if (product_5) begin
      for (int k = 0; k < 5; k++) begin
        accumulator[k] <= accumulator[k + 1];
      end
      accumulator[5] <= base + 40'(sum_5);
    end
  end

  // Scaled and saturated result
  assign y_fits = (accumulator[0][39:34] == {6{accumulator[0][34]}});

  always_comb begin
    if (y_fits) begin
      y_next = accumulator[0][34:19];
    end else if (accumulator[0][39]) begin
      y_next = 16'h8000;
    end else begin
      y_next = 16'h7FFF;
    end
  end

  always_ff @(posedge clk) begin
    if (product_5 && first_5) begin
      for (int k = 0; k < 5; k++) begin
        y_value[k] <= y_value[k + 1];
      end
      y_value[5] <= y_next;
      y_flag <= {!y_fits, y_flag[5:1]};
    end
  end

  assign y_word = {y_value[5], y_value[4], y_value[3], y_value[2], y_value[1], y_value[0]};
  assign y_saturated = y_flag;

endmodule

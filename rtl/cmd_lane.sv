// One lane of the covariance engine, fed by covariance banks 2 x LANE and 2 x LANE + 1, which hold
// tile rows 4 x LANE + e (entry e = 0 to 3: bank 2 x LANE bits [15:0] and [31:16], then bank
// 2 x LANE + 1) of every slot tile.
// Multiplier A and its update unit serve bank 2 x LANE, multiplier B and its update unit the other
// bank. In the update sweep each takes the bank's low entry and then its high entry in the two cycles
// of a column, and both results are written back together. In the product a row block runs as four
// sub-passes, and in sub-pass s the lane owns row 4 x LANE + s of the block with six 40-bit
// accumulators that rotate one place per mode. A direct or variance column feeds multiplier A into
// the accumulators. A reduction column takes twelve cycles, entries 0 and 2 with their held v in the
// first six and entries 1 and 3 in the last six, and both products go to the reduction tree, whose
// sum for the owned row comes back exactly six cycles later and enters through the second adder input.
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
  input  logic               op_phase,
  input  logic [3:0]         op_column,
  input  logic               op_high,
  input  logic [1:0]         op_sub,
  input  logic               op_first,
  input  logic               op_tile_start,
  input  logic [15:0]        op_value_low,
  input  logic [15:0]        op_value_high,
  input  logic [2:0]         y_shift,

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
  input  logic [1:0]         return_lane,
  input  logic signed [34:0] return_sum,

  // Covariance bank words, bank 2 x LANE in bits [31:0]
  input  logic [63:0]        cov_rdata,
  output logic [63:0]        cov_wdata,

  output logic [63:0]        reduce_product,
  output logic [63:0]        row_low,
  output logic [63:0]        row_high,
  output logic [3:0]         flag_valid,
  output logic [3:0]         flag_huge,
  output logic [3:0]         flag_large,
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

  localparam logic [1:0] INDEX = 2'(LANE);

  // Dither seeds of the four tile rows
  function automatic logic [15:0] row_seed(input int row);
    logic [15:0] mixed;
    mixed = 16'hACE1 ^ 16'(row * 16'h0F0F);
    row_seed = (mixed == 16'd0) ? 16'd1 : mixed;
  endfunction

  // Tone values of the sweep and variances of the product, one per entry
  logic [15:0]        row_low_entry [3:0];
  logic [15:0]        row_high_entry [3:0];
  logic [15:0]        variance [3:0];
  logic [15:0]        held_current [23:0];
  logic [15:0]        held_next [23:0];

  logic               sweep_1;
  logic               product_1;
  logic [2:0]         kind_1;
  logic [2:0]         mode_1;
  logic               phase_1;
  logic [3:0]         column_1;
  logic               high_1;
  logic [1:0]         sub_1;
  logic               first_1;
  logic               tile_start_1;
  logic [15:0]        value_low_1;
  logic [15:0]        value_high_1;

  logic [3:0]         below;
  logic [3:0]         above;
  logic [3:0]         used;
  logic [3:0]         triangle;
  logic [15:0]        sweep_row [3:0];
  logic [15:0]        sweep_column [3:0];
  logic [15:0]        held_value [3:0];
  logic [15:0]        owned_entry;
  logic [15:0]        owned_variance;
  logic [15:0]        owned_held;
  logic               owned_triangle;
  logic               direct_en;
  logic [3:0]         reduce_en;
  logic               variance_en;
  logic               reduce_a_en;
  logic               reduce_b_en;
  logic [15:0]        reduce_a_entry;
  logic [15:0]        reduce_b_entry;
  logic [15:0]        reduce_a_held;
  logic [15:0]        reduce_b_held;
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
  logic               sweep_8;
  logic               sweep_9;
  logic [3:0]         used_2;
  logic [3:0]         used_3;
  logic [3:0]         used_4;
  logic [3:0]         used_5;
  logic [3:0]         used_6;
  logic [3:0]         used_7;
  logic [3:0]         used_8;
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

  logic signed [15:0] entry_4 [3:0];
  logic [15:0]        lfsr [3:0];
  logic signed [15:0] update_a_entry;
  logic signed [15:0] update_b_entry;
  logic [15:0]        dither_a;
  logic [15:0]        dither_b;
  logic signed [15:0] result_a;
  logic signed [15:0] result_b;
  logic [15:0]        written [3:0];

  logic               return_hit;
  logic signed [34:0] return_value;
  logic signed [36:0] direct_term;
  logic signed [36:0] return_term;
  logic signed [36:0] sum_5;
  logic signed [39:0] accumulator [5:0];
  logic signed [39:0] base;
  logic signed [39:0] y_scaled;
  logic [15:0]        y_value [5:0];
  logic [5:0]         y_flag;
  logic               y_fits;
  logic [15:0]        y_next;

  // Register loads
  always_ff @(posedge clk) begin
    if (load_valid && load_row[3:2] == INDEX) begin
      case (load_target)
        TARGET_LOW: row_low_entry[load_row[1:0]] <= load_data;
        TARGET_HIGH: row_high_entry[load_row[1:0]] <= load_data;
        default: variance[load_row[1:0]] <= load_data;
      endcase
    end
  end

  assign row_low = {row_low_entry[3], row_low_entry[2], row_low_entry[1], row_low_entry[0]};
  assign row_high = {row_high_entry[3], row_high_entry[2], row_high_entry[1], row_high_entry[0]};

  always_ff @(posedge clk) begin
    if (held_valid && held_row[3:2] == INDEX) begin
      for (int k = 0; k < 6; k++) begin
        held_next[6*held_row[1:0] + k] <= held_data[16*k +: 16];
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
    phase_1 <= op_phase;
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
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      below[e] = 4'(4 * LANE + e) < column_1;
      above[e] = 4'(4 * LANE + e) > column_1;
      if (kind_1 == KIND_DIAGONAL) begin
        used[e] = below[e] || above[e];
        sweep_row[e] = above[e] ? row_high_entry[e] : row_low_entry[e];
        sweep_column[e] = above[e] ? value_high_1 : value_low_1;
      end else begin
        used[e] = 1'b1;
        sweep_row[e] = high_1 ? row_high_entry[e] : row_low_entry[e];
        sweep_column[e] = value_low_1;
      end
    end
  end

  // The sweep's second cycle reuses the input stage of its first. The sequencer issues sweep
  // columns at most every second cycle and changes no operand between them, so it still holds.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sweep_1 && sweep_2));
    end
  end

  // Product operands
  // A diagonal pair of an even row block uses its upper triangle and one of an odd row block
  // its lower triangle. The sub-pass picks the entry of the owned row for direct and variance
  // columns. A tile start takes the first held value straight from the loaded set, which is
  // copied to the current set at the same edge.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      triangle[e] = high_1 ? above[e] : below[e];
      held_value[e] = tile_start_1 ? held_next[6*e] : held_current[6*e + int'(mode_1)];
      reduce_en[e] = product_1 && (kind_1 == KIND_REDUCE || (kind_1 == KIND_DIAGONAL_REDUCE && triangle[e]));
    end
  end

  assign owned_triangle = triangle[sub_1];
  assign owned_entry = cov_rdata[16*sub_1 +: 16];
  assign owned_variance = variance[sub_1];
  assign owned_held = held_value[sub_1];

  assign direct_en = product_1 && (kind_1 == KIND_DIRECT || (kind_1 == KIND_DIAGONAL && owned_triangle));
  assign variance_en = product_1 && kind_1 == KIND_VARIANCE;

  // Reduction entries, the low entry of each bank in the first half of the column
  assign reduce_a_en = phase_1 ? reduce_en[1] : reduce_en[0];
  assign reduce_b_en = phase_1 ? reduce_en[3] : reduce_en[2];
  assign reduce_a_entry = phase_1 ? cov_rdata[31:16] : cov_rdata[15:0];
  assign reduce_b_entry = phase_1 ? cov_rdata[63:48] : cov_rdata[47:32];
  assign reduce_a_held = phase_1 ? held_value[1] : held_value[0];
  assign reduce_b_held = phase_1 ? held_value[3] : held_value[2];

  always_ff @(posedge clk) begin
    if (product_1 && tile_start_1) begin
      for (int n = 0; n < 24; n++) begin
        held_current[n] <= held_next[n];
      end
    end
  end

  always_comb begin
    if (sweep_1 && used[0]) begin
      a_x_next = sweep_row[0];
      a_y_next = sweep_column[0];
    end else if (sweep_2 && used[1]) begin
      a_x_next = sweep_row[1];
      a_y_next = sweep_column[1];
    end else if (variance_en) begin
      a_x_next = owned_variance;
      a_y_next = owned_held;
    end else if (direct_en) begin
      a_x_next = owned_entry;
      a_y_next = value_low_1;
    end else if (reduce_a_en) begin
      a_x_next = reduce_a_entry;
      a_y_next = reduce_a_held;
    end else begin
      a_x_next = 16'd0;
      a_y_next = 16'd0;
    end
  end

  always_comb begin
    if (sweep_1 && used[2]) begin
      b_x_next = sweep_row[2];
      b_y_next = sweep_column[2];
    end else if (sweep_2 && used[3]) begin
      b_x_next = sweep_row[3];
      b_y_next = sweep_column[3];
    end else if (reduce_b_en) begin
      b_x_next = reduce_b_entry;
      b_y_next = reduce_b_held;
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
      sweep_8 <= 1'b0;
      sweep_9 <= 1'b0;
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
      sweep_8 <= sweep_7;
      sweep_9 <= sweep_8;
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
    used_2 <= used;
    used_3 <= used_2;
    used_4 <= used_3;
    used_5 <= used_4;
    used_6 <= used_5;
    used_7 <= used_6;
    used_8 <= used_7;
    first_2 <= first_1;
    first_3 <= first_2;
    first_4 <= first_3;
    first_5 <= first_4;
  end

  // Sweep update
  // Each update unit takes its bank's low entry one cycle and the high entry the next.
  always_ff @(posedge clk) begin
    if (sweep_3) begin
      for (int e = 0; e < 4; e++) begin
        entry_4[e] <= cov_rdata[16*e +: 16];
      end
    end
  end

  assign update_a_entry = sweep_5 ? entry_4[1] : entry_4[0];
  assign update_b_entry = sweep_5 ? entry_4[3] : entry_4[2];

  always_comb begin
    if (!dither_en) begin
      dither_a = 16'h8000;
      dither_b = 16'h8000;
    end else if (sweep_5) begin
      dither_a = lfsr[1];
      dither_b = lfsr[3];
    end else begin
      dither_a = lfsr[0];
      dither_b = lfsr[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        lfsr[e] <= row_seed(4 * LANE + e);
      end
    end else if (sweep_5) begin
      for (int e = 0; e < 4; e++) begin
        lfsr[e] <= {lfsr[e][14:0], lfsr[e][15] ^ lfsr[e][13] ^ lfsr[e][12] ^ lfsr[e][10]};
      end
    end
  end

  cmd_update u_update_a (
    .clk          (clk),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .product      (product_a),
    .entry        (update_a_entry),
    .dither       (dither_a),
    .result       (result_a)
  );

  cmd_update u_update_b (
    .clk          (clk),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .product      (product_b),
    .entry        (update_b_entry),
    .dither       (dither_b),
    .result       (result_b)
  );

  // Write data, held until the bank writes it. The entry on the diagonal of a pair is written
  // as 0, and the reset value 0 serves the init clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        written[e] <= 16'd0;
      end
    end else begin
      if (sweep_7) begin
        written[0] <= used_7[0] ? result_a : 16'd0;
        written[2] <= used_7[2] ? result_b : 16'd0;
      end
      if (sweep_8) begin
        written[1] <= used_8[1] ? result_a : 16'd0;
        written[3] <= used_8[3] ? result_b : 16'd0;
      end
    end
  end

  assign cov_wdata = {written[3], written[2], written[1], written[0]};

  // Growth flags; an unused entry is 0 and sets neither
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      flag_valid[e] = sweep_9;
      flag_huge[e] = ($signed(written[e]) >= 16'sd16384) || ($signed(written[e]) <= -16'sd16384);
      flag_large[e] = ($signed(written[e]) >= 16'sd8192) || ($signed(written[e]) <= -16'sd8192);
    end
  end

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
  // six cycles of a sub-pass restart each accumulator and move the finished sum out to y.
  assign base = first_5 ? 40'sd0 : accumulator[0];

  always_ff @(posedge clk) begin
    if (product_5) begin
      for (int k = 0; k < 5; k++) begin
        accumulator[k] <= accumulator[k + 1];
      end
      accumulator[5] <= base + 40'(sum_5);
    end
  end

  // Scaled and saturated result, y = sat16(Y >>> (16 + y_shift))
  assign y_scaled = accumulator[0] >>> (5'd16 + 5'(y_shift));
  assign y_fits = (y_scaled[39:15] == {25{y_scaled[15]}});

  always_comb begin
    if (y_fits) begin
      y_next = y_scaled[15:0];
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

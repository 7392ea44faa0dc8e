// One lane of the covariance engine, holding tile row LANE of every slot tile.
// In the update sweep multiplier B forms x_i x_j and the lane rewrites its covariance entry with
// forgetting, dithered rounding and saturation. In the product multiplier A feeds six 40-bit
// accumulators that rotate one place per mode, and multiplier B feeds the reduction tree, whose sum
// for this lane's row comes back exactly one column later and enters through the second adder input.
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
  input  logic               op_first,
  input  logic               op_tile_start,
  input  logic [15:0]        op_value_low,
  input  logic [15:0]        op_value_high,

  // Register loads
  input  logic               load_valid,
  input  logic [3:0]         load_lane,
  input  logic [1:0]         load_target,
  input  logic [15:0]        load_data,
  input  logic               held_valid,
  input  logic [3:0]         held_lane,
  input  logic [95:0]        held_data,

  // Reduction return
  input  logic               return_valid,
  input  logic [3:0]         return_lane,
  input  logic signed [35:0] return_sum,

  // Covariance bank half
  input  logic [15:0]        cov_rdata,
  output logic [15:0]        cov_wdata,

  output logic signed [31:0] reduce_product,
  output logic [15:0]        row_low,
  output logic [15:0]        row_high,
  output logic               flag_valid,
  output logic               flag_huge,
  output logic               flag_large,
  output logic [95:0]        y_word,
  output logic [5:0]         y_saturated
);

  localparam logic [2:0] KIND_DIRECT = 3'd0;
  localparam logic [2:0] KIND_REDUCE = 3'd1;
  localparam logic [2:0] KIND_DIAGONAL = 3'd2;
  localparam logic [2:0] KIND_VARIANCE = 3'd3;

  localparam logic [1:0] TARGET_LOW = 2'd0;
  localparam logic [1:0] TARGET_HIGH = 2'd1;

  localparam logic [3:0] INDEX = 4'(LANE);
  localparam logic [15:0] SEED_MIXED = 16'hACE1 ^ 16'(LANE * 16'h0F0F);
  localparam logic [15:0] SEED = (SEED_MIXED == 16'd0) ? 16'd1 : SEED_MIXED;

  logic [15:0]        variance;
  logic [15:0]        held_current [6];
  logic [15:0]        held_next [6];

  logic               sweep_1;
  logic               product_1;
  logic [2:0]         kind_1;
  logic [2:0]         mode_1;
  logic [3:0]         column_1;
  logic               high_1;
  logic               first_1;
  logic               tile_start_1;
  logic [15:0]        value_low_1;
  logic [15:0]        value_high_1;

  logic               below;
  logic               above;
  logic               sweep_used;
  logic [15:0]        sweep_row;
  logic [15:0]        sweep_column;
  logic               triangle;
  logic               direct_en;
  logic               reduce_en;
  logic               variance_en;
  logic [15:0]        held_value;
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
  logic               used_2;
  logic               used_3;
  logic               used_4;
  logic               used_5;
  logic               used_6;
  logic               used_7;
  logic               product_2;
  logic               product_3;
  logic               product_4;
  logic               product_5;
  logic               first_2;
  logic               first_3;
  logic               first_4;
  logic               first_5;

  logic signed [15:0] entry_4;
  logic [15:0]        lfsr;
  logic [15:0]        dither;
  logic signed [15:0] result;

  logic               return_hit;
  logic signed [35:0] return_value;
  logic signed [36:0] sum_5;
  logic signed [39:0] accumulator [6];
  logic signed [39:0] base;
  logic [15:0]        y_value [6];
  logic [5:0]         y_flag;
  logic               y_fits;
  logic [15:0]        y_next;

  // Register loads
  always_ff @(posedge clk) begin
    if (load_valid && load_lane == INDEX) begin
      case (load_target)
        TARGET_LOW: row_low <= load_data;
        TARGET_HIGH: row_high <= load_data;
        default: variance <= load_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && held_lane == INDEX) begin
      for (int k = 0; k < 6; k++) begin
        held_next[k] <= held_data[16*k +: 16];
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
    first_1 <= op_first;
    tile_start_1 <= op_tile_start;
    value_low_1 <= op_value_low;
    value_high_1 <= op_value_high;
  end

  // Sweep operands
  // In a diagonal pair the upper triangle (lane below the column) pairs the low tones,
  // the lower triangle pairs the high tones, and the lane on the diagonal holds no entry.
  assign below = INDEX < column_1;
  assign above = INDEX > column_1;

  always_comb begin
    if (kind_1 == KIND_DIAGONAL) begin
      sweep_used = below || above;
      sweep_row = above ? row_high : row_low;
      sweep_column = above ? value_high_1 : value_low_1;
    end else begin
      sweep_used = 1'b1;
      sweep_row = high_1 ? row_high : row_low;
      sweep_column = value_low_1;
    end
  end

  // Product operands
  // A tile start takes the first held value straight from the loaded set, which is
  // copied to the current set at the same edge.
  assign triangle = high_1 ? above : below;
  assign direct_en = product_1 && (kind_1 == KIND_DIRECT || (kind_1 == KIND_DIAGONAL && triangle));
  assign reduce_en = product_1 && (kind_1 == KIND_REDUCE || (kind_1 == KIND_DIAGONAL && triangle));
  assign variance_en = product_1 && kind_1 == KIND_VARIANCE;

  always_comb begin
    if (tile_start_1) begin
      held_value = held_next[0];
    end else begin
      case (mode_1)
        3'd1: held_value = held_current[1];
        3'd2: held_value = held_current[2];
        3'd3: held_value = held_current[3];
        3'd4: held_value = held_current[4];
        3'd5: held_value = held_current[5];
        default: held_value = held_current[0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (product_1 && tile_start_1) begin
      for (int k = 0; k < 6; k++) begin
        held_current[k] <= held_next[k];
      end
    end
  end

  always_comb begin
    if (variance_en) begin
      a_x_next = variance;
      a_y_next = held_value;
    end else if (direct_en) begin
      a_x_next = cov_rdata;
      a_y_next = value_low_1;
    end else begin
      a_x_next = '0;
      a_y_next = '0;
    end
  end

  always_comb begin
    if (sweep_1 && sweep_used) begin
      b_x_next = sweep_row;
      b_y_next = sweep_column;
    end else if (reduce_en) begin
      b_x_next = cov_rdata;
      b_y_next = held_value;
    end else begin
      b_x_next = '0;
      b_y_next = '0;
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

  assign reduce_product = product_b;

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_2 <= 1'b0;
      sweep_3 <= 1'b0;
      sweep_4 <= 1'b0;
      sweep_5 <= 1'b0;
      sweep_6 <= 1'b0;
      sweep_7 <= 1'b0;
      used_2 <= 1'b0;
      used_3 <= 1'b0;
      used_4 <= 1'b0;
      used_5 <= 1'b0;
      used_6 <= 1'b0;
      used_7 <= 1'b0;
      product_2 <= 1'b0;
      product_3 <= 1'b0;
      product_4 <= 1'b0;
      product_5 <= 1'b0;
    end else begin
      sweep_2 <= sweep_1;
      sweep_3 <= sweep_2;
      sweep_4 <= sweep_3;
      sweep_5 <= sweep_4;
      sweep_6 <= sweep_5;
      sweep_7 <= sweep_6;
      used_2 <= sweep_1 && sweep_used;
      used_3 <= used_2;
      used_4 <= used_3;
      used_5 <= used_4;
      used_6 <= used_5;
      used_7 <= used_6;
      product_2 <= product_1;
      product_3 <= product_2;
      product_4 <= product_3;
      product_5 <= product_4;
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
      entry_4 <= cov_rdata;
    end
  end

  assign dither = dither_en ? lfsr : 16'h8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= SEED;
    end else if (sweep_4) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  cmd_update u_update (
    .clk          (clk),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .product      (product_b),
    .entry        (entry_4),
    .dither       (dither),
    .result       (result)
  );

  // The entry on the diagonal of a pair is written as 0
  assign cov_wdata = used_7 ? result : 16'd0;
  assign flag_valid = sweep_7 && used_7;
  assign flag_huge = (result >= 16'sd16384) || (result <= -16'sd16384);
  assign flag_large = (result >= 16'sd8192) || (result <= -16'sd8192);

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
  always_ff @(posedge clk) begin
    if (return_hit) begin
      sum_5 <= 37'(product_a) + 37'(return_value);
    end else begin
      sum_5 <= 37'(product_a);
    end
  end

  // The head of the rotation is always the accumulator of the mode in this stage. The first
  // column of a row block restarts each accumulator and moves the finished sum out to y.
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

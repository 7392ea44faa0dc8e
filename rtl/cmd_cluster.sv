// Lane cluster of one strip: two lanes, the port-0 control of their four covariance banks and the
// first two levels of the reduction. The sequencer sends one registered command word a cycle, and
// we expand it here into the lanes' column operation and the banks' addresses, one cycle behind
// the sequencer, so the cluster's registers repeat the sequencer's own operation registers. Sweep
// reads take their address from a local counter, and write-backs follow their reads nine cycles
// later, so only product reads and the init clear carry an address in the word.
module cmd_cluster #(
  // First lane of the cluster, 0 (north) or 2 (south)
  parameter int FIRST_LANE = 0,
  // 1 where the mode word comes straight from the banks' read register, 0 where it arrives
  // through a copy register beside the banks
  parameter int MODE_REGISTER = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // Command word
  input  logic [2:0]         command_op,
  input  logic [11:0]        command_field,
  input  logic               command_held,
  input  logic [3:0]         command_held_row,
  input  logic               command_y_second,

  // Broadcast
  input  logic [15:0]        broadcast_value,
  input  logic [15:0]        broadcast_second,
  input  logic               broadcast_load,
  input  logic [3:0]         broadcast_load_row,
  input  logic [1:0]         broadcast_load_target,

  // Sweep and pass settings
  input  logic [1:0]         adjust,
  input  logic [3:0]         forget_shift,
  input  logic [5:0]         update_shift,
  input  logic               dither_en,
  input  logic [2:0]         y_shift,

  // Mode word of the held-v stream
  input  logic [95:0]        mode_word,

  // Tone row of a variance update, high half in bit 3
  input  logic [3:0]         variance_row,

  // Returned reduction sum
  input  logic               return_valid,
  input  logic [1:0]         return_lane,
  input  logic signed [34:0] return_sum,

  // Covariance banks, port 0 of the cluster's four
  output logic               cov_en,
  output logic               cov_we,
  output logic [3:0]         cov_wmask,
  output logic [8:0]         cov_addr,
  output logic [127:0]       cov_wdata,
  input  logic [127:0]       cov_rdata,

  output logic signed [33:0] reduced_sum,
  output logic               flag_huge,
  output logic               flag_large,
  output logic [95:0]        y_word,
  output logic [5:0]         y_saturated,
  output logic [15:0]        variance_x
);

  localparam logic [2:0] OP_CLEAR = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_RUN = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_WINDOW = 3'd5;

  localparam logic [2:0] KIND_DIRECT = 3'd0;
  localparam logic [2:0] KIND_REDUCE = 3'd1;
  localparam logic [2:0] KIND_DIAGONAL = 3'd2;
  localparam logic [2:0] KIND_DIAGONAL_REDUCE = 3'd5;

  logic               running;
  logic               window_valid;
  logic [2:0]         window_kind;
  logic [3:0]         window_column;
  logic               window_high;
  logic [1:0]         window_sub;
  logic               window_first;
  logic               window_reduces;

  // Lane operation
  logic               op_sweep;
  logic               op_product;
  logic [2:0]         op_kind;
  logic [2:0]         op_mode;
  logic               op_phase;
  logic [3:0]         op_column;
  logic               op_high;
  logic [1:0]         op_sub;
  logic               op_first;
  logic               op_tile_start;
  logic [15:0]        op_value_low;
  logic [15:0]        op_value_high;
  logic               load_valid;
  logic [3:0]         load_row;
  logic [1:0]         load_target;
  logic [15:0]        load_data;
  logic [95:0]        mode_stage;
  logic               held_valid;
  logic [3:0]         held_row;
  logic [95:0]        held_data;

  // Bank port
  logic [8:0]         sweep_address;
  logic [8:0]         sweep_read_address;
  logic               writeback_valid [8:0];
  logic [8:0]         writeback_address [8:0];

  // Lane results
  logic [127:0]       lane_products;
  logic [127:0]       lane_row_low;
  logic [127:0]       lane_row_high;
  logic [7:0]         lane_flag_valid;
  logic [7:0]         lane_flag_huge;
  logic [7:0]         lane_flag_large;
  logic [191:0]       lane_y;
  logic [11:0]        lane_y_saturated;
  logic signed [32:0] lane_sum [1:0];

  // Command fields
  assign running = command_op == OP_RUN || command_op == OP_READ || command_op == OP_WINDOW;
  assign window_valid = command_field[11];
  assign window_kind = command_field[10:8];
  assign window_column = command_field[7:4];
  assign window_high = command_field[3];
  assign window_sub = command_field[2:1];
  assign window_first = command_field[0];
  assign window_reduces = window_kind == KIND_REDUCE || window_kind == KIND_DIAGONAL_REDUCE;

  // Column operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_sweep <= 1'b0;
      op_product <= 1'b0;
      op_mode <= '0;
      op_phase <= 1'b0;
      op_tile_start <= 1'b0;
      op_first <= 1'b0;
    end else begin
      op_sweep <= command_op == OP_SWEEP;
      if (!running) begin
        op_product <= 1'b0;
        op_mode <= '0;
        op_phase <= 1'b0;
        op_tile_start <= 1'b0;
      end else if (command_op == OP_WINDOW) begin
        op_product <= window_valid;
        op_mode <= '0;
        op_phase <= 1'b0;
        op_first <= window_first;
        op_tile_start <= window_valid && window_reduces && window_column[3:2] == 2'd0;
      end else if (op_mode == 3'd5) begin
        op_mode <= '0;
        op_phase <= 1'b1;
        op_first <= 1'b0;
        op_tile_start <= 1'b0;
      end else begin
        op_mode <= op_mode + 3'd1;
        op_tile_start <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_op == OP_SWEEP) begin
      op_kind <= command_field[5] ? KIND_DIAGONAL : KIND_DIRECT;
      op_column <= command_field[4:1];
      op_high <= command_field[0];
      op_sub <= 2'd0;
      op_value_high <= broadcast_second;
    end else if (command_op == OP_WINDOW) begin
      op_kind <= window_kind;
      op_column <= window_column;
      op_high <= window_high;
      op_sub <= window_sub;
    end
    op_value_low <= broadcast_value;
  end

  // Register loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      load_valid <= broadcast_load;
      held_valid <= command_held;
    end
  end

  always_ff @(posedge clk) begin
    load_row <= broadcast_load_row;
    load_target <= broadcast_load_target;
    load_data <= broadcast_second;
    held_row <= command_held_row;
    held_data <= mode_stage;
  end

  if (MODE_REGISTER != 0) begin : g_mode_register
    always_ff @(posedge clk) begin
      mode_stage <= mode_word;
    end
  end else begin : g_mode_copy
    assign mode_stage = mode_word;
  end

  // Covariance port
  // A sweep reads all 512 words in order from the column that its first bit marks.
  assign sweep_read_address = command_field[6] ? 9'd0 : sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      for (int n = 0; n < 9; n++) begin
        writeback_valid[n] <= 1'b0;
      end
      cov_en <= 1'b0;
      cov_we <= 1'b0;
    end else begin
      if (command_op == OP_SWEEP) begin
        sweep_address <= sweep_read_address + 9'd1;
      end
      writeback_valid[0] <= command_op == OP_SWEEP;
      for (int n = 1; n < 9; n++) begin
        writeback_valid[n] <= writeback_valid[n - 1];
      end
      cov_en <= command_op == OP_CLEAR || writeback_valid[8] || command_op == OP_SWEEP || command_op == OP_READ;
      cov_we <= command_op == OP_CLEAR || writeback_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    writeback_address[0] <= sweep_read_address;
    for (int n = 1; n < 9; n++) begin
      writeback_address[n] <= writeback_address[n - 1];
    end
    if (command_op == OP_CLEAR) begin
      cov_addr <= command_field[8:0];
    end else if (writeback_valid[8]) begin
      cov_addr <= writeback_address[8];
    end else if (command_op == OP_SWEEP) begin
      cov_addr <= sweep_read_address;
    end else if (command_op == OP_READ) begin
      cov_addr <= command_field[8:0];
    end
  end

  assign cov_wmask = 4'hF;

  // Lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    cmd_lane #(
      .LANE (FIRST_LANE + l)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .adjust         (adjust),
      .forget_shift   (forget_shift),
      .update_shift   (update_shift),
      .dither_en      (dither_en),
      .op_sweep       (op_sweep),
      .op_product     (op_product),
      .op_kind        (op_kind),
      .op_mode        (op_mode),
      .op_phase       (op_phase),
      .op_column      (op_column),
      .op_high        (op_high),
      .op_sub         (op_sub),
      .op_first       (op_first),
      .op_tile_start  (op_tile_start),
      .op_value_low   (op_value_low),
      .op_value_high  (op_value_high),
      .y_shift        (y_shift),
      .load_valid     (load_valid),
      .load_row       (load_row),
      .load_target    (load_target),
      .load_data      (load_data),
      .held_valid     (held_valid),
      .held_row       (held_row),
      .held_data      (held_data),
      .return_valid   (return_valid),
      .return_lane    (return_lane),
      .return_sum     (return_sum),
      .cov_rdata      (cov_rdata[64*l +: 64]),
      .cov_wdata      (cov_wdata[64*l +: 64]),
      .reduce_product (lane_products[64*l +: 64]),
      .row_low        (lane_row_low[64*l +: 64]),
      .row_high       (lane_row_high[64*l +: 64]),
      .flag_valid     (lane_flag_valid[4*l +: 4]),
      .flag_huge      (lane_flag_huge[4*l +: 4]),
      .flag_large     (lane_flag_large[4*l +: 4]),
      .y_word         (lane_y[96*l +: 96]),
      .y_saturated    (lane_y_saturated[6*l +: 6])
    );
  end

  // Partial reduction, the first two levels of the tree
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_sum[l] <= 33'($signed(lane_products[64*l +: 32])) + 33'($signed(lane_products[64*l + 32 +: 32]));
    end
    reduced_sum <= 34'(lane_sum[0]) + 34'(lane_sum[1]);
  end

  // Growth flags of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_huge <= 1'b0;
      flag_large <= 1'b0;
    end else begin
      flag_huge <= |(lane_flag_valid & lane_flag_huge);
      flag_large <= |(lane_flag_valid & lane_flag_large);
    end
  end

  // Tone value for the variance update, a cycle after its index
  always_ff @(posedge clk) begin
    variance_x <= variance_row[3] ? lane_row_high[16*variance_row[2:0] +: 16] : lane_row_low[16*variance_row[2:0] +: 16];
  end

  // Y rows toward the mode banks, the first lane's until the sequencer has taken it
  always_ff @(posedge clk) begin
    y_word <= command_y_second ? lane_y[191:96] : lane_y[95:0];
    y_saturated <= command_y_second ? lane_y_saturated[11:6] : lane_y_saturated[5:0];
  end

endmodule

// Schedule of the covariance engine over its four lanes: init clear, update sweep and product.
// The sweep visits the 32 slot tiles in order, one column every two cycles because each covariance
// word is read and written back on the same port, and updates the variances of each diagonal pair
// beside it. After sweep 4p + k the lanes run row blocks k and 7 - k of pass p (pair 4p + k), each
// as four sub-passes in columns of one mode a cycle, fetching the next column's words during the
// current one, and write each sub-pass's four Y rows during the next. A reduction tile visits only
// the four columns of the sub-pass's residue in twelve cycles each, and the diagonal pair is visited
// once for its reduction part and once for its direct part. The lanes sit in the two clusters,
// which follow the command word that we send them one cycle later.
module cmd_sequencer #(
  // The schedule, lanes and banks are built for four lanes only
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  output logic          enable,
  output logic          init_done,

  // Frames and passes
  input  logic [15:0]   frames_closed,
  input  logic [15:0]   passes_done,
  input  logic [15:0]   outputs_done,
  input  logic [127:0]  rx_mask0,
  input  logic [127:0]  rx_mask1,
  input  logic [3:0]    set_forget_shift0,
  input  logic [3:0]    set_forget_shift1,
  input  logic          set_dither_en0,
  input  logic          set_dither_en1,
  output logic [15:0]   sweeps_done,
  output logic [15:0]   pairs_done,
  output logic [4:0]    exponent,
  output logic          event_saturated,

  // Command word and broadcast to the lane clusters
  output logic [2:0]          command_op,
  output logic [11:0]         command_field,
  output logic                command_held,
  output logic [3:0]          command_held_row,
  output logic [1:0]          command_y_second,
  output logic [15:0]         broadcast_value,
  output logic [15:0]         broadcast_second,
  output logic                broadcast_load,
  output logic [3:0]          broadcast_load_row,
  output logic [1:0]          broadcast_load_target,
  output logic [1:0]          adjust,
  output logic [3:0]          forget_shift,
  output logic [5:0]          update_shift,
  output logic                dither_en,
  output logic [2:0]          y_shift,
  output logic                counting,
  output logic [3:0]          variance_row,

  // Results of the north and south clusters
  input  logic signed [33:0]  north_sum,
  input  logic signed [33:0]  south_sum,
  output logic                return_valid,
  output logic [1:0]          return_lane,
  output logic signed [34:0]  return_sum,
  input  logic                north_flag_huge,
  input  logic                north_flag_large,
  input  logic                south_flag_huge,
  input  logic                south_flag_large,
  input  logic [95:0]         north_y,
  input  logic [95:0]         south_y,
  input  logic [5:0]          north_y_saturated,
  input  logic [5:0]          south_y_saturated,
  input  logic [15:0]         north_x,
  input  logic [15:0]         south_x,

  // Variance and mean bank
  output logic          varmean_0_en,
  output logic          varmean_0_we,
  output logic [3:0]    varmean_0_wmask,
  output logic [7:0]    varmean_0_addr,
  output logic [31:0]   varmean_0_wdata,
  input  logic          varmean_0_gnt,
  output logic          varmean_1_en,
  output logic [7:0]    varmean_1_addr,
  input  logic          varmean_1_gnt,
  input  logic [31:0]   varmean_1_rdata,

  // Frame bank
  output logic          frame_0_en,
  output logic [7:0]    frame_0_addr,
  input  logic          frame_0_gnt,
  input  logic [31:0]   frame_0_rdata,

  // Mode banks 0 to 2
  output logic [2:0]    mode_0_en,
  output logic          mode_0_we,
  output logic [3:0]    mode_0_wmask,
  output logic [7:0]    mode_0_addr,
  output logic [95:0]   mode_0_wdata,
  input  logic [2:0]    mode_0_gnt,
  output logic          mode_1_en,
  output logic [7:0]    mode_1_addr,
  input  logic [95:0]   mode_1_rdata
);

  localparam logic [2:0] KIND_DIRECT = 3'd0;
  localparam logic [2:0] KIND_REDUCE = 3'd1;
  localparam logic [2:0] KIND_DIAGONAL = 3'd2;
  localparam logic [2:0] KIND_VARIANCE = 3'd3;
  localparam logic [2:0] KIND_FLUSH = 3'd4;
  localparam logic [2:0] KIND_DIAGONAL_REDUCE = 3'd5;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_CLEAR = 3'd1;
  localparam logic [2:0] OP_SWEEP = 3'd2;
  localparam logic [2:0] OP_RUN = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_WINDOW = 3'd5;

  localparam logic [1:0] TARGET_LOW = 2'd0;
  localparam logic [1:0] TARGET_HIGH = 2'd1;
  localparam logic [1:0] TARGET_VARIANCE = 2'd2;

  localparam logic [1:0] ADJUST_NONE = 2'd0;
  localparam logic [1:0] ADJUST_GROW = 2'd1;
  localparam logic [1:0] ADJUST_SHRINK = 2'd2;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_SETUP,
    SWEEP_PREAMBLE,
    SWEEP_COLUMNS,
    SWEEP_NEXT_PAIR,
    SWEEP_DRAIN
  } sweep_state_t;

  typedef enum logic [1:0] {
    PRODUCT_IDLE,
    PRODUCT_PREAMBLE,
    PRODUCT_RUN,
    PRODUCT_FINISH
  } product_state_t;

  // Slot tile numbers
  function automatic logic [4:0] diagonal_slot(input logic [1:0] pair);
    case (pair)
      2'd0: diagonal_slot = 5'd0;
      2'd1: diagonal_slot = 5'd14;
      2'd2: diagonal_slot = 5'd24;
      default: diagonal_slot = 5'd30;
    endcase
  endfunction

  function automatic logic [4:0] tile_slot(input logic [2:0] row_block, input logic [2:0] column_block);
    logic [4:0] odd_base;
    case (row_block[2:1])
      2'd0: odd_base = 5'd6;
      2'd1: odd_base = 5'd16;
      2'd2: odd_base = 5'd22;
      default: odd_base = 5'd28;
    endcase
    if (row_block[0]) begin
      tile_slot = odd_base + 5'(column_block);
    end else begin
      tile_slot = diagonal_slot(row_block[2:1]) + 5'(column_block) - 5'(row_block);
    end
  endfunction

  // Operation registers, the sequencer's own copy of what the clusters repeat a cycle later
  logic                 op_product;
  logic [2:0]           op_kind;
  logic [2:0]           op_mode;
  logic                 op_phase;
  logic                 op_long;
  logic [1:0]           op_lane;
  logic                 op_first;
  logic [4:0]           variance_index;
  logic                 variance_south;
  logic [15:0]          variance_x;
  logic                 tag_valid [4:0];
  logic [1:0]           tag_lane [4:0];
  logic                 y_next_north;
  logic [95:0]          y_next_word;

  // Init clear
  logic                 clear_cov_busy;
  logic [8:0]           clear_cov_address;
  logic                 clear_varmean_en;
  logic [7:0]           clear_varmean_address;

  // Work starts
  logic signed [15:0]   frames_ahead;
  logic signed [15:0]   pairs_ahead;
  logic signed [15:0]   sweeps_ahead;
  logic signed [15:0]   passes_ahead;
  logic signed [15:0]   outputs_ahead;
  logic                 sweep_start;
  logic                 product_start;
  logic                 write_allowed;

  // Sweep
  sweep_state_t         sweep_state;
  logic                 sweep_half;
  logic [1:0]           pair;
  logic                 grow_flag;
  logic                 shrink_flag;
  logic                 sweep_huge;
  logic                 sweep_large;
  logic [1:0]           adjust_next;
  logic [4:0]           exponent_next;
  logic [3:0]           forget_setting;
  logic                 sweep_parity;
  logic                 exec_diagonal;
  logic [3:0]           exec_index;
  logic [3:0]           exec_column;
  logic                 sweep_first;
  logic [3:0]           last_index;
  logic                 exec_uses_high;
  logic                 exec_row_high;
  logic                 exec_ready;
  logic                 sweep_issue;
  logic                 slot_end;
  logic                 low_full;
  logic                 high_full;
  logic [15:0]          low_buffer [15:0];
  logic [15:0]          high_buffer [15:0];
  logic                 low_load;
  logic                 high_load;
  logic                 low_shift;
  logic                 high_shift;
  logic                 preamble_active;
  logic                 preamble_launch;
  logic                 preamble_end;
  logic [3:0]           load_index;
  logic                 load_active;
  logic                 load_high;
  logic                 load_target_high;
  logic [2:0]           load_block;
  logic                 loader_launch;
  logic                 loader_end;
  logic [4:0]           drain_count;

  // Frame reads
  logic                 frame_start;
  logic [7:0]           frame_base;
  logic [5:0]           frame_count;
  logic                 frame_data_valid;
  logic [4:0]           frame_data_index;
  logic [127:0]         sweep_mask;
  logic [15:0]          mask_group;
  logic [3:0]           mask_column;
  logic                 mask_bit;
  logic [15:0]          frame_x;

  // Variance updates
  logic                 variance_start;
  logic                 variance_read_en;
  logic [7:0]           variance_read_addr;
  logic                 variance_write_en;
  logic [7:0]           variance_write_addr;
  logic [15:0]          variance_write_data;
  logic                 variance_issue_done;
  logic                 variance_done;
  logic                 variance_flag_valid;
  logic                 variance_flag_huge;
  logic                 variance_flag_large;

  // Product
  product_state_t       product_state;
  logic [1:0]           pair_index;
  logic                 read_half;
  logic                 write_half;
  logic [4:0]           pass_exponent;
  logic [4:0]           pass_exponent_next;
  logic signed [5:0]    exponent_change;
  logic                 running;
  logic                 window_end;
  logic                 window_tail;
  logic [2:0]           next_mode;
  logic                 fetch_valid;
  logic                 fetch_wait;
  logic [2:0]           fetch_kind;
  logic                 fetch_second;
  logic [2:0]           fetch_block;
  logic [1:0]           fetch_sub;
  logic [2:0]           fetch_tile;
  logic [3:0]           fetch_column;
  logic                 fetch_first;
  logic                 fetch_reduces;
  logic [3:0]           fetch_column_b;
  logic                 visit_end;
  logic                 last_step;
  logic                 fetch_reads_cov;
  logic [2:0]           broadcast_block;
  logic [4:0]           fetch_slot;
  logic                 step_end;
  logic                 step_flush;
  logic                 step_second;
  logic [2:0]           step_block;
  logic [1:0]           step_sub;
  logic [2:0]           step_kind;
  logic                 step_ready;
  logic                 broadcast_request;
  logic                 cov_request;
  logic [95:0]          broadcast_word;
  logic [15:0]          broadcast_next;
  logic [2:0]           exec_block;
  logic                 exec_second;
  logic [1:0]           exec_sub;
  logic                 run_end;
  logic                 subpass_begin;
  logic [2:0]           run_block;
  logic [1:0]           run_sub;
  logic                 variance_ready;
  logic                 variance_consume;
  logic                 prefetch_start;
  logic [2:0]           prefetch_block;
  logic                 prefetch_en;
  logic [7:0]           prefetch_addr;
  logic                 prefetch_data_valid;
  logic [4:0]           prefetch_data_index;

  // Held-v stream
  logic                 stream_launch;
  logic [2:0]           stream_launch_block;
  logic [4:0]           stream_count;
  logic [2:0]           stream_block;
  logic                 stream_request;
  logic                 stream_valid [2:0];
  logic [3:0]           stream_row [2:0];
  logic                 stream_idle;

  // Y writes
  logic                 y_trigger;
  logic [3:0]           y_countdown;
  logic                 y_armed;
  logic                 y_busy;
  logic                 y_start;
  logic [2:0]           y_block;
  logic [1:0]           y_sub;
  logic [1:0]           y_row;
  logic [1:0]           y_next_row;
  logic                 y_row_complete;
  logic                 y_row_load;
  logic                 y_idle;
  logic [5:0]           y_row_saturated;
  logic [2:0]           saturated_add;
  logic [9:0]           saturated_pending;

  // Init clear
  // Every covariance word is written once from the lanes' write data, which is 0 after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_cov_busy <= 1'b1;
      clear_cov_address <= '0;
    end else if (clear_cov_busy) begin
      clear_cov_address <= clear_cov_address + 9'd1;
      if (clear_cov_address == 9'd511) begin
        clear_cov_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_varmean_en <= 1'b1;
      clear_varmean_address <= '0;
    end else if (clear_varmean_en && varmean_0_gnt) begin
      clear_varmean_address <= clear_varmean_address + 8'd1;
      if (clear_varmean_address == 8'd255) begin
        clear_varmean_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= !clear_cov_busy && !clear_varmean_en;
    end
  end

  // Work starts
  // Pass p spans four frames. Sweep m waits for frame m to close and for pair m - 1, and pair j
  // waits for sweep j. The first pair of a pass (j = 4p) also waits for normalize p - 1, and the
  // Y writes of pair j wait until frame j has been sent (for j = 4p the last reader of the half).
  // The counters wrap, so each start compares differences of counters at one scale (passes_done
  // times four against pairs_done), which stay exact through the wrap.
  assign frames_ahead = frames_closed - sweeps_done;
  assign pairs_ahead = pairs_done - sweeps_done;
  assign sweeps_ahead = sweeps_done - pairs_done - 16'd1;
  assign passes_ahead = {passes_done[13:0], 2'b00} - pairs_done + {14'd0, pairs_done[1:0]};
  assign outputs_ahead = outputs_done - pairs_done - 16'd1;
  assign sweep_start = init_done && sweep_state == SWEEP_IDLE && product_state == PRODUCT_IDLE && frames_ahead > 16'sd0 && pairs_ahead >= 16'sd0;
  assign product_start = init_done && sweep_state == SWEEP_IDLE && product_state == PRODUCT_IDLE && sweeps_ahead >= 16'sd0 && passes_ahead >= 16'sd0;
  assign write_allowed = outputs_ahead >= 16'sd0;

  // Counters that move at the next edge, for the other units' clock enables
  assign counting = (sweep_state == SWEEP_DRAIN && drain_count == 5'd0 && variance_done) || (product_state == PRODUCT_FINISH && y_idle && saturated_pending == '0);

  // The clock may stop whenever nothing is running and nothing can start
  assign enable = !init_done || sweep_state != SWEEP_IDLE || product_state != PRODUCT_IDLE || sweep_start || product_start || event_saturated;

  // Sweep settings and exponent
  assign forget_setting = sweeps_done[0] ? set_forget_shift1 : set_forget_shift0;

  always_comb begin
    if (grow_flag && exponent != 5'd31) begin
      adjust_next = ADJUST_GROW;
      exponent_next = exponent + 5'd1;
    end else if (!grow_flag && shrink_flag && exponent != 5'd0) begin
      adjust_next = ADJUST_SHRINK;
      exponent_next = exponent - 5'd1;
    end else begin
      adjust_next = ADJUST_NONE;
      exponent_next = exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_half <= sweeps_done[0];
      forget_shift <= (forget_setting == 4'd0) ? 4'd1 : forget_setting;
      dither_en <= sweeps_done[0] ? set_dither_en1 : set_dither_en0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      adjust <= ADJUST_NONE;
      update_shift <= '0;
    end else if (sweep_state == SWEEP_SETUP) begin
      exponent <= exponent_next;
      adjust <= adjust_next;
      update_shift <= 6'(forget_shift) + 6'(exponent_next);
    end
  end

  // Growth flags over every stored result of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_huge <= 1'b0;
      sweep_large <= 1'b0;
      grow_flag <= 1'b0;
      shrink_flag <= 1'b0;
    end else if (sweep_state == SWEEP_SETUP) begin
      sweep_huge <= 1'b0;
      sweep_large <= 1'b0;
    end else begin
      sweep_huge <= sweep_huge || north_flag_huge || south_flag_huge || (variance_flag_valid && variance_flag_huge);
      sweep_large <= sweep_large || north_flag_large || south_flag_large || (variance_flag_valid && variance_flag_large);
      if (sweep_state == SWEEP_DRAIN && drain_count == 5'd0 && variance_done) begin
        grow_flag <= sweep_huge;
        shrink_flag <= !sweep_large;
      end
    end
  end

  // Sweep column order
  // Off-diagonal slot n of a pair uses the high buffer when n is even. Slot 0 follows the
  // diagonal pair, whose high half is exactly its column block, so only slots from 1 on are loaded.
  assign last_index = 4'd12 - {pair, 2'b00};
  assign exec_uses_high = !exec_index[0];
  assign exec_row_high = exec_index >= (4'd7 - {1'b0, pair, 1'b0});
  assign exec_ready = exec_diagonal ? (low_full && high_full) : (exec_uses_high ? high_full : low_full);
  assign sweep_issue = sweep_state == SWEEP_COLUMNS && !sweep_parity && exec_ready;
  assign slot_end = sweep_issue && exec_column == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweeps_done <= '0;
      pair <= '0;
      sweep_parity <= 1'b0;
      exec_diagonal <= 1'b0;
      exec_index <= '0;
      exec_column <= '0;
      sweep_first <= 1'b0;
      drain_count <= '0;
    end else begin
      sweep_parity <= !sweep_parity;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_SETUP;
          end
        end
        SWEEP_SETUP: begin
          pair <= '0;
          sweep_first <= 1'b1;
          sweep_state <= SWEEP_PREAMBLE;
        end
        SWEEP_PREAMBLE: begin
          if (preamble_end) begin
            exec_diagonal <= 1'b1;
            exec_index <= '0;
            exec_column <= '0;
            sweep_state <= SWEEP_COLUMNS;
          end
        end
        SWEEP_COLUMNS: begin
          if (sweep_issue) begin
            exec_column <= exec_column + 4'd1;
            sweep_first <= 1'b0;
          end
          if (slot_end) begin
            if (exec_diagonal) begin
              exec_diagonal <= 1'b0;
              exec_index <= '0;
            end else if (exec_index != last_index) begin
              exec_index <= exec_index + 4'd1;
            end else if (pair == 2'd3) begin
              drain_count <= 5'd16;
              sweep_state <= SWEEP_DRAIN;
            end else begin
              sweep_state <= SWEEP_NEXT_PAIR;
            end
          end
        end
        SWEEP_NEXT_PAIR: begin
          if (variance_issue_done) begin
            pair <= pair + 2'd1;
            sweep_state <= SWEEP_PREAMBLE;
          end
        end
        SWEEP_DRAIN: begin
          if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
          end else if (variance_done) begin
            sweeps_done <= sweeps_done + 16'd1;
            sweep_state <= SWEEP_IDLE;
          end
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // Tone loads from the frame bank
  // The preamble of a pair loads its 32 tones into the lanes' row registers and both column
  // buffers. During the pair the loader fills the buffer that the next slot needs.
  assign preamble_launch = sweep_state == SWEEP_PREAMBLE && !preamble_active;
  assign preamble_end = preamble_active && frame_data_valid && frame_data_index == 5'd31;
  assign load_target_high = !load_index[0];
  assign load_block = (load_index < (4'd7 - {1'b0, pair, 1'b0})) ? 3'({pair, 1'b1} + load_index) : 3'(load_index + {pair, 2'b00} - 4'd5);
  assign loader_launch = sweep_state == SWEEP_COLUMNS && !load_active && load_index <= last_index && !(load_target_high ? high_full : low_full);
  assign loader_end = load_active && frame_data_valid && frame_data_index == 5'd15;

  assign frame_start = preamble_launch || loader_launch;
  assign frame_base = preamble_launch ? {sweep_half, pair, 5'd0} : {sweep_half, load_block, 4'd0};
  assign frame_count = preamble_launch ? 6'd32 : 6'd16;

  cmd_fetch #(
    .ADDR_WIDTH (8)
  ) u_frame_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (frame_start),
    .base       (frame_base),
    .count      (frame_count),
    .gnt        (frame_0_gnt),
    .en         (frame_0_en),
    .addr       (frame_0_addr),
    .data_valid (frame_data_valid),
    .data_index (frame_data_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_active <= 1'b0;
      load_active <= 1'b0;
      load_index <= '0;
      low_full <= 1'b0;
      high_full <= 1'b0;
    end else begin
      if (preamble_launch) begin
        preamble_active <= 1'b1;
      end else if (preamble_end) begin
        preamble_active <= 1'b0;
      end

      if (preamble_end) begin
        load_index <= 4'd1;
      end else if (loader_end) begin
        load_index <= load_index + 4'd1;
      end

      if (loader_launch) begin
        load_active <= 1'b1;
      end else if (loader_end) begin
        load_active <= 1'b0;
      end

      if (preamble_end || (loader_end && !load_high)) begin
        low_full <= 1'b1;
      end else if (slot_end && (exec_diagonal || !exec_uses_high)) begin
        low_full <= 1'b0;
      end

      if (preamble_end || (loader_end && load_high)) begin
        high_full <= 1'b1;
      end else if (slot_end && !exec_diagonal && exec_uses_high) begin
        high_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loader_launch) begin
      load_high <= load_target_high;
    end
  end

  // Received mask, resolved in two steps beside the read latency
  // A missing tone's stored word is stale, so its x is forced to 0.
  assign sweep_mask = sweep_half ? rx_mask1 : rx_mask0;

  always_ff @(posedge clk) begin
    mask_group <= sweep_mask[16*frame_0_addr[6:4] +: 16];
    mask_column <= frame_0_addr[3:0];
    mask_bit <= mask_group[mask_column];
  end

  assign frame_x = mask_bit ? frame_0_rdata[15:0] : 16'd0;

  // Column buffers
  // Issuing a column rotates the buffer in use, so after 16 columns it holds its tones again.
  assign low_load = frame_data_valid && (preamble_active ? !frame_data_index[4] : (load_active && !load_high));
  assign high_load = frame_data_valid && (preamble_active ? frame_data_index[4] : (load_active && load_high));
  assign low_shift = low_load || (sweep_issue && (exec_diagonal || !exec_uses_high));
  assign high_shift = high_load || (sweep_issue && (exec_diagonal || exec_uses_high));

  always_ff @(posedge clk) begin
    if (low_shift) begin
      for (int n = 0; n < 15; n++) begin
        low_buffer[n] <= low_buffer[n + 1];
      end
      low_buffer[15] <= low_load ? frame_x : low_buffer[0];
    end
  end

  always_ff @(posedge clk) begin
    if (high_shift) begin
      for (int n = 0; n < 15; n++) begin
        high_buffer[n] <= high_buffer[n + 1];
      end
      high_buffer[15] <= high_load ? frame_x : high_buffer[0];
    end
  end

  // Variance updates of the pair
  // The tone values come from the lanes' row registers: both clusters select the row that the
  // index names within their half and register it, and we take the half of the index's lane.
  assign variance_row = {variance_index[4], variance_index[2:0]};
  assign variance_x = variance_south ? south_x : north_x;

  always_ff @(posedge clk) begin
    variance_south <= variance_index[3];
  end

  assign variance_start = preamble_end;

  cmd_variance u_variance (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (variance_start),
    .pair         (pair),
    .adjust       (adjust),
    .forget_shift (forget_shift),
    .update_shift (update_shift),
    .dither_en    (dither_en),
    .x_index      (variance_index),
    .x_value      (variance_x),
    .read_en      (variance_read_en),
    .read_addr    (variance_read_addr),
    .read_gnt     (varmean_1_gnt),
    .read_data    (varmean_1_rdata),
    .write_en     (variance_write_en),
    .write_addr   (variance_write_addr),
    .write_data   (variance_write_data),
    .write_gnt    (varmean_0_gnt),
    .issue_done   (variance_issue_done),
    .done         (variance_done),
    .flag_valid   (variance_flag_valid),
    .flag_huge    (variance_flag_huge),
    .flag_large   (variance_flag_large)
  );
  // Product schedule
  // A window is the columns' time in the lanes, one mode a cycle: twelve cycles for a reduction
  // column (two halves of six) and six for any other. During the last six cycles of the window of
  // column c the broadcast word of column c + 1 is read at mode 1 and its covariance word at mode 4,
  // so that they arrive just as column c + 1 starts.
  assign running = product_state == PRODUCT_RUN;
  assign window_tail = !op_long || op_phase;
  assign window_end = op_mode == 3'd5 && window_tail;
  assign next_mode = (op_mode == 3'd5) ? 3'd0 : op_mode + 3'd1;

  // Visits of a sub-pass: the reduction tiles, the diagonal pair's reduction part, the variance
  // column, the diagonal pair's direct part and the direct tiles. A reduction visit takes only
  // the four columns b with b mod 4 = s, whose rows the lanes own in sub-pass s.
  assign fetch_block = fetch_second ? 3'd7 - {1'b0, pair_index} : {1'b0, pair_index};
  assign fetch_reduces = fetch_kind == KIND_REDUCE || fetch_kind == KIND_DIAGONAL_REDUCE;
  assign fetch_column_b = fetch_reduces ? {fetch_column[1:0], fetch_sub} : fetch_column;
  assign visit_end = fetch_reduces ? fetch_column[1:0] == 2'd3 : fetch_column == 4'd15;
  assign last_step = fetch_second && fetch_sub == 2'd3;
  assign fetch_reads_cov = fetch_valid && (fetch_kind == KIND_DIRECT || fetch_reduces || fetch_kind == KIND_DIAGONAL);
  assign broadcast_block = (fetch_kind == KIND_DIAGONAL) ? fetch_block : fetch_tile;

  always_comb begin
    case (fetch_kind)
      KIND_REDUCE: fetch_slot = tile_slot(fetch_tile, fetch_block);
      KIND_DIAGONAL: fetch_slot = diagonal_slot(fetch_block[2:1]);
      KIND_DIAGONAL_REDUCE: fetch_slot = diagonal_slot(fetch_block[2:1]);
      default: fetch_slot = tile_slot(fetch_block, fetch_tile);
    endcase
  end

  assign broadcast_request = running && window_tail && op_mode == 3'd1 && fetch_valid && (fetch_kind == KIND_DIRECT || fetch_kind == KIND_DIAGONAL);
  assign cov_request = running && window_tail && op_mode == 3'd4 && fetch_reads_cov;

  // Sub-pass order of pair k: (k, 0) to (k, 3), (7 - k, 0) to (7 - k, 3), and a flush window
  assign step_end = fetch_valid && visit_end && ((fetch_kind == KIND_DIRECT && fetch_tile == 3'd7) || (fetch_kind == KIND_DIAGONAL && fetch_block == 3'd7));

  always_comb begin
    step_flush = 1'b0;
    if (fetch_wait || fetch_kind == KIND_FLUSH) begin
      step_second = fetch_second;
      step_sub = fetch_sub;
      step_flush = fetch_kind == KIND_FLUSH;
    end else if (fetch_sub != 2'd3) begin
      step_second = fetch_second;
      step_sub = fetch_sub + 2'd1;
    end else begin
      step_second = 1'b1;
      step_sub = 2'd0;
      step_flush = fetch_second;
    end
  end

  assign step_block = step_second ? 3'd7 - {1'b0, pair_index} : {1'b0, pair_index};

  always_comb begin
    if (step_flush) begin
      step_kind = KIND_FLUSH;
    end else if (step_block == 3'd0) begin
      step_kind = KIND_DIAGONAL_REDUCE;
    end else begin
      step_kind = KIND_REDUCE;
    end
  end

  // A sub-pass starts once the previous one's Y rows are written and, for the first sub-pass of a
  // row block, once the block's variances are loaded
  assign step_ready = y_idle && (step_flush || step_sub != 2'd0 || variance_ready);
  assign variance_consume = (product_state == PRODUCT_PREAMBLE && stream_idle && variance_ready) || (running && window_end && (step_end || fetch_wait) && step_ready && !step_flush && step_sub == 2'd0);

  assign run_end = running && window_end && op_product && op_kind == KIND_FLUSH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_state <= PRODUCT_IDLE;
      pairs_done <= '0;
      fetch_valid <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_kind <= KIND_DIRECT;
      fetch_second <= 1'b0;
      fetch_sub <= '0;
      fetch_tile <= '0;
      fetch_column <= '0;
      fetch_first <= 1'b0;
    end else begin
      case (product_state)
        PRODUCT_IDLE: begin
          if (product_start) begin
            product_state <= PRODUCT_PREAMBLE;
          end
        end
        PRODUCT_PREAMBLE: begin
          if (variance_consume) begin
            fetch_valid <= 1'b1;
            fetch_wait <= 1'b0;
            fetch_kind <= (pair_index == 2'd0) ? KIND_DIAGONAL_REDUCE : KIND_REDUCE;
            fetch_second <= 1'b0;
            fetch_sub <= '0;
            fetch_tile <= '0;
            fetch_column <= '0;
            fetch_first <= 1'b1;
            product_state <= PRODUCT_RUN;
          end
        end
        PRODUCT_RUN: begin
          if (run_end) begin
            product_state <= PRODUCT_FINISH;
          end
          if (window_end) begin
            if (step_end || fetch_wait) begin
              fetch_second <= step_second;
              fetch_sub <= step_sub;
              fetch_tile <= '0;
              fetch_column <= '0;
              fetch_first <= 1'b1;
              fetch_kind <= step_kind;
              fetch_valid <= step_ready;
              fetch_wait <= !step_ready;
            end else if (fetch_valid) begin
              fetch_first <= 1'b0;
              case (fetch_kind)
                KIND_FLUSH: begin
                  fetch_valid <= 1'b0;
                end
                KIND_VARIANCE: begin
                  fetch_kind <= KIND_DIAGONAL;
                  fetch_column <= '0;
                end
                KIND_REDUCE: begin
                  if (!visit_end) begin
                    fetch_column <= fetch_column + 4'd1;
                  end else if (fetch_tile + 3'd1 < fetch_block) begin
                    fetch_tile <= fetch_tile + 3'd1;
                    fetch_column <= '0;
                  end else begin
                    fetch_kind <= KIND_DIAGONAL_REDUCE;
                    fetch_column <= '0;
                  end
                end
                KIND_DIAGONAL_REDUCE: begin
                  if (!visit_end) begin
                    fetch_column <= fetch_column + 4'd1;
                  end else begin
                    fetch_kind <= KIND_VARIANCE;
                    fetch_column <= '0;
                  end
                end
                KIND_DIAGONAL: begin
                  if (!visit_end) begin
                    fetch_column <= fetch_column + 4'd1;
                  end else begin
                    fetch_kind <= KIND_DIRECT;
                    fetch_tile <= fetch_block + 3'd1;
                    fetch_column <= '0;
                  end
                end
                default: begin
                  if (!visit_end) begin
                    fetch_column <= fetch_column + 4'd1;
                  end else begin
                    fetch_tile <= fetch_tile + 3'd1;
                    fetch_column <= '0;
                  end
                end
              endcase
            end
          end
        end
        PRODUCT_FINISH: begin
          if (y_idle && saturated_pending == '0) begin
            pairs_done <= pairs_done + 16'd1;
            product_state <= PRODUCT_IDLE;
          end
        end
        default: begin
          product_state <= PRODUCT_IDLE;
        end
      endcase
    end
  end

  // Pair and pass constants
  // Pair 4p + k runs row blocks k and 7 - k of pass p, reading V from half (p - 1) mod 2 and
  // writing Y into half p mod 2. Y is shifted by 19 - (E - E_4p), with E_4p the exponent of the
  // pass's first pair. A sweep moves the exponent by at most one, so the shift stays within 16 to 22.
  assign pass_exponent_next = (pairs_done[1:0] == 2'd0) ? exponent : pass_exponent;
  assign exponent_change = 6'(exponent) - 6'(pass_exponent_next);

  always_ff @(posedge clk) begin
    if (product_start) begin
      pair_index <= pairs_done[1:0];
      read_half <= !pairs_done[2];
      write_half <= pairs_done[2];
      pass_exponent <= pass_exponent_next;
      y_shift <= 3'(6'sd3 - exponent_change);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!product_start || (exponent_change <= 6'sd3 && exponent_change >= -6'sd3));
    end
  end

  // Held-v stream
  // Sixteen mode-bank reads load the v of one row block into the lanes' second held set: before
  // the pair (block 0), from the start of each reduction tile but the last (the next tile's block),
  // and from the start of the diagonal pair's direct part (block 0 for the next sub-pass). A read
  // gives way to the broadcast read. Its words arrive only after the visit's first column has
  // copied the second set to the first.
  assign stream_launch = product_start || (running && window_end && fetch_valid && fetch_column == 4'd0 && (fetch_kind == KIND_REDUCE || (fetch_kind == KIND_DIAGONAL && !last_step)));
  assign stream_launch_block = (running && fetch_kind == KIND_REDUCE) ? fetch_tile + 3'd1 : 3'd0;
  assign stream_request = stream_count != 5'd16 && !broadcast_request;
  assign stream_idle = stream_count == 5'd16 && !stream_valid[0] && !stream_valid[1] && !stream_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= 5'd16;
      for (int n = 0; n < 3; n++) begin
        stream_valid[n] <= 1'b0;
      end
    end else begin
      if (stream_launch) begin
        stream_count <= '0;
      end else if (stream_request) begin
        stream_count <= stream_count + 5'd1;
      end
      stream_valid[0] <= stream_request;
      stream_valid[1] <= stream_valid[0];
      stream_valid[2] <= stream_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stream_launch) begin
      stream_block <= stream_launch_block;
    end
    stream_row[0] <= stream_count[3:0];
    stream_row[1] <= stream_row[0];
    stream_row[2] <= stream_row[1];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!stream_launch || stream_count == 5'd16);
    end
  end

  // Mode bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_1_en <= 1'b0;
    end else begin
      mode_1_en <= stream_request || broadcast_request;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_request) begin
      mode_1_addr <= {read_half, broadcast_block, fetch_column};
    end else if (stream_request) begin
      mode_1_addr <= {read_half, stream_block, stream_count[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (running && window_tail && op_mode == 3'd4) begin
      broadcast_word <= mode_1_rdata;
    end
  end

  always_comb begin
    case (next_mode)
      3'd1: broadcast_next = broadcast_word[31:16];
      3'd2: broadcast_next = broadcast_word[47:32];
      3'd3: broadcast_next = broadcast_word[63:48];
      3'd4: broadcast_next = broadcast_word[79:64];
      3'd5: broadcast_next = broadcast_word[95:80];
      default: broadcast_next = broadcast_word[15:0];
    endcase
  end

  // Held-v loads into the lanes
  // The clusters take the mode word itself from the banks' read port, a cycle after it was read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_held <= 1'b0;
    end else begin
      command_held <= stream_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid[2]) begin
      command_held_row <= stream_row[2];
    end
  end

  // Variance prefetch: block k before the pair, and block 7 - k after the variance column of
  // block k's last sub-pass has left the lanes
  assign prefetch_start = product_start || (running && window_end && op_product && op_kind == KIND_VARIANCE && exec_sub == 2'd3 && !exec_second);
  assign prefetch_block = product_start ? {1'b0, pairs_done[1:0]} : 3'd7 - {1'b0, pair_index};

  cmd_fetch #(
    .ADDR_WIDTH (8)
  ) u_variance_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (prefetch_start),
    .base       ({1'b1, prefetch_block, 4'd0}),
    .count      (6'd16),
    .gnt        (varmean_1_gnt),
    .en         (prefetch_en),
    .addr       (prefetch_addr),
    .data_valid (prefetch_data_valid),
    .data_index (prefetch_data_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_ready <= 1'b0;
    end else if (prefetch_data_valid && prefetch_data_index == 5'd15) begin
      variance_ready <= 1'b1;
    end else if (variance_consume) begin
      variance_ready <= 1'b0;
    end
  end

  // Row loads into the lanes
  // The second broadcast value carries the sweep's high column value with each issue and the load
  // data otherwise, because an issue never meets a load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_load <= 1'b0;
    end else begin
      broadcast_load <= (preamble_active && frame_data_valid) || prefetch_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_data_valid) begin
      broadcast_load_row <= prefetch_data_index[3:0];
      broadcast_load_target <= TARGET_VARIANCE;
    end else if (frame_data_valid) begin
      broadcast_load_row <= frame_data_index[3:0];
      broadcast_load_target <= frame_data_index[4] ? TARGET_HIGH : TARGET_LOW;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_issue) begin
      broadcast_second <= high_buffer[0];
    end else if (prefetch_data_valid) begin
      broadcast_second <= varmean_1_rdata[15:0];
    end else if (frame_data_valid) begin
      broadcast_second <= frame_x;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sweep_issue && ((preamble_active && frame_data_valid) || prefetch_data_valid)));
    end
  end


  // Lane operations
  // A reduction column's second half repeats the modes with the other entry of each bank, and
  // only its first half restarts the accumulators of a new sub-pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_product <= 1'b0;
      op_mode <= '0;
      op_phase <= 1'b0;
      op_long <= 1'b0;
      op_first <= 1'b0;
      exec_block <= '0;
      exec_second <= 1'b0;
      exec_sub <= '0;
    end else begin
      if (!running) begin
        op_product <= 1'b0;
        op_mode <= '0;
        op_phase <= 1'b0;
        op_long <= 1'b0;
      end else if (window_end) begin
        op_product <= fetch_valid;
        op_mode <= '0;
        op_phase <= 1'b0;
        op_long <= fetch_valid && fetch_reduces;
        op_first <= fetch_first;
        exec_block <= fetch_block;
        exec_second <= fetch_second;
        exec_sub <= fetch_sub;
      end else if (op_mode == 3'd5) begin
        op_mode <= '0;
        op_phase <= 1'b1;
        op_first <= 1'b0;
      end else begin
        op_mode <= op_mode + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_issue) begin
      op_kind <= exec_diagonal ? KIND_DIAGONAL : KIND_DIRECT;
      op_lane <= exec_column[3:2];
      broadcast_value <= (exec_diagonal || !exec_uses_high) ? low_buffer[0] : high_buffer[0];
    end else if (running) begin
      if (window_end) begin
        op_kind <= fetch_kind;
        op_lane <= fetch_column_b[3:2];
      end
      broadcast_value <= broadcast_next;
    end
  end

  // Command word
  // One operation a cycle: the init clear with its address, a sweep column, or a product cycle,
  // which is the start of a window with its column, a covariance read with its address, or
  // neither. The clusters count the modes of a window and the sweep addresses themselves, from 0
  // at the column that the sweep's first bit marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_op <= OP_NONE;
      command_field <= '0;
    end else begin
      if (clear_cov_busy) begin
        command_op <= OP_CLEAR;
        command_field <= {3'd0, clear_cov_address};
      end else if (sweep_issue) begin
        command_op <= OP_SWEEP;
        command_field <= {5'd0, sweep_first, exec_diagonal, exec_column, exec_row_high};
      end else if (!running) begin
        command_op <= OP_NONE;
      end else if (window_end) begin
        command_op <= OP_WINDOW;
        command_field <= {fetch_valid, fetch_kind, fetch_column_b, fetch_block[0], fetch_sub, fetch_first};
      end else if (cov_request) begin
        command_op <= OP_READ;
        command_field <= {3'd0, fetch_slot, fetch_column_b};
      end else begin
        command_op <= OP_RUN;
      end
    end
  end

  // Return tag, aligned with the lane products entering the tree, which the clusters' lanes
  // compute one cycle after this copy of their operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 5; n++) begin
        tag_valid[n] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= op_product && (op_kind == KIND_REDUCE || op_kind == KIND_DIAGONAL_REDUCE);
      for (int n = 1; n < 5; n++) begin
        tag_valid[n] <= tag_valid[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_lane[0] <= op_lane;
    for (int n = 1; n < 5; n++) begin
      tag_lane[n] <= tag_lane[n - 1];
    end
  end

  // Y writes, one sub-pass behind
  // The first column of a sub-pass moves the previous sub-pass's four rows out of the
  // accumulators, and its last mode reaches the clusters' Y registers thirteen cycles after the
  // column starts here. Y of pair j may only overwrite the half after the output of frame j has
  // left. The rows are written north, south, north, south (rows 0, 2, 1 and 3), and each cluster
  // turns to its second lane once its first row has been taken.
  assign subpass_begin = running && op_product && op_first && op_mode == 3'd0;
  assign y_trigger = subpass_begin && (exec_second || exec_sub != 2'd0);
  assign y_start = y_armed && !y_busy && write_allowed;
  assign y_row_complete = (mode_0_en & ~mode_0_gnt) == 3'd0;
  assign y_next_row = y_busy ? y_row + 2'd1 : 2'd0;
  assign y_row_load = y_start || (y_busy && y_row_complete && y_row != 2'd3);
  assign y_idle = !y_armed && !y_busy && y_countdown == 4'd0;
  assign y_next_north = !y_next_row[0];
  assign y_next_word = y_next_north ? north_y : south_y;
  assign y_row_saturated = y_next_north ? north_y_saturated : south_y_saturated;
  assign saturated_add = y_row_load ? 3'(y_row_saturated[0]) + 3'(y_row_saturated[1]) + 3'(y_row_saturated[2]) + 3'(y_row_saturated[3]) + 3'(y_row_saturated[4]) + 3'(y_row_saturated[5]) : 3'd0;

  always_ff @(posedge clk) begin
    if (subpass_begin) begin
      run_block <= exec_block;
      run_sub <= exec_sub;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_countdown <= '0;
      y_armed <= 1'b0;
      y_busy <= 1'b0;
      y_row <= '0;
      mode_0_en <= '0;
    end else begin
      if (y_trigger) begin
        y_countdown <= 4'd13;
      end else if (y_countdown != 4'd0) begin
        y_countdown <= y_countdown - 4'd1;
      end

      if (y_countdown == 4'd1) begin
        y_armed <= 1'b1;
      end else if (y_start) begin
        y_armed <= 1'b0;
      end

      if (y_start) begin
        y_busy <= 1'b1;
        y_row <= '0;
        mode_0_en <= 3'b111;
      end else if (y_busy && y_row_complete) begin
        if (y_row == 2'd3) begin
          y_busy <= 1'b0;
          mode_0_en <= '0;
        end else begin
          y_row <= y_row + 2'd1;
          mode_0_en <= 3'b111;
        end
      end else begin
        mode_0_en <= mode_0_en & ~mode_0_gnt;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (y_trigger) begin
      y_block <= run_block;
      y_sub <= run_sub;
    end
    if (y_row_load) begin
      mode_0_addr <= {write_half, y_block, y_next_row[0], y_next_row[1], y_sub};
      mode_0_wdata <= y_next_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_y_second <= '0;
    end else if (y_busy && y_row_complete && y_row == 2'd3) begin
      command_y_second <= '0;
    end else if (y_row_load) begin
      command_y_second[y_next_row[0]] <= 1'b1;
    end
  end

  assign mode_0_we = 1'b1;
  assign mode_0_wmask = 4'hF;

  // Saturation events, one pulse per saturated Y entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_pending <= '0;
      event_saturated <= 1'b0;
    end else if (saturated_pending != '0) begin
      saturated_pending <= saturated_pending - 10'd1 + 10'(saturated_add);
      event_saturated <= 1'b1;
    end else begin
      saturated_pending <= 10'(saturated_add);
      event_saturated <= 1'b0;
    end
  end

  // Variance and mean bank ports
  // The init clear, the sweep and the product never overlap, so their requests are simply merged.
  assign varmean_0_en = clear_varmean_en || variance_write_en;
  assign varmean_0_we = 1'b1;
  assign varmean_0_wmask = 4'hF;
  assign varmean_0_addr = clear_varmean_en ? clear_varmean_address : variance_write_addr;
  assign varmean_0_wdata = clear_varmean_en ? 32'd0 : {16'd0, variance_write_data};
  assign varmean_1_en = variance_read_en || prefetch_en;
  assign varmean_1_addr = prefetch_en ? prefetch_addr : variance_read_addr;
  // Reduction over the clusters and the return to the lanes
  if (LANES != 4) begin : g_lane_count
    $error("cmd_sequencer needs LANES = 4, one lane per pair of covariance banks");
  end

  cmd_reduce u_reduce (
    .clk         (clk),
    .rst_n       (rst_n),
    .north_sum   (north_sum),
    .south_sum   (south_sum),
    .tag_valid   (tag_valid[4]),
    .tag_lane    (tag_lane[4]),
    .sum         (return_sum),
    .sum_valid   (return_valid),
    .sum_lane    (return_lane)
  );

endmodule

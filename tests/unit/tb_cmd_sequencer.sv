// Unit testbench of the covariance engine (sequencer and both lane clusters) against vectors from
// sequencer_vectors.py
`timescale 1ns / 1ps

module tb_cmd_sequencer;

  localparam int TONES = 128;
  localparam int MAX_FRAMES = 16;
  localparam int EXPECT_WORDS = 4096 + 128 + 384 + 2;
  localparam int FRAME_WORDS = 133;
  localparam int TIMEOUT = 40000;

  logic          clk;
  logic          rst_n;
  logic          enable;
  logic          enable_latch;
  logic          gated_clk;
  logic          cluster_enable;
  logic          cluster_latch;
  logic          cluster_clk;
  logic          init_done;
  logic [15:0]   frames_closed;
  logic [15:0]   passes_done;
  logic [15:0]   outputs_done;
  logic [127:0]  rx_mask [2];
  logic [3:0]    set_forget_shift [2];
  logic          set_dither_en [2];
  logic [15:0]   sweeps_done;
  logic [15:0]   pairs_done;
  logic [4:0]    exponent;
  logic          event_saturated;

  // Command word and broadcast
  logic [2:0]          command_op;
  logic [11:0]         command_field;
  logic                command_held;
  logic [3:0]          command_held_row;
  logic [1:0]          command_y_second;
  logic [15:0]         broadcast_value;
  logic [15:0]         broadcast_second;
  logic                broadcast_load;
  logic [3:0]          broadcast_load_row;
  logic [1:0]          broadcast_load_target;
  logic [1:0]          lane_adjust;
  logic [3:0]          lane_forget_shift;
  logic [5:0]          lane_update_shift;
  logic                lane_dither_en;
  logic [2:0]          lane_y_shift;
  logic                counting;
  logic [3:0]          variance_row;

  // Cluster results
  logic signed [33:0]  north_sum;
  logic signed [33:0]  south_sum;
  logic                return_valid;
  logic [1:0]          return_lane;
  logic signed [34:0]  return_sum;
  logic                north_flag_huge;
  logic                north_flag_large;
  logic                south_flag_huge;
  logic                south_flag_large;
  logic [95:0]         north_y;
  logic [95:0]         south_y;
  logic [5:0]          north_y_saturated;
  logic [5:0]          south_y_saturated;
  logic [15:0]         north_x;
  logic [15:0]         south_x;
  logic [95:0]         mode_copy;

  // Covariance banks, port 0 of four from each cluster
  logic [1:0]          cov_en;
  logic [1:0]          cov_we;
  logic [3:0]          cov_wmask [2];
  logic [8:0]          cov_addr [2];
  logic [255:0]        cov_wdata;
  logic [255:0]        cov_rdata;
  logic          varmean_0_en;
  logic          varmean_0_we;
  logic [3:0]    varmean_0_wmask;
  logic [7:0]    varmean_0_addr;
  logic [31:0]   varmean_0_wdata;
  logic          varmean_0_gnt;
  logic          varmean_1_en;
  logic [7:0]    varmean_1_addr;
  logic          varmean_1_gnt;
  logic [31:0]   varmean_1_rdata;
  logic          frame_0_en;
  logic [7:0]    frame_0_addr;
  logic          frame_0_gnt;
  logic [31:0]   frame_0_rdata;
  logic [2:0]    mode_0_en;
  logic          mode_0_we;
  logic [3:0]    mode_0_wmask;
  logic [7:0]    mode_0_addr;
  logic [95:0]   mode_0_wdata;
  logic [2:0]    mode_0_gnt;
  logic          mode_1_en;
  logic [7:0]    mode_1_addr;
  logic [95:0]   mode_1_rdata;

  // Primary clients of the shared ports
  logic          busy_varmean_0;
  logic          busy_varmean_1;
  logic          busy_frame_0;
  logic [2:0]    busy_mode_0;
  logic [7:0]    primary_address;
  logic [31:0]   primary_data;

  logic          bank_varmean_en0;
  logic          bank_varmean_we0;
  logic [7:0]    bank_varmean_addr0;
  logic [31:0]   bank_varmean_wdata0;
  logic [31:0]   bank_varmean_rdata0;
  logic          bank_varmean_en1;
  logic [7:0]    bank_varmean_addr1;
  logic          bank_frame_en0;
  logic [7:0]    bank_frame_addr0;
  logic [31:0]   bank_frame_rdata1;
  logic [31:0]   bank_mode_rdata0 [3];

  logic [31:0]   init_words [5120];
  logic [31:0]   frame_words [MAX_FRAMES * FRAME_WORDS];
  logic [31:0]   mode_words [MAX_FRAMES * 384];
  logic [31:0]   expect_words [MAX_FRAMES * EXPECT_WORDS];
  logic [31:0]   config_words [3];

  int            frame_count;
  logic          init_checked;
  int            errors;
  int            deny_percent;
  int            burst_period;
  int            gating;
  int            seed;
  int            normalize_cycles;
  int            cycle;
  int            saturated_seen;
  int            sweep_begin [MAX_FRAMES];
  int            sweep_cycles [MAX_FRAMES];
  int            product_begin [MAX_FRAMES];
  int            product_cycles [MAX_FRAMES];
  int            pass_count;
  int            sweeps_checked;
  string         vectors;

  // Clock and the clock gates that the top places in front of the units
  // The sequencer's gate passes exactly the edges that its enable asks for. Each cluster's gate
  // passes the edge one cycle after each edge of the sequencer, as the top's registered cluster
  // enables do, so a cluster never runs on its own.
  initial begin
    clk = 1'b0;
    forever #4.8828125 clk = !clk;
  end

  always_latch begin
    if (!clk) begin
      enable_latch = enable || gating == 0;
    end
  end

  assign gated_clk = clk && enable_latch;

  always_ff @(posedge clk) begin
    cluster_enable <= enable_latch;
  end

  // Gating 2 gives the clusters the sequencer's own edges, and gating 3 drops one of their edges
  // in every 1,000 cycles. Both are bad inputs that the checks of the cluster clock must refuse.
  always_latch begin
    if (!clk) begin
      case (gating)
        0: cluster_latch = 1'b1;
        2: cluster_latch = enable_latch;
        3: cluster_latch = cluster_enable && cycle % 1000 != 999;
        default: cluster_latch = cluster_enable;
      endcase
    end
  end

  assign cluster_clk = clk && cluster_latch;

  cmd_sequencer #(
    .LANES (4)
  ) u_sequencer (
    .clk                   (gated_clk),
    .rst_n                 (rst_n),
    .enable                (enable),
    .init_done             (init_done),
    .frames_closed         (frames_closed),
    .passes_done           (passes_done),
    .outputs_done          (outputs_done),
    .rx_mask0              (rx_mask[0]),
    .rx_mask1              (rx_mask[1]),
    .set_forget_shift0     (set_forget_shift[0]),
    .set_forget_shift1     (set_forget_shift[1]),
    .set_dither_en0        (set_dither_en[0]),
    .set_dither_en1        (set_dither_en[1]),
    .sweeps_done           (sweeps_done),
    .pairs_done            (pairs_done),
    .exponent              (exponent),
    .event_saturated       (event_saturated),
    .command_op            (command_op),
    .command_field         (command_field),
    .command_held          (command_held),
    .command_held_row      (command_held_row),
    .command_y_second      (command_y_second),
    .broadcast_value       (broadcast_value),
    .broadcast_second      (broadcast_second),
    .broadcast_load        (broadcast_load),
    .broadcast_load_row    (broadcast_load_row),
    .broadcast_load_target (broadcast_load_target),
    .adjust                (lane_adjust),
    .forget_shift          (lane_forget_shift),
    .update_shift          (lane_update_shift),
    .dither_en             (lane_dither_en),
    .y_shift               (lane_y_shift),
    .counting              (counting),
    .variance_row          (variance_row),
    .north_sum             (north_sum),
    .south_sum             (south_sum),
    .return_valid          (return_valid),
    .return_lane           (return_lane),
    .return_sum            (return_sum),
    .north_flag_huge       (north_flag_huge),
    .north_flag_large      (north_flag_large),
    .south_flag_huge       (south_flag_huge),
    .south_flag_large      (south_flag_large),
    .north_y               (north_y),
    .south_y               (south_y),
    .north_y_saturated     (north_y_saturated),
    .south_y_saturated     (south_y_saturated),
    .north_x               (north_x),
    .south_x               (south_x),
    .varmean_0_en          (varmean_0_en),
    .varmean_0_we          (varmean_0_we),
    .varmean_0_wmask       (varmean_0_wmask),
    .varmean_0_addr        (varmean_0_addr),
    .varmean_0_wdata       (varmean_0_wdata),
    .varmean_0_gnt         (varmean_0_gnt),
    .varmean_1_en          (varmean_1_en),
    .varmean_1_addr        (varmean_1_addr),
    .varmean_1_gnt         (varmean_1_gnt),
    .varmean_1_rdata       (varmean_1_rdata),
    .frame_0_en            (frame_0_en),
    .frame_0_addr          (frame_0_addr),
    .frame_0_gnt           (frame_0_gnt),
    .frame_0_rdata         (frame_0_rdata),
    .mode_0_en             (mode_0_en),
    .mode_0_we             (mode_0_we),
    .mode_0_wmask          (mode_0_wmask),
    .mode_0_addr           (mode_0_addr),
    .mode_0_wdata          (mode_0_wdata),
    .mode_0_gnt            (mode_0_gnt),
    .mode_1_en             (mode_1_en),
    .mode_1_addr           (mode_1_addr),
    .mode_1_rdata          (mode_1_rdata)
  );

  // Lane clusters
  // As in the top, the north cluster takes the mode word from port 1's read register and the
  // south cluster from a copy registered on its own clock.
  always_ff @(posedge cluster_clk) begin
    mode_copy <= mode_1_rdata;
  end

  cmd_cluster #(
    .FIRST_LANE    (0),
    .MODE_REGISTER (1)
  ) u_north (
    .clk                   (cluster_clk),
    .rst_n                 (rst_n),
    .command_op            (command_op),
    .command_field         (command_field),
    .command_held          (command_held),
    .command_held_row      (command_held_row),
    .command_y_second      (command_y_second[0]),
    .broadcast_value       (broadcast_value),
    .broadcast_second      (broadcast_second),
    .broadcast_load        (broadcast_load),
    .broadcast_load_row    (broadcast_load_row),
    .broadcast_load_target (broadcast_load_target),
    .adjust                (lane_adjust),
    .forget_shift          (lane_forget_shift),
    .update_shift          (lane_update_shift),
    .dither_en             (lane_dither_en),
    .y_shift               (lane_y_shift),
    .mode_word             (mode_1_rdata),
    .variance_row          (variance_row),
    .return_valid          (return_valid),
    .return_lane           (return_lane),
    .return_sum            (return_sum),
    .cov_en                (cov_en[0]),
    .cov_we                (cov_we[0]),
    .cov_wmask             (cov_wmask[0]),
    .cov_addr              (cov_addr[0]),
    .cov_wdata             (cov_wdata[127:0]),
    .cov_rdata             (cov_rdata[127:0]),
    .reduced_sum           (north_sum),
    .flag_huge             (north_flag_huge),
    .flag_large            (north_flag_large),
    .y_word                (north_y),
    .y_saturated           (north_y_saturated),
    .variance_x            (north_x)
  );

  cmd_cluster #(
    .FIRST_LANE    (2),
    .MODE_REGISTER (0)
  ) u_south (
    .clk                   (cluster_clk),
    .rst_n                 (rst_n),
    .command_op            (command_op),
    .command_field         (command_field),
    .command_held          (command_held),
    .command_held_row      (command_held_row),
    .command_y_second      (command_y_second[1]),
    .broadcast_value       (broadcast_value),
    .broadcast_second      (broadcast_second),
    .broadcast_load        (broadcast_load),
    .broadcast_load_row    (broadcast_load_row),
    .broadcast_load_target (broadcast_load_target),
    .adjust                (lane_adjust),
    .forget_shift          (lane_forget_shift),
    .update_shift          (lane_update_shift),
    .dither_en             (lane_dither_en),
    .y_shift               (lane_y_shift),
    .mode_word             (mode_copy),
    .variance_row          (variance_row),
    .return_valid          (return_valid),
    .return_lane           (return_lane),
    .return_sum            (return_sum),
    .cov_en                (cov_en[1]),
    .cov_we                (cov_we[1]),
    .cov_wmask             (cov_wmask[1]),
    .cov_addr              (cov_addr[1]),
    .cov_wdata             (cov_wdata[255:128]),
    .cov_rdata             (cov_rdata[255:128]),
    .reduced_sum           (south_sum),
    .flag_huge             (south_flag_huge),
    .flag_large            (south_flag_large),
    .y_word                (south_y),
    .y_saturated           (south_y_saturated),
    .variance_x            (south_x)
  );

  // Covariance banks
  // Banks 0 to 3 belong to the north cluster, 4 to 7 to the south cluster.
  for (genvar b = 0; b < 8; b++) begin : g_cov
    cmd_sram_512x32 u_bank (
      .clk    (clk),
      .en0    (cov_en[b / 4]),
      .we0    (cov_we[b / 4]),
      .wmask0 (cov_wmask[b / 4]),
      .addr0  (cov_addr[b / 4]),
      .wdata0 (cov_wdata[32*b +: 32]),
      .rdata0 (cov_rdata[32*b +: 32])
    );
  end

  // Port arbitration as in the top: the secondary gets the port when the primary does not ask
  assign varmean_0_gnt = !busy_varmean_0;
  assign varmean_1_gnt = !busy_varmean_1;
  assign frame_0_gnt = !busy_frame_0;
  assign mode_0_gnt = ~busy_mode_0;

  // The primaries write means (0 to 127) and read anywhere, so a read of theirs moves rdata.
  // Ingest writes no mean before init ends, so the port 0 primary only reads until the clear is checked.
  assign bank_varmean_en0 = busy_varmean_0 ? 1'b1 : varmean_0_en;
  assign bank_varmean_we0 = busy_varmean_0 ? init_checked : varmean_0_we;
  assign bank_varmean_addr0 = busy_varmean_0 ? {1'b0, primary_address[6:0]} : varmean_0_addr;
  assign bank_varmean_wdata0 = busy_varmean_0 ? primary_data : varmean_0_wdata;
  assign bank_varmean_en1 = busy_varmean_1 ? 1'b1 : varmean_1_en;
  assign bank_varmean_addr1 = busy_varmean_1 ? primary_address : varmean_1_addr;
  assign bank_frame_en0 = busy_frame_0 ? 1'b1 : frame_0_en;
  assign bank_frame_addr0 = busy_frame_0 ? primary_address : frame_0_addr;

  cmd_sram_256x32 u_varmean (
    .clk    (clk),
    .en0    (bank_varmean_en0),
    .we0    (bank_varmean_we0),
    .wmask0 (4'hF),
    .addr0  (bank_varmean_addr0),
    .wdata0 (bank_varmean_wdata0),
    .rdata0 (bank_varmean_rdata0),
    .en1    (bank_varmean_en1),
    .addr1  (bank_varmean_addr1),
    .rdata1 (varmean_1_rdata)
  );

  cmd_sram_256x32 u_frame (
    .clk    (clk),
    .en0    (bank_frame_en0),
    .we0    (1'b0),
    .wmask0 (4'h0),
    .addr0  (bank_frame_addr0),
    .wdata0 (32'd0),
    .rdata0 (frame_0_rdata),
    .en1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (bank_frame_rdata1)
  );

  for (genvar k = 0; k < 3; k++) begin : g_mode
    cmd_sram_256x32 u_bank (
      .clk    (clk),
      .en0    (busy_mode_0[k] ? 1'b1 : mode_0_en[k]),
      .we0    (busy_mode_0[k] ? 1'b0 : mode_0_we),
      .wmask0 (mode_0_wmask),
      .addr0  (busy_mode_0[k] ? primary_address : mode_0_addr),
      .wdata0 (mode_0_wdata[32*k +: 32]),
      .rdata0 (bank_mode_rdata0[k]),
      .en1    (mode_1_en),
      .addr1  (mode_1_addr),
      .rdata1 (mode_1_rdata[32*k +: 32])
    );
  end

  // Primary traffic: random single cycles, or bursts of 128 back-to-back accesses
  always_ff @(posedge clk) begin
    int phase;
    cycle <= cycle + 1;
    primary_address <= 8'($urandom);
    primary_data <= $urandom;
    phase = (burst_period > 0) ? (cycle % burst_period) : burst_period;
    if (burst_period > 0 && phase < 128) begin
      busy_varmean_0 <= 1'b1;
      busy_varmean_1 <= 1'b1;
      busy_frame_0 <= 1'b1;
      busy_mode_0 <= 3'b111;
    end else begin
      busy_varmean_0 <= ($urandom % 100) < deny_percent;
      busy_varmean_1 <= ($urandom % 100) < deny_percent;
      busy_frame_0 <= ($urandom % 100) < deny_percent;
      busy_mode_0[0] <= ($urandom % 100) < deny_percent;
      busy_mode_0[1] <= ($urandom % 100) < deny_percent;
      busy_mode_0[2] <= ($urandom % 100) < deny_percent;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n && varmean_1_en && varmean_0_en && !varmean_0_we) begin
      $error("variance bank port 0 read by the sequencer");
    end
    if (rst_n && mode_0_en != 3'd0 && $signed(outputs_done - pairs_done) < 16'sd1) begin
      $error("Y write of pair %0d before frame %0d was sent", pairs_done, pairs_done);
      errors++;
    end
    if (rst_n && enable == 1'b0 && (varmean_0_en || varmean_1_en || frame_0_en || mode_0_en != 3'd0 || mode_1_en || event_saturated)) begin
      $error("request or event while enable is low");
    end
  end

  // A cluster's clock runs whenever the sequencer shows it a command, and a cluster asks its banks
  // only in a cycle whose edge it takes, so a stopped clock never repeats a request.
  always_ff @(posedge clk) begin
    if (rst_n && (command_op != 3'd0 || command_held || broadcast_load) && !cluster_latch) begin
      $error("command %0d on the word while the clusters' clock stops", command_op);
      errors++;
    end
    if (rst_n && cov_en != 2'b00 && !cluster_latch) begin
      $error("covariance request %b while the clusters' clock stops", cov_en);
      errors++;
    end
  end

  // Start rules of the frame schedule: sweep m reads frames only once frame m has closed and
  // pair m - 1 is done (F - S >= 1, K - S >= 0), and pair j reads modes only once sweep j and,
  // for the first pair of a pass, the previous normalize are done (S - K >= 1,
  // 4P - K + (K mod 4) >= 0).
  always_ff @(posedge clk) begin
    if (rst_n && init_checked && frame_0_en && !($signed(frames_closed - sweeps_done) >= 16'sd1 && $signed(pairs_done - sweeps_done) >= 16'sd0)) begin
      $error("sweep %0d reads a frame with F = %0d and K = %0d", sweeps_done, frames_closed, pairs_done);
      errors++;
    end
    if (rst_n && init_checked && mode_1_en
        && !($signed(sweeps_done - pairs_done) >= 16'sd1 && $signed({passes_done[13:0], 2'b00} - pairs_done + {14'd0, pairs_done[1:0]}) >= 16'sd0)) begin
      $error("pair %0d reads modes with S = %0d and P = %0d", pairs_done, sweeps_done, passes_done);
      errors++;
    end
  end

  always_ff @(posedge clk) begin
    if (event_saturated && enable_latch) begin
      saturated_seen <= saturated_seen + 1;
    end
  end

  // Backdoor access to the bank models
  task automatic fill_banks();
    for (int a = 0; a < 512; a++) begin
      g_cov[0].u_bank.u_macro.mem[a] = $urandom;
      g_cov[1].u_bank.u_macro.mem[a] = $urandom;
      g_cov[2].u_bank.u_macro.mem[a] = $urandom;
      g_cov[3].u_bank.u_macro.mem[a] = $urandom;
      g_cov[4].u_bank.u_macro.mem[a] = $urandom;
      g_cov[5].u_bank.u_macro.mem[a] = $urandom;
      g_cov[6].u_bank.u_macro.mem[a] = $urandom;
      g_cov[7].u_bank.u_macro.mem[a] = $urandom;
    end
    for (int a = 0; a < 256; a++) begin
      u_varmean.u_macro.mem[a] = $urandom;
    end
  endtask

  task automatic load_banks();
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        case (b)
          0: g_cov[0].u_bank.u_macro.mem[a] = init_words[512*b + a];
          1: g_cov[1].u_bank.u_macro.mem[a] = init_words[512*b + a];
          2: g_cov[2].u_bank.u_macro.mem[a] = init_words[512*b + a];
          3: g_cov[3].u_bank.u_macro.mem[a] = init_words[512*b + a];
          4: g_cov[4].u_bank.u_macro.mem[a] = init_words[512*b + a];
          5: g_cov[5].u_bank.u_macro.mem[a] = init_words[512*b + a];
          6: g_cov[6].u_bank.u_macro.mem[a] = init_words[512*b + a];
          default: g_cov[7].u_bank.u_macro.mem[a] = init_words[512*b + a];
        endcase
      end
    end
    for (int a = 0; a < 256; a++) begin
      u_varmean.u_macro.mem[a] = init_words[4096 + a];
      g_mode[0].u_bank.u_macro.mem[a] = init_words[4352 + a];
      g_mode[1].u_bank.u_macro.mem[a] = init_words[4608 + a];
      g_mode[2].u_bank.u_macro.mem[a] = init_words[4864 + a];
    end
  endtask

  function automatic logic [31:0] cov_word(int b, int a);
    case (b)
      0: return g_cov[0].u_bank.u_macro.mem[a];
      1: return g_cov[1].u_bank.u_macro.mem[a];
      2: return g_cov[2].u_bank.u_macro.mem[a];
      3: return g_cov[3].u_bank.u_macro.mem[a];
      4: return g_cov[4].u_bank.u_macro.mem[a];
      5: return g_cov[5].u_bank.u_macro.mem[a];
      6: return g_cov[6].u_bank.u_macro.mem[a];
      default: return g_cov[7].u_bank.u_macro.mem[a];
    endcase
  endfunction

  function automatic logic [31:0] mode_word(int k, int a);
    case (k)
      0: return g_mode[0].u_bank.u_macro.mem[a];
      1: return g_mode[1].u_bank.u_macro.mem[a];
      default: return g_mode[2].u_bank.u_macro.mem[a];
    endcase
  endfunction

  // Pass p's result goes into half p mod 2, where pass p + 1 reads it as V
  task automatic write_modes(int p);
    int half;
    half = p % 2;
    for (int t = 0; t < TONES; t++) begin
      g_mode[0].u_bank.u_macro.mem[128*half + t] = mode_words[384*p + t];
      g_mode[1].u_bank.u_macro.mem[128*half + t] = mode_words[384*p + 128 + t];
      g_mode[2].u_bank.u_macro.mem[128*half + t] = mode_words[384*p + 256 + t];
    end
  endtask

  task automatic write_frame(int f);
    int half;
    int base;
    half = f % 2;
    base = FRAME_WORDS * f;
    for (int t = 0; t < TONES; t++) begin
      u_frame.u_macro.mem[128*half + t] = frame_words[base + t];
    end
    rx_mask[half] = {frame_words[base + 131], frame_words[base + 130], frame_words[base + 129], frame_words[base + 128]};
    set_forget_shift[half] = frame_words[base + 132][3:0];
    set_dither_en[half] = frame_words[base + 132][4];
  endtask

  task automatic check_sweep(int f);
    int base;
    int bad;
    base = EXPECT_WORDS * f;
    bad = 0;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (cov_word(b, a) !== expect_words[base + 512*b + a]) begin
          if (bad < 8) begin
            $display("frame %0d covariance bank %0d word %0d: %08x, expected %08x", f, b, a, cov_word(b, a), expect_words[base + 512*b + a]);
          end
          bad++;
        end
      end
    end
    for (int t = 0; t < TONES; t++) begin
      if (u_varmean.u_macro.mem[128 + t] !== expect_words[base + 4096 + t]) begin
        if (bad < 8) begin
          $display("frame %0d variance %0d: %08x, expected %08x", f, t, u_varmean.u_macro.mem[128 + t], expect_words[base + 4096 + t]);
        end
        bad++;
      end
    end
    if (32'(exponent) !== expect_words[base + 4608]) begin
      $display("frame %0d exponent %0d, expected %0d", f, exponent, expect_words[base + 4608]);
      bad++;
    end
    errors += bad;
  endtask

  // Pass p's pairs follow sweeps 4p to 4p + 3 and write Y into half p mod 2
  task automatic check_product(int p);
    int base;
    int half;
    int bad;
    int f;
    f = 4 * p + 3;
    base = EXPECT_WORDS * f + 4224;
    half = p % 2;
    bad = 0;
    for (int k = 0; k < 3; k++) begin
      for (int t = 0; t < TONES; t++) begin
        if (mode_word(k, 128*half + t) !== expect_words[base + 128*k + t]) begin
          if (bad < 8) begin
            $display("pass %0d Y bank %0d tone %0d: %08x, expected %08x", p, k, t, mode_word(k, 128*half + t), expect_words[base + 128*k + t]);
          end
          bad++;
        end
      end
    end
    if (saturated_seen != int'(expect_words[base + 385])) begin
      $display("pass %0d saturated %0d, expected %0d", p, saturated_seen, expect_words[base + 385]);
      bad++;
    end
    errors += bad;
  endtask

  // Frames: frame f is written into its half once sweep f - 2 no longer reads it (F - S <= 1)
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lanes/vectors";
    end
    if (!$value$plusargs("deny=%d", deny_percent)) begin
      deny_percent = 0;
    end
    if (!$value$plusargs("burst=%d", burst_period)) begin
      burst_period = 0;
    end
    if (!$value$plusargs("gating=%d", gating)) begin
      gating = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("normalize=%d", normalize_cycles)) begin
      normalize_cycles = 1250;
    end
    void'($urandom(seed));
    $readmemh({vectors, "/init.hex"}, init_words);
    $readmemh({vectors, "/frames.hex"}, frame_words);
    $readmemh({vectors, "/modes.hex"}, mode_words);
    $readmemh({vectors, "/expect.hex"}, expect_words);
    $readmemh({vectors, "/config.hex"}, config_words);
    frame_count = int'(config_words[0]);
    pass_count = frame_count / 4;
    sweeps_checked = 0;

    errors = 0;
    cycle = 0;
    init_checked = 1'b0;
    saturated_seen = 0;
    frames_closed = '0;
    passes_done = '0;
    outputs_done = '0;
    rx_mask[0] = '0;
    rx_mask[1] = '0;
    set_forget_shift[0] = 4'd6;
    set_forget_shift[1] = 4'd6;
    set_dither_en[0] = 1'b1;
    set_dither_en[1] = 1'b1;
    rst_n = 1'b0;
    fill_banks();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // Init clear
    fork
      begin
        wait (init_done);
      end
      begin
        repeat (2000) @(posedge clk);
        $fatal(1, "init did not finish");
      end
    join_any
    disable fork;
    $display("init done after %0d cycles", cycle);

    // The last clear write lands in the bank after init_done rises
    repeat (2) @(posedge clk);
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (cov_word(b, a) !== 32'd0) begin
          errors++;
        end
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (u_varmean.u_macro.mem[a] !== 32'd0) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $display("init clear left %0d words set", errors);
    end
    init_checked = 1'b1;

    // Starting state
    @(negedge clk);
    load_banks();
    if (config_words[1] != 32'd0 || config_words[2] != 32'd0) begin
      u_sequencer.exponent = 5'(config_words[1]);
      u_sequencer.grow_flag = config_words[2][0];
    end

    for (int f = 0; f < frame_count; f++) begin
      wait (sweeps_done >= 16'(f > 1 ? f - 1 : 0));
      @(negedge clk);
      write_frame(f);
      frames_closed = 16'(f + 1);
    end
  end

  // Sweep and product begin, seen as the first frame-bank read of the sweep and the first mode-bank read
  // of the product, since only the sweep reads the frame bank and only the product the mode banks
  always @(posedge clk) begin
    if (rst_n && init_checked && frame_0_en && int'(sweeps_done) < frame_count && sweep_begin[sweeps_done] < 0) begin
      sweep_begin[sweeps_done] = cycle;
    end
  end

  // Sweep results, checked as soon as the sweep count moves
  always @(sweeps_done) begin
    if (rst_n && init_checked && int'(sweeps_done) == sweeps_checked + 1) begin
      #1;
      sweep_cycles[sweeps_checked] = cycle - sweep_begin[sweeps_checked];
      check_sweep(sweeps_checked);
      sweeps_checked++;
    end else if (rst_n && init_checked) begin
      $display("sweep count moved from %0d to %0d", sweeps_checked, sweeps_done);
      errors++;
    end
  end

  // Passes: frame j is sent a while after pair j starts, and pass p's modes arrive as long after
  // its last pair's Y as a normalize takes. At the default of 1,250 to 1,349 cycles a sweep at
  // full rate ends first, so pair 4p + 4 waits for the pass, and slower sweeps end after it.
  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      sweep_begin[f] = -1;
    end
    wait (rst_n);
    for (int p = 0; p < pass_count; p++) begin
      saturated_seen = 0;
      product_cycles[p] = 0;
      for (int j = 4 * p; j < 4 * p + 4; j++) begin
        wait (pairs_done == 16'(j) && mode_1_en);
        product_begin[p] = cycle;
        repeat ($urandom % 1500) @(posedge clk);
        @(negedge clk);
        outputs_done = 16'(j + 1);
        fork
          begin
            wait (pairs_done == 16'(j + 1));
          end
          begin
            repeat (TIMEOUT) @(posedge clk);
            $fatal(1, "pair %0d did not finish", j);
          end
        join_any
        disable fork;
        product_cycles[p] += cycle - product_begin[p];
      end
      check_product(p);
      repeat (normalize_cycles + $urandom % 100) @(posedge clk);
      @(negedge clk);
      write_modes(p);
      passes_done = 16'(p + 1);
      if (4 * p + 4 < frame_count) begin
        $display("pass %0d: released %0s sweep %0d ended", p, int'(sweeps_done) > 4 * p + 4 ? "after" : "before", 4 * p + 4);
      end
    end
    fork
      begin
        wait (sweeps_checked == frame_count);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        $fatal(1, "%0d of %0d sweeps done", sweeps_checked, frame_count);
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    if (pairs_done != 16'(4 * pass_count)) begin
      $display("%0d pairs, expected %0d", pairs_done, 4 * pass_count);
      errors++;
    end
    for (int f = 0; f < frame_count; f++) begin
      $display("frame %0d: sweep %0d cycles", f, sweep_cycles[f]);
    end
    for (int p = 0; p < pass_count; p++) begin
      $display("pass %0d: four pairs %0d cycles", p, product_cycles[p]);
    end
    if (errors == 0) begin
      $display("PASS %0d frames, %0d passes", frame_count, pass_count);
    end else begin
      $display("FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(10ns * 400000);
    $fatal(1, "time-out");
  end

endmodule

// Akikiki-CMD common-mode decorrelator, top level.
// We instantiate the units, the two lane clusters, the thirteen SRAM banks behind their wrappers,
// the reset synchronizers and the clock gates, and arbitrate the shared bank ports here. On a
// shared port the primary client always wins, and the secondary gets the port exactly in the
// cycles when the primary does not ask for it (gnt = !primary request), retrying a refused access
// in the next cycle. Every gate takes its enable from a register beside it, set a cycle ahead.
module akikiki_cmd #(
  // The sequencer and lanes elaborate only at LANES = 4
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [23:0] s_phase_tdata,
  input  logic        s_phase_tvalid,
  output logic        s_phase_tready,

  output logic [31:0] m_clean_tdata,
  output logic        m_clean_tvalid,
  input  logic        m_clean_tready,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets and gated clocks
  logic core_reset_n;
  logic core_reset_sync_n;
  logic axi_reset_n;
  logic axi_reset_sync_n;
  logic sequencer_clk;
  logic normalizer_clk;
  logic project_clk;
  logic north_clk;
  logic south_clk;
  logic sequencer_gate_enable;
  logic normalizer_gate_enable;
  logic project_gate_enable;
  logic north_gate_enable;
  logic south_gate_enable;

  // Settings and status
  logic        clean_en;
  logic        dither_en;
  logic [3:0]  mean_shift;
  logic [3:0]  forget_shift;
  logic [31:0] residual_floor;
  logic [2:0]  mode_count;
  logic        core_ready;
  logic        clear_reserved;

  // Frame and pass progress
  logic [15:0]  frames_closed;
  logic         frame_closing;
  logic         sequencer_counting;
  logic         outputs_counting;
  logic [15:0]  sweeps_done;
  logic [15:0]  pairs_done;
  logic [15:0]  passes_done;
  logic [15:0]  outputs_done;
  logic [127:0] rx_mask0;
  logic [127:0] rx_mask1;
  logic [3:0]   set_forget_shift0;
  logic [3:0]   set_forget_shift1;
  logic         set_dither_en0;
  logic         set_dither_en1;
  logic         set_clean_en0;
  logic         set_clean_en1;
  logic [2:0]   set_mode_count0;
  logic [2:0]   set_mode_count1;
  logic [31:0]  set_floor1;
  logic [5:0]   mode_valid0;
  logic [5:0]   mode_valid1;
  logic [4:0]   exponent;
  logic         sequencer_init_done;
  logic         normalizer_init_done;
  logic         sequencer_enable;
  logic         normalizer_busy;
  logic         project_busy;

  // Fit stream
  logic        fit_valid;
  logic        fit_valid_next;
  logic [6:0]  fit_tone;
  logic [15:0] fit_x;
  logic        fit_restart;
  logic        fit_caught_up;

  // Events
  logic event_abandoned;
  logic event_dropped;
  logic event_duplicate;
  logic event_mismatch;
  logic event_wrapped;
  logic event_rejected;
  logic event_saturated;
  logic status_reserved;

  // Lane clusters
  logic [2:0]         command_op;
  logic [11:0]        command_field;
  logic               command_held;
  logic [3:0]         command_held_row;
  logic [1:0]         command_y_second;
  logic [15:0]        broadcast_value;
  logic [15:0]        broadcast_second;
  logic               broadcast_load;
  logic [3:0]         broadcast_load_row;
  logic [1:0]         broadcast_load_target;
  logic [1:0]         lane_adjust;
  logic [3:0]         lane_forget_shift;
  logic [5:0]         lane_update_shift;
  logic               lane_dither_en;
  logic [2:0]         lane_y_shift;
  logic               return_valid;
  logic [1:0]         return_lane;
  logic signed [34:0] return_sum;
  logic signed [33:0] north_sum;
  logic signed [33:0] south_sum;
  logic               north_flag_huge;
  logic               north_flag_large;
  logic               south_flag_huge;
  logic               south_flag_large;
  logic [95:0]        north_y;
  logic [95:0]        south_y;
  logic [5:0]         north_y_saturated;
  logic [5:0]         south_y_saturated;
  logic [3:0]         variance_row;
  logic [15:0]        north_x;
  logic [15:0]        south_x;
  logic [95:0]        mode_copy;

  // Covariance banks, 0 to 3 on the north cluster and 4 to 7 on the south
  logic [1:0]         cov_en;
  logic [1:0]         cov_we;
  logic [1:0][3:0]    cov_wmask;
  logic [1:0][8:0]    cov_addr;
  logic [255:0]       cov_wdata;
  logic [255:0]       cov_rdata;

  // Variance and mean bank
  logic        ingest_varmean_0_en;
  logic        ingest_varmean_0_we;
  logic [3:0]  ingest_varmean_0_wmask;
  logic [7:0]  ingest_varmean_0_addr;
  logic [31:0] ingest_varmean_0_wdata;
  logic        ingest_varmean_1_en;
  logic [7:0]  ingest_varmean_1_addr;
  logic        sequencer_varmean_0_en;
  logic        sequencer_varmean_0_we;
  logic [3:0]  sequencer_varmean_0_wmask;
  logic [7:0]  sequencer_varmean_0_addr;
  logic [31:0] sequencer_varmean_0_wdata;
  logic        sequencer_varmean_1_en;
  logic [7:0]  sequencer_varmean_1_addr;
  logic        varmean_en0;
  logic        varmean_we0;
  logic [3:0]  varmean_wmask0;
  logic [7:0]  varmean_addr0;
  logic [31:0] varmean_wdata0;
  logic [31:0] varmean_rdata0;
  logic        varmean_en1;
  logic [7:0]  varmean_addr1;
  logic [31:0] varmean_rdata1;

  // Frame bank
  logic        ingest_frame_0_en;
  logic        ingest_frame_0_we;
  logic [3:0]  ingest_frame_0_wmask;
  logic [7:0]  ingest_frame_0_addr;
  logic [31:0] ingest_frame_0_wdata;
  logic        sequencer_frame_0_en;
  logic [7:0]  sequencer_frame_0_addr;
  logic        project_frame_1_en;
  logic [7:0]  project_frame_1_addr;
  logic        frame_en0;
  logic        frame_we0;
  logic [7:0]  frame_addr0;
  logic [31:0] frame_rdata0;
  logic [31:0] frame_rdata1;

  // Mode banks
  logic            project_mode_0_en;
  logic [7:0]      project_mode_0_addr;
  logic [2:0]      sequencer_mode_0_en;
  logic            sequencer_mode_0_we;
  logic [3:0]      sequencer_mode_0_wmask;
  logic [7:0]      sequencer_mode_0_addr;
  logic [95:0]     sequencer_mode_0_wdata;
  logic            sequencer_mode_1_en;
  logic [7:0]      sequencer_mode_1_addr;
  logic [2:0]      normalizer_mode_0_en;
  logic [2:0]      normalizer_mode_0_we;
  logic [2:0][3:0] normalizer_mode_0_wmask;
  logic [2:0][7:0] normalizer_mode_0_addr;
  logic [2:0][31:0] normalizer_mode_0_wdata;
  logic [2:0]      normalizer_mode_1_en;
  logic [2:0][7:0] normalizer_mode_1_addr;
  logic [2:0]      mode_en0;
  logic [2:0]      mode_we0;
  logic [2:0][3:0] mode_wmask0;
  logic [2:0][7:0] mode_addr0;
  logic [2:0][31:0] mode_wdata0;
  logic [2:0][31:0] mode_rdata0;
  logic [2:0]      mode_en1;
  logic [2:0][7:0] mode_addr1;
  logic [2:0][31:0] mode_rdata1;

  // Read data one cycle later for ingest, projection and normalizer
  logic [31:0]      varmean_late1;
  logic [31:0]      frame_late1;
  logic [2:0][31:0] mode_late0;
  logic [2:0][31:0] mode_late1;

  // Reset synchronizers
  cmd_reset_sync u_core_reset (
    .clk          (clk_core),
    .reset_in_n   (rst_core_n),
    .test_mode    (scan_mode),
    .reset_n      (core_reset_n),
    .reset_sync_n (core_reset_sync_n)
  );

  cmd_reset_sync u_axi_reset (
    .clk          (s_axi_aclk),
    .reset_in_n   (s_axi_aresetn),
    .test_mode    (scan_mode),
    .reset_n      (axi_reset_n),
    .reset_sync_n (axi_reset_sync_n)
  );

  // Clock gate enables
  // Each enable is decided a cycle before the gate needs it: a unit's own busy flag, or an input
  // that will wake it at the next edge (a closing frame, the next fit phase, a moving counter of
  // another unit). A cluster follows the sequencer's command word by one cycle, so its gate takes
  // the sequencer's decision and keeps it one cycle longer.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sequencer_gate_enable <= 1'b1;
      normalizer_gate_enable <= 1'b1;
      project_gate_enable <= 1'b1;
      north_gate_enable <= 1'b1;
      south_gate_enable <= 1'b1;
    end else begin
      sequencer_gate_enable <= sequencer_enable || frame_closing || normalizer_busy || outputs_counting;
      normalizer_gate_enable <= normalizer_busy || sequencer_counting;
      project_gate_enable <= project_busy || fit_valid_next || normalizer_busy;
      north_gate_enable <= sequencer_enable || sequencer_gate_enable;
      south_gate_enable <= sequencer_enable || sequencer_gate_enable;
    end
  end

  // A unit that asks for the next edge finds its gate open, and a cluster finds its gate open
  // for every command
  always_ff @(posedge clk_core) begin
    if (core_reset_sync_n) begin
      assert (!sequencer_enable || sequencer_gate_enable);
      assert (!normalizer_busy || normalizer_gate_enable);
      assert (!project_busy || project_gate_enable);
      assert ((command_op == 3'd0 && !command_held && !broadcast_load) || (north_gate_enable && south_gate_enable));
    end
  end

  // Clock gates
  cmd_clock_gate u_sequencer_gate (
    .clk         (clk_core),
    .enable      (sequencer_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  cmd_clock_gate u_normalizer_gate (
    .clk         (clk_core),
    .enable      (normalizer_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (normalizer_clk)
  );

  cmd_clock_gate u_project_gate (
    .clk         (clk_core),
    .enable      (project_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (project_clk)
  );

  cmd_clock_gate u_north_gate (
    .clk         (clk_core),
    .enable      (north_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  cmd_clock_gate u_south_gate (
    .clk         (clk_core),
    .enable      (south_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  // Register file
  cmd_regs u_regs (
    .s_axi_aclk           (s_axi_aclk),
    .axi_reset_n          (axi_reset_n),
    .axi_reset_sync_n     (axi_reset_sync_n),
    .clk_core             (clk_core),
    .core_reset_sync_n    (core_reset_sync_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .clean_en             (clean_en),
    .dither_en            (dither_en),
    .mean_shift           (mean_shift),
    .forget_shift         (forget_shift),
    .residual_floor       (residual_floor),
    .mode_count           (mode_count),
    .sequencer_init_done  (sequencer_init_done),
    .normalizer_init_done (normalizer_init_done),
    .exponent             (exponent),
    .outputs_done         (outputs_done),
    .passes_done          (passes_done),
    .mode_valid0          (mode_valid0),
    .mode_valid1          (mode_valid1),
    .status_reserved      (status_reserved),
    .event_abandoned      (event_abandoned),
    .event_dropped        (event_dropped),
    .event_duplicate      (event_duplicate),
    .event_mismatch       (event_mismatch),
    .event_wrapped        (event_wrapped),
    .event_rejected       (event_rejected),
    .event_saturated      (event_saturated),
    .core_ready           (core_ready),
    .clear_reserved       (clear_reserved)
  );

  // Ingest
  cmd_ingest u_ingest (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .core_ready        (core_ready),
    .s_phase_tdata     (s_phase_tdata),
    .s_phase_tvalid    (s_phase_tvalid),
    .s_phase_tready    (s_phase_tready),
    .mean_shift        (mean_shift),
    .forget_shift      (forget_shift),
    .dither_en         (dither_en),
    .clean_en          (clean_en),
    .mode_count        (mode_count),
    .residual_floor    (residual_floor),
    .sweeps_done       (sweeps_done),
    .outputs_done      (outputs_done),
    .fit_caught_up     (fit_caught_up),
    .frames_closed     (frames_closed),
    .frame_closing     (frame_closing),
    .rx_mask0          (rx_mask0),
    .rx_mask1          (rx_mask1),
    .set_forget_shift0 (set_forget_shift0),
    .set_forget_shift1 (set_forget_shift1),
    .set_dither_en0    (set_dither_en0),
    .set_dither_en1    (set_dither_en1),
    .set_clean_en0     (set_clean_en0),
    .set_clean_en1     (set_clean_en1),
    .set_mode_count0   (set_mode_count0),
    .set_mode_count1   (set_mode_count1),
    .set_floor1        (set_floor1),
    .fit_valid         (fit_valid),
    .fit_valid_next    (fit_valid_next),
    .fit_tone          (fit_tone),
    .fit_x             (fit_x),
    .fit_restart       (fit_restart),
    .event_abandoned   (event_abandoned),
    .event_dropped     (event_dropped),
    .event_duplicate   (event_duplicate),
    .event_mismatch    (event_mismatch),
    .status_reserved   (status_reserved),
    .clear_reserved    (clear_reserved),
    .varmean_0_en      (ingest_varmean_0_en),
    .varmean_0_we      (ingest_varmean_0_we),
    .varmean_0_wmask   (ingest_varmean_0_wmask),
    .varmean_0_addr    (ingest_varmean_0_addr),
    .varmean_0_wdata   (ingest_varmean_0_wdata),
    .varmean_1_en      (ingest_varmean_1_en),
    .varmean_1_addr    (ingest_varmean_1_addr),
    .varmean_1_rdata   (varmean_late1),
    .frame_0_en        (ingest_frame_0_en),
    .frame_0_we        (ingest_frame_0_we),
    .frame_0_wmask     (ingest_frame_0_wmask),
    .frame_0_addr      (ingest_frame_0_addr),
    .frame_0_wdata     (ingest_frame_0_wdata)
  );

  // Sequencer with the last level of the reduction tree
  cmd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (sequencer_clk),
    .rst_n                 (core_reset_n),
    .enable                (sequencer_enable),
    .init_done             (sequencer_init_done),
    .frames_closed         (frames_closed),
    .passes_done           (passes_done),
    .outputs_done          (outputs_done),
    .rx_mask0              (rx_mask0),
    .rx_mask1              (rx_mask1),
    .set_forget_shift0     (set_forget_shift0),
    .set_forget_shift1     (set_forget_shift1),
    .set_dither_en0        (set_dither_en0),
    .set_dither_en1        (set_dither_en1),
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
    .counting              (sequencer_counting),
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
    .variance_row          (variance_row),
    .north_x               (north_x),
    .south_x               (south_x),
    .varmean_0_en          (sequencer_varmean_0_en),
    .varmean_0_we          (sequencer_varmean_0_we),
    .varmean_0_wmask       (sequencer_varmean_0_wmask),
    .varmean_0_addr        (sequencer_varmean_0_addr),
    .varmean_0_wdata       (sequencer_varmean_0_wdata),
    .varmean_0_gnt         (!ingest_varmean_0_en),
    .varmean_1_en          (sequencer_varmean_1_en),
    .varmean_1_addr        (sequencer_varmean_1_addr),
    .varmean_1_gnt         (!ingest_varmean_1_en),
    .varmean_1_rdata       (varmean_rdata1),
    .frame_0_en            (sequencer_frame_0_en),
    .frame_0_addr          (sequencer_frame_0_addr),
    .frame_0_gnt           (!ingest_frame_0_en),
    .frame_0_rdata         (frame_rdata0),
    .mode_0_en             (sequencer_mode_0_en),
    .mode_0_we             (sequencer_mode_0_we),
    .mode_0_wmask          (sequencer_mode_0_wmask),
    .mode_0_addr           (sequencer_mode_0_addr),
    .mode_0_wdata          (sequencer_mode_0_wdata),
    .mode_0_gnt            ({3{!project_mode_0_en}}),
    .mode_1_en             (sequencer_mode_1_en),
    .mode_1_addr           (sequencer_mode_1_addr),
    .mode_1_rdata          (mode_rdata1)
  );

  // Normalizer
  cmd_normalizer u_normalizer (
    .clk               (normalizer_clk),
    .rst_n             (core_reset_n),
    .pairs_done        (pairs_done),
    .sweeps_done       (sweeps_done),
    .set_floor1        (set_floor1),
    .passes_done       (passes_done),
    .mode_valid0       (mode_valid0),
    .mode_valid1       (mode_valid1),
    .event_rejected    (event_rejected),
    .init_done         (normalizer_init_done),
    .busy              (normalizer_busy),
    .mode0_port0_en    (normalizer_mode_0_en[0]),
    .mode0_port0_we    (normalizer_mode_0_we[0]),
    .mode0_port0_wmask (normalizer_mode_0_wmask[0]),
    .mode0_port0_addr  (normalizer_mode_0_addr[0]),
    .mode0_port0_wdata (normalizer_mode_0_wdata[0]),
    .mode0_port0_gnt   (!project_mode_0_en),
    .mode0_port1_en    (normalizer_mode_1_en[0]),
    .mode0_port1_addr  (normalizer_mode_1_addr[0]),
    .mode0_port1_rdata (mode_late1[0]),
    .mode1_port0_en    (normalizer_mode_0_en[1]),
    .mode1_port0_we    (normalizer_mode_0_we[1]),
    .mode1_port0_wmask (normalizer_mode_0_wmask[1]),
    .mode1_port0_addr  (normalizer_mode_0_addr[1]),
    .mode1_port0_wdata (normalizer_mode_0_wdata[1]),
    .mode1_port0_gnt   (!project_mode_0_en),
    .mode1_port1_en    (normalizer_mode_1_en[1]),
    .mode1_port1_addr  (normalizer_mode_1_addr[1]),
    .mode1_port1_rdata (mode_late1[1]),
    .mode2_port0_en    (normalizer_mode_0_en[2]),
    .mode2_port0_we    (normalizer_mode_0_we[2]),
    .mode2_port0_wmask (normalizer_mode_0_wmask[2]),
    .mode2_port0_addr  (normalizer_mode_0_addr[2]),
    .mode2_port0_wdata (normalizer_mode_0_wdata[2]),
    .mode2_port0_gnt   (!project_mode_0_en),
    .mode2_port1_en    (normalizer_mode_1_en[2]),
    .mode2_port1_addr  (normalizer_mode_1_addr[2]),
    .mode2_port1_rdata (mode_late1[2])
  );

  // Projection
  cmd_project u_project (
    .clk              (project_clk),
    .rst_n            (core_reset_n),
    .fit_valid        (fit_valid),
    .fit_tone         (fit_tone),
    .fit_x            (fit_x),
    .fit_restart      (fit_restart),
    .fit_caught_up    (fit_caught_up),
    .rx_mask0         (rx_mask0),
    .rx_mask1         (rx_mask1),
    .set_clean_en0    (set_clean_en0),
    .set_clean_en1    (set_clean_en1),
    .set_mode_count0  (set_mode_count0),
    .set_mode_count1  (set_mode_count1),
    .passes_done      (passes_done),
    .mode_valid0      (mode_valid0),
    .mode_valid1      (mode_valid1),
    .outputs_done     (outputs_done),
    .outputs_counting (outputs_counting),
    .mode_0_en        (project_mode_0_en),
    .mode_0_addr      (project_mode_0_addr),
    .mode_0_rdata     (mode_late0),
    .frame_1_en       (project_frame_1_en),
    .frame_1_addr     (project_frame_1_addr),
    .frame_1_rdata    (frame_late1),
    .m_clean_tdata    (m_clean_tdata),
    .m_clean_tvalid   (m_clean_tvalid),
    .m_clean_tready   (m_clean_tready),
    .event_wrapped    (event_wrapped),
    .busy             (project_busy)
  );

  // Lane clusters
  // The north cluster takes the mode word from port 1's read register. The south cluster takes
  // it from a copy registered beside the banks, which the cluster registers once more on its own
  // side of the row, so that both hold it in the same cycle.
  always_ff @(posedge south_clk) begin
    mode_copy <= mode_rdata1;
  end

  cmd_cluster #(
    .FIRST_LANE    (0),
    .MODE_REGISTER (1)
  ) u_north (
    .clk                   (north_clk),
    .rst_n                 (core_reset_n),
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
    .mode_word             (mode_rdata1),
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
    .clk                   (south_clk),
    .rst_n                 (core_reset_n),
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

  // Covariance banks, port 0 only
  for (genvar b = 0; b < 8; b++) begin : g_cov
    cmd_sram_512x32 u_cov (
      .clk    (clk_core),
      .en0    (cov_en[b / 4]),
      .we0    (cov_we[b / 4]),
      .wmask0 (cov_wmask[b / 4]),
      .addr0  (cov_addr[b / 4]),
      .wdata0 (cov_wdata[32 * b +: 32]),
      .rdata0 (cov_rdata[32 * b +: 32])
    );
  end

  // Variance and mean bank
  // Both ports: ingest first, then the sequencer. Nobody reads port 0.
  assign varmean_en0 = ingest_varmean_0_en || sequencer_varmean_0_en;
  assign varmean_we0 = ingest_varmean_0_en ? ingest_varmean_0_we : sequencer_varmean_0_we;
  assign varmean_wmask0 = ingest_varmean_0_en ? ingest_varmean_0_wmask : sequencer_varmean_0_wmask;
  assign varmean_addr0 = ingest_varmean_0_en ? ingest_varmean_0_addr : sequencer_varmean_0_addr;
  assign varmean_wdata0 = ingest_varmean_0_en ? ingest_varmean_0_wdata : sequencer_varmean_0_wdata;
  assign varmean_en1 = ingest_varmean_1_en || sequencer_varmean_1_en;
  assign varmean_addr1 = ingest_varmean_1_en ? ingest_varmean_1_addr : sequencer_varmean_1_addr;

  cmd_sram_256x32 u_varmean (
    .clk    (clk_core),
    .en0    (varmean_en0),
    .we0    (varmean_we0),
    .wmask0 (varmean_wmask0),
    .addr0  (varmean_addr0),
    .wdata0 (varmean_wdata0),
    .rdata0 (varmean_rdata0),
    .en1    (varmean_en1),
    .addr1  (varmean_addr1),
    .rdata1 (varmean_rdata1)
  );

  // Frame bank
  // Port 0: ingest writes first, then the sweep reads x. Port 1 belongs to the projection.
  assign frame_en0 = ingest_frame_0_en || sequencer_frame_0_en;
  assign frame_we0 = ingest_frame_0_en && ingest_frame_0_we;
  assign frame_addr0 = ingest_frame_0_en ? ingest_frame_0_addr : sequencer_frame_0_addr;

  cmd_sram_256x32 u_frame (
    .clk    (clk_core),
    .en0    (frame_en0),
    .we0    (frame_we0),
    .wmask0 (ingest_frame_0_wmask),
    .addr0  (frame_addr0),
    .wdata0 (ingest_frame_0_wdata),
    .rdata0 (frame_rdata0),
    .en1    (project_frame_1_en),
    .addr1  (project_frame_1_addr),
    .rdata1 (frame_rdata1)
  );

  // Mode banks
  // Port 0: the projection reads all three banks at one address first. Y writes of the product
  // and q and init writes of the normalizer share the remaining cycles, one unit at a time.
  // Port 1: product reads of the sequencer or normalize reads of the normalizer.
  for (genvar k = 0; k < 3; k++) begin : g_mode
    assign mode_en0[k] = project_mode_0_en || sequencer_mode_0_en[k] || normalizer_mode_0_en[k];
    assign mode_we0[k] = !project_mode_0_en && (normalizer_mode_0_en[k] ? normalizer_mode_0_we[k] : sequencer_mode_0_we);
    assign mode_wmask0[k] = normalizer_mode_0_en[k] ? normalizer_mode_0_wmask[k] : sequencer_mode_0_wmask;
    assign mode_wdata0[k] = normalizer_mode_0_en[k] ? normalizer_mode_0_wdata[k] : sequencer_mode_0_wdata[32 * k +: 32];
    assign mode_en1[k] = sequencer_mode_1_en || normalizer_mode_1_en[k];
    assign mode_addr1[k] = normalizer_mode_1_en[k] ? normalizer_mode_1_addr[k] : sequencer_mode_1_addr;

    always_comb begin
      if (project_mode_0_en) begin
        mode_addr0[k] = project_mode_0_addr;
      end else if (normalizer_mode_0_en[k]) begin
        mode_addr0[k] = normalizer_mode_0_addr[k];
      end else begin
        mode_addr0[k] = sequencer_mode_0_addr;
      end
    end

    cmd_sram_256x32 u_mode (
      .clk    (clk_core),
      .en0    (mode_en0[k]),
      .we0    (mode_we0[k]),
      .wmask0 (mode_wmask0[k]),
      .addr0  (mode_addr0[k]),
      .wdata0 (mode_wdata0[k]),
      .rdata0 (mode_rdata0[k]),
      .en1    (mode_en1[k]),
      .addr1  (mode_addr1[k]),
      .rdata1 (mode_rdata1[k])
    );

    // The sequencer and the normalizer take turns on both ports, because a product never
    // overlaps a normalize. A collision would lose an access silently.
    always_ff @(posedge clk_core) begin
      if (core_reset_sync_n) begin
        assert (!(sequencer_mode_0_en[k] && normalizer_mode_0_en[k]));
        assert (!(sequencer_mode_1_en && normalizer_mode_1_en[k]));
      end
    end
  end

  // Late read registers
  // Ingest, projection and normalizer sit across the macro row from their banks, so their read
  // data is registered once more on the way and arrives three cycles after the request. The
  // sequencer takes the wrapper's register directly, two cycles after the request.
  always_ff @(posedge clk_core) begin
    varmean_late1 <= varmean_rdata1;
    frame_late1 <= frame_rdata1;
    mode_late0 <= mode_rdata0;
    mode_late1 <= mode_rdata1;
  end

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

endmodule

// AXI4-Lite slave and register file.
// The slave takes one address and one data beat at a time, in either order, and answers every
// access with OKAY. Settings live here in the s_axi_aclk domain. Status bits and counters live in
// the core domain (u_status), and an access to their range waits until the core is out of reset
// and initialized. The two clocks are synchronous, so every crossing is a timed single-cycle path.
module cmd_regs (
  input  logic        s_axi_aclk,
  input  logic        axi_reset_n,
  input  logic        axi_reset_sync_n,
  input  logic        clk_core,
  input  logic        core_reset_sync_n,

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

  output logic        clean_en,
  output logic        dither_en,
  output logic [3:0]  mean_shift,
  output logic [3:0]  forget_shift,
  output logic [31:0] residual_floor,
  output logic [2:0]  mode_count,

  input  logic        sequencer_init_done,
  input  logic        normalizer_init_done,
  input  logic [4:0]  exponent,
  input  logic [15:0] outputs_done,
  input  logic [15:0] passes_done,
  input  logic [5:0]  mode_valid0,
  input  logic [5:0]  mode_valid1,
  input  logic        status_reserved,
  input  logic        event_abandoned,
  input  logic        event_dropped,
  input  logic        event_duplicate,
  input  logic        event_mismatch,
  input  logic        event_wrapped,
  input  logic        event_rejected,
  input  logic        event_saturated,
  output logic        core_ready,
  output logic        clear_reserved
);

  // Word addresses
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CTRL           = 10'h001;
  localparam logic [9:0] WORD_MEAN_SHIFT     = 10'h002;
  localparam logic [9:0] WORD_FORGET_SHIFT   = 10'h003;
  localparam logic [9:0] WORD_RESIDUAL_FLOOR = 10'h004;
  localparam logic [9:0] WORD_MODE_COUNT     = 10'h005;
  localparam logic [9:0] WORD_STATUS         = 10'h008;
  localparam logic [9:0] WORD_EXPONENT       = 10'h009;
  localparam logic [9:0] WORD_FRAMES         = 10'h00C;
  localparam logic [9:0] WORD_ABANDONED      = 10'h00D;
  localparam logic [9:0] WORD_DROPPED        = 10'h00E;
  localparam logic [9:0] WORD_DUPLICATES     = 10'h00F;
  localparam logic [9:0] WORD_MISMATCHES     = 10'h010;
  localparam logic [9:0] WORD_WRAPPED        = 10'h011;
  localparam logic [9:0] WORD_REJECTED       = 10'h012;
  localparam logic [9:0] WORD_SATURATED      = 10'h013;
  localparam logic [9:0] WORD_PASSES         = 10'h014;
  localparam logic [9:0] WORD_CLEAR          = 10'h018;

  localparam logic [31:0] ID_VALUE = 32'h414B_4331;

  logic [9:0]       write_word;
  logic             write_address_valid;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_data_valid;
  logic             write_core;
  logic             write_go;
  logic             write_commit;
  logic             write_late;
  logic             write_respond;
  logic             write_pending;
  logic [9:0]       write_clear_bits;

  logic [9:0]       read_word;
  logic             read_address_valid;
  logic             read_core;
  logic             read_go;
  logic [31:0]      read_value;

  logic [1:0]       ctrl_value;
  logic [3:0]       mean_shift_value;
  logic [3:0]       forget_shift_value;
  logic [31:0]      floor_value;
  logic [2:0]       mode_count_value;
  logic             clear_toggle;
  logic [9:0]       clear_mask;

  logic [5:0]       mode_valid;
  logic             reserved_flag;
  logic [4:0]       exponent_value;
  logic [8:0][31:0] counters;

  // Core-domain range 0x020 to 0x060
  assign write_core = write_word >= WORD_STATUS && write_word <= WORD_CLEAR;
  assign read_core = read_word >= WORD_STATUS && read_word <= WORD_CLEAR;

  assign write_go = write_address_valid && write_data_valid && !write_pending && !write_commit && !write_late &&
                    (core_ready || !write_core);
  assign read_go = read_address_valid && !s_axi_rvalid && (core_ready || !read_core);

  // Write channels
  // Each ready is a register that mirrors the free holding register, cleared at once by the bus
  // reset. The holding registers' flags take the clocked reset instead, so that the write decision
  // changes only on clock edges.
  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      s_axi_awready <= 1'b0;
    end else if (write_respond) begin
      s_axi_awready <= 1'b1;
    end else begin
      s_axi_awready <= !write_address_valid;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_sync_n) begin
      write_address_valid <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      write_address_valid <= 1'b1;
    end else if (write_respond) begin
      write_address_valid <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_wready <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      s_axi_wready <= 1'b0;
    end else if (write_respond) begin
      s_axi_wready <= 1'b1;
    end else begin
      s_axi_wready <= !write_data_valid;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_sync_n) begin
      write_data_valid <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      write_data_valid <= 1'b1;
    end else if (write_respond) begin
      write_data_valid <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write commit
  // The bus reset can fall inside the capture window of the edge that takes a beat or a response,
  // so the holding flags may resolve either way there. write_go passes one more register before it
  // loads a setting, the clear or the response: the clocked reset is certain from the second edge
  // after the assertion on, so a write cut by the reset takes effect whole or not at all.
  // A core write responds one bus cycle after its clear, because the counters take the clear two
  // core cycles after the tone-gap flag does (u_status), and a read after the response must find
  // both.
  always_ff @(posedge s_axi_aclk) begin
    write_commit <= write_go;
    write_late <= write_commit && write_core;
  end

  assign write_respond = write_core ? write_late : write_commit;

  // Write response
  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_respond) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_sync_n) begin
      write_pending <= 1'b0;
    end else if (write_respond) begin
      write_pending <= 1'b1;
    end else if (s_axi_bready) begin
      write_pending <= 1'b0;
    end
  end

  assign s_axi_bresp = 2'b00;

  // Settings registers
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_sync_n) begin
      ctrl_value <= 2'b11;
      mean_shift_value <= 4'd8;
      forget_shift_value <= 4'd6;
      floor_value <= 32'h0001_0000;
      mode_count_value <= 3'd6;
    end else if (write_respond) begin
      if (write_word == WORD_CTRL && write_strobe[0]) begin
        ctrl_value <= write_data[1:0];
      end
      if (write_word == WORD_MEAN_SHIFT && write_strobe[0]) begin
        mean_shift_value <= write_data[3:0];
      end
      if (write_word == WORD_FORGET_SHIFT && write_strobe[0]) begin
        forget_shift_value <= write_data[3:0];
      end
      if (write_word == WORD_MODE_COUNT && write_strobe[0]) begin
        mode_count_value <= write_data[2:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_word == WORD_RESIDUAL_FLOOR && write_strobe[b]) begin
          floor_value[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // Effective settings
  assign clean_en = ctrl_value[0];
  assign dither_en = ctrl_value[1];
  assign mean_shift = mean_shift_value == 4'd0 ? 4'd1 : mean_shift_value;
  assign forget_shift = forget_shift_value == 4'd0 ? 4'd1 : forget_shift_value;
  assign residual_floor = floor_value == 32'd0 ? 32'd1 : floor_value;
  assign mode_count = mode_count_value == 3'd7 ? 3'd6 : mode_count_value;

  // Clear requests
  // CLEAR bits 0 to 8 and 16, and STATUS bit 7, become one mask that crosses with a toggle.
  always_comb begin
    write_clear_bits = '0;
    if (write_word == WORD_CLEAR) begin
      write_clear_bits[7:0] = write_data[7:0] & {8{write_strobe[0]}};
      write_clear_bits[8] = write_data[8] && write_strobe[1];
      write_clear_bits[9] = write_data[16] && write_strobe[2];
    end
    if (write_word == WORD_STATUS) begin
      write_clear_bits[9] = write_data[7] && write_strobe[0];
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_sync_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (write_commit && (write_word == WORD_CLEAR || write_word == WORD_STATUS)) begin
      clear_toggle <= !clear_toggle;
      clear_mask <= write_clear_bits;
    end
  end

  // Read channels
  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_address_valid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_address_valid <= 1'b1;
      s_axi_arready <= 1'b0;
    end else if (read_go) begin
      read_address_valid <= 1'b0;
      s_axi_arready <= 1'b1;
    end else begin
      s_axi_arready <= !read_address_valid;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID:             read_value = ID_VALUE;
      WORD_CTRL:           read_value[1:0] = ctrl_value;
      WORD_MEAN_SHIFT:     read_value[3:0] = mean_shift_value;
      WORD_FORGET_SHIFT:   read_value[3:0] = forget_shift_value;
      WORD_RESIDUAL_FLOOR: read_value = floor_value;
      WORD_MODE_COUNT:     read_value[2:0] = mode_count_value;
      WORD_STATUS:         read_value[7:0] = {reserved_flag, mode_valid, core_ready};
      WORD_EXPONENT:       read_value[4:0] = exponent_value;
      WORD_FRAMES:         read_value = counters[0];
      WORD_ABANDONED:      read_value = counters[1];
      WORD_DROPPED:        read_value = counters[2];
      WORD_DUPLICATES:     read_value = counters[3];
      WORD_MISMATCHES:     read_value = counters[4];
      WORD_WRAPPED:        read_value = counters[5];
      WORD_REJECTED:       read_value = counters[6];
      WORD_SATURATED:      read_value = counters[7];
      WORD_PASSES:         read_value = counters[8];
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_go) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp = 2'b00;

  // Core-domain status
  cmd_status u_status (
    .clk                  (clk_core),
    .reset_sync_n         (core_reset_sync_n),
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
    .clear_toggle         (clear_toggle),
    .clear_mask           (clear_mask),
    .core_ready           (core_ready),
    .mode_valid           (mode_valid),
    .reserved_flag        (reserved_flag),
    .exponent_value       (exponent_value),
    .counters             (counters),
    .clear_reserved       (clear_reserved)
  );

endmodule

// One design of the differential bench with its own phase driver, bus master and log
module tb_differential_unit #(
  parameter bit BASE = 1'b0
) (
  input logic clk_core,
  input logic s_axi_aclk,
  input logic rst_core_n,
  input logic s_axi_aresetn
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [23:0] tdata = '0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic [31:0] clean;
  logic        clean_valid;
  logic        clean_ready = 1'b1;
  logic [15:0] scan_out;

  if (BASE) begin : g_base
    base_akikiki_cmd u_dut (
      .clk_core(clk_core), .rst_core_n(rst_core_n), .s_axi_aclk(s_axi_aclk), .s_axi_aresetn(s_axi_aresetn),
      .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
      .s_axi_wdata(wdata), .s_axi_wstrb(4'hF), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
      .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
      .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
      .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
      .s_phase_tdata(tdata), .s_phase_tvalid(tvalid), .s_phase_tready(tready),
      .m_clean_tdata(clean), .m_clean_tvalid(clean_valid), .m_clean_tready(clean_ready),
      .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));
  end else begin : g_design
    akikiki_cmd u_dut (
      .clk_core(clk_core), .rst_core_n(rst_core_n), .s_axi_aclk(s_axi_aclk), .s_axi_aresetn(s_axi_aresetn),
      .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
      .s_axi_wdata(wdata), .s_axi_wstrb(4'hF), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
      .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
      .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
      .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
      .s_phase_tdata(tdata), .s_phase_tvalid(tvalid), .s_phase_tready(tready),
      .m_clean_tdata(clean), .m_clean_tvalid(clean_valid), .m_clean_tready(clean_ready),
      .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));
  end

  // Case files
  string       case_dir;
  string       log_name;
  int          log_file;
  int          pacing;
  int          backpressure;
  int          settle;
  int          stepped;
  logic [31:0] stim [$];
  int          setting_frame [$];
  logic [11:0] setting_address [$];
  logic [31:0] setting_value [$];
  int          flag_beats [$];
  int          expected_words;
  bit          done = 1'b0;

  int unsigned cycle = 0;
  int unsigned words = 0;
  int unsigned accepted = 0;
  int unsigned frames_sent = 0;
  int unsigned snapshots_due = 0;
  int unsigned snapshots_done = 0;
  int unsigned last_word_cycle = 0;
  logic [15:0] lfsr = 16'hACE1;

  // Every register, and the status and counters read after each frame
  localparam logic [11:0] REGISTERS [15] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024,
                                              12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h050};
  localparam logic [11:0] SNAPSHOT [9] = '{12'h020, 12'h024, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h050};

  task automatic load_case();
    int file;
    int code;
    string line;
    int frame;
    int address;
    int value;
    logic [31:0] word;
    file = $fopen({case_dir, "/stim.hex"}, "r");
    if (file == 0) $fatal(1, "no stim in %s", case_dir);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%h", word) == 1) stim.push_back(word);
    end
    $fclose(file);
    expected_words = 0;
    file = $fopen({case_dir, "/expect.hex"}, "r");
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%h", word) == 1) expected_words++;
    end
    $fclose(file);
    file = $fopen({case_dir, "/settings.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file)) begin
        if ($sscanf(line, "%d %h %h", frame, address, value) == 3) begin
          setting_frame.push_back(frame);
          setting_address.push_back(12'(address));
          setting_value.push_back(32'(value));
        end
      end
      $fclose(file);
    end
    file = $fopen({case_dir, "/flags.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file)) begin
        if ($sscanf(line, "%d %d", frame, value) == 2) flag_beats.push_back(frame);
      end
      $fclose(file);
    end
  endtask

  // Bus master, one access at a time
  semaphore bus = new(1);

  // Handshakes seen at the last rising edge of each clock
  logic aw_fire = 1'b0;
  logic w_fire = 1'b0;
  logic b_fire = 1'b0;
  logic ar_fire = 1'b0;
  logic r_fire = 1'b0;
  logic [31:0] r_seen;
  logic phase_fire = 1'b0;

  always @(posedge s_axi_aclk) begin
    aw_fire <= awvalid && awready;
    w_fire <= wvalid && wready;
    b_fire <= bvalid && bready;
    ar_fire <= arvalid && arready;
    r_fire <= rvalid && rready;
    r_seen <= rdata;
  end

  always @(posedge clk_core) begin
    phase_fire <= tvalid && tready;
  end

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bus.get(1);
    @(negedge s_axi_aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      @(negedge s_axi_aclk);
      if (aw_fire) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    while (!b_fire) @(negedge s_axi_aclk);
    bready = 1'b0;
    bus.put(1);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus.get(1);
    @(negedge s_axi_aclk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do @(negedge s_axi_aclk); while (!ar_fire);
    arvalid = 1'b0;
    while (!r_fire) @(negedge s_axi_aclk);
    data = r_seen;
    rready = 1'b0;
    bus.put(1);
  endtask

  task automatic log_read(input string tag, input logic [11:0] address);
    logic [31:0] data;
    bus_read(address, data);
    $fdisplay(log_file, "REG %s %03h %08h", tag, address, data);
    $fdisplay(log_file, "INFO read %s %03h at cycle %0d, %0d phases accepted", tag, address, cycle, accepted);
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (backpressure != 0) clean_ready <= lfsr[1:0] != 2'b00;
    if (rst_core_n && clean_valid && clean_ready) begin
      $fdisplay(log_file, "OUT %08h", clean);
      words <= words + 1;
      last_word_cycle <= cycle;
      if ((words + 1) % 134 == 0) begin
        frames_sent <= frames_sent + 1;
        snapshots_due <= snapshots_due + 1;
      end
    end
    if (tvalid && tready) accepted <= accepted + 1;
  end

  // Counters after each frame's output
  initial begin
    forever begin
      @(posedge clk_core);
      if (stepped == 0 && snapshots_done < snapshots_due) begin
        $fdisplay(log_file, "INFO frame%0d accepted %0d cycle %0d", snapshots_done, accepted, cycle);
        for (int n = 0; n < 9; n++) begin
          log_read($sformatf("frame%0d", snapshots_done), SNAPSHOT[n]);
        end
        snapshots_done++;
      end
    end
  end

  // Beat that opens the first frame after `frames` closes
  function automatic int frame_gate(int frames);
    int closes;
    bit open;
    logic [127:0] mask;
    closes = 0;
    open = 1'b0;
    mask = '0;
    foreach (stim[index]) begin
      if (stim[index][23]) begin
        if (closes >= frames) return index;
        open = 1'b1;
        mask = '0;
      end
      if (open && !mask[stim[index][22:16]]) begin
        mask[stim[index][22:16]] = 1'b1;
        if (stim[index][22:16] == 7'd127) begin
          open = 1'b0;
          closes++;
        end
      end
    end
    return stim.size();
  endfunction

  // Phase driver
  initial begin
    int frame;
    int next_setting;
    int next_flag;
    logic [31:0] data;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
    if (!$value$plusargs("pacing=%d", pacing)) pacing = 0;
    if (!$value$plusargs("backpressure=%d", backpressure)) backpressure = 0;
    if (!$value$plusargs("settle=%d", settle)) settle = 60000;
    if (!$value$plusargs("stepped=%d", stepped)) stepped = 0;
    if (!$value$plusargs(BASE ? "base_log=%s" : "log=%s", log_name)) $fatal(1, "no log name");
    log_file = $fopen(log_name, "w");
    load_case();
    wait (rst_core_n && s_axi_aresetn);
    // Core ready (STATUS bit 0)
    do begin
      repeat (50) @(posedge clk_core);
      bus_read(12'h020, data);
    end while (!data[0]);
    frame = 0;
    next_setting = 0;
    next_flag = 0;
    for (int n = 0; n < stim.size(); n++) begin
      int idle;
      idle = (pacing < 0) ? int'(stim[n][31:24]) : pacing;
      // Stepped runs pause before every frame start and read the counters once the core is idle
      if (stepped != 0 && stim[n][23] && n > 0) begin
        repeat (stepped) @(posedge clk_core);
        for (int k = 0; k < 9; k++) begin
          log_read($sformatf("beat%0d", n), SNAPSHOT[k]);
        end
      end
      foreach (setting_frame[index]) begin
        if (frame_gate(setting_frame[index]) == n) bus_write(setting_address[index], setting_value[index]);
      end
      @(negedge clk_core);
      repeat (idle) @(negedge clk_core);
      tdata = stim[n][23:0];
      tvalid = 1'b1;
      do @(negedge clk_core); while (!phase_fire);
      tvalid = 1'b0;
      if (next_flag < flag_beats.size() && n + 1 >= flag_beats[next_flag]) begin
        log_read($sformatf("flag%0d", next_flag), 12'h020);
        bus_write(12'h020, 32'h80);
        next_flag++;
      end
    end
    wait (words >= expected_words);
    repeat (settle) @(posedge clk_core);
    wait (stepped != 0 || snapshots_done == snapshots_due);
    for (int n = 0; n < 15; n++) begin
      log_read("end", REGISTERS[n]);
    end
    $fdisplay(log_file, "WORDS %0d ACCEPTED %0d LAST %0d END %0d", words, accepted, last_word_cycle, cycle);
    $fclose(log_file);
    done = 1'b1;
  end

endmodule

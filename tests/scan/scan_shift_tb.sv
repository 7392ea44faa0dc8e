// Scan shift through every chain of a layout netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;

  logic        clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int lengths [CHAINS];
  int longest;
  int cycles;
  int errors;

  // Stimulus and response, one bit a shift cycle
  bit stimulus [CHAINS][$];
  bit response [CHAINS][$];
  bit known    [CHAINS][$];

  akikiki_cmd dut (
    .clk_core       (clock),
    .rst_core_n     (1'b1),
    .s_axi_aclk     (clock),
    .s_axi_aresetn  (1'b1),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_phase_tdata  (24'd0),
    .s_phase_tvalid (1'b0),
    .s_phase_tready (),
    .m_clean_tdata  (),
    .m_clean_tvalid (),
    .m_clean_tready (1'b0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clock ports take the one shift clock, as the tester drives them.
  initial begin
    clock = 1'b0;
    forever #(SHIFT_PERIOD / 2) clock = !clock;
  end

  // Chain lengths from the chain report, one plusarg each
  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])) begin
        $display("SCAN FAIL: no +length%0d", c);
        $fatal(1);
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
  end

  // Shift
  // A random word goes in on every chain, and each scan_out is sampled just before the rising
  // edge that shifts the next bit, so out[t] must equal in[t - length].
  initial begin
    scan_in = '0;
    errors = 0;
    #1;
    cycles = longest + 200;
    @(negedge clock);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        response[c].push_back(scan_out[c] === 1'b1);
        known[c].push_back(!$isunknown(scan_out[c]));
        stimulus[c].push_back(1'($urandom));
        scan_in[c] = stimulus[c][t];
      end
      @(negedge clock);
    end

    // Length found and data
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int mismatches;
      found = -1;
      for (int delay = 1; delay < cycles - 64 && found < 0; delay++) begin
        bit same;
        same = 1;
        for (int t = delay; t < cycles; t++) begin
          if (!known[c][t] || response[c][t] != stimulus[c][t - delay]) begin
            same = 0;
            break;
          end
        end
        if (same) begin
          found = delay;
        end
      end
      mismatches = 0;
      for (int t = lengths[c]; t < cycles; t++) begin
        if (!known[c][t] || response[c][t] != stimulus[c][t - lengths[c]]) begin
          mismatches++;
        end
      end
      if (found == lengths[c] && mismatches == 0) begin
        $display("chain %0d: length %0d, %0d bits out as shifted in", c, found, cycles - lengths[c]);
      end else begin
        errors++;
        $display("SCAN FAIL: chain %0d: report says %0d flops, scan_out follows scan_in after %0s, %0d of %0d bits wrong",
                 c, lengths[c], found < 0 ? "no delay" : $sformatf("%0d cycles", found), mismatches, cycles - lengths[c]);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule

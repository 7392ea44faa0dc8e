// Unit testbench of the normalizer against vectors from normalizer_vectors.py
`timescale 1ns / 1ps

module tb_cmd_normalizer;

  localparam int TONES = 128;
  localparam int MODES = 6;
  localparam int MAX_PASSES = 1400;
  localparam int PASS_TIMEOUT = 20000;

  logic        clk;
  logic        rst_n;
  logic        gate_enable;
  logic        gated_clk;
  logic [15:0] pairs_done;
  logic [15:0] sweeps_done;
  logic [31:0] set_floor;
  logic [15:0] passes_done;
  logic [5:0]  mode_valid [2];
  logic        event_rejected;
  logic        init_done;
  logic        busy;

  logic        port0_en [3];
  logic        port0_we [3];
  logic [3:0]  port0_wmask [3];
  logic [7:0]  port0_addr [3];
  logic [31:0] port0_wdata [3];
  logic        port0_gnt [3];
  logic        port1_en [3];
  logic [7:0]  port1_addr [3];
  logic [31:0] port1_rdata [3];

  logic [31:0] bank [3][256];
  logic [31:0] read_stage [3];
  logic [31:0] macro_out [3];

  logic [15:0] y_words [MAX_PASSES * MODES * TONES];
  logic [15:0] q_words [MAX_PASSES * MODES * TONES];
  logic [31:0] pass_words [2 * MAX_PASSES];
  logic [31:0] count_word [1];

  int          pass_count;
  int          errors;
  int          rejected_seen;
  int          deny_percent;
  int          burst_period;
  int          burst_left;
  int          gating;
  int          seed;
  int          abort_pass;
  int          abort_delay;
  int          odd_offset;
  int          odd_step;
  int          even_offset;
  int          shortest;
  int          longest;
  int          cycle;
  string       vectors;

  cmd_normalizer u_dut (
    .clk(gated_clk),
    .rst_n(rst_n),
    .pairs_done(pairs_done),
    .sweeps_done(sweeps_done),
    .set_floor1(set_floor),
    .passes_done(passes_done),
    .mode_valid0(mode_valid[0]),
    .mode_valid1(mode_valid[1]),
    .event_rejected(event_rejected),
    .init_done(init_done),
    .busy(busy),
    .mode0_port0_en(port0_en[0]),
    .mode0_port0_we(port0_we[0]),
    .mode0_port0_wmask(port0_wmask[0]),
    .mode0_port0_addr(port0_addr[0]),
    .mode0_port0_wdata(port0_wdata[0]),
    .mode0_port0_gnt(port0_gnt[0]),
    .mode0_port1_en(port1_en[0]),
    .mode0_port1_addr(port1_addr[0]),
    .mode0_port1_rdata(port1_rdata[0]),
    .mode1_port0_en(port0_en[1]),
    .mode1_port0_we(port0_we[1]),
    .mode1_port0_wmask(port0_wmask[1]),
    .mode1_port0_addr(port0_addr[1]),
    .mode1_port0_wdata(port0_wdata[1]),
    .mode1_port0_gnt(port0_gnt[1]),
    .mode1_port1_en(port1_en[1]),
    .mode1_port1_addr(port1_addr[1]),
    .mode1_port1_rdata(port1_rdata[1]),
    .mode2_port0_en(port0_en[2]),
    .mode2_port0_we(port0_we[2]),
    .mode2_port0_wmask(port0_wmask[2]),
    .mode2_port0_addr(port0_addr[2]),
    .mode2_port0_wdata(port0_wdata[2]),
    .mode2_port0_gnt(port0_gnt[2]),
    .mode2_port1_en(port1_en[2]),
    .mode2_port1_addr(port1_addr[2]),
    .mode2_port1_rdata(port1_rdata[2])
  );

  // clock and gate
  initial begin
    clk = 1'b0;
    forever #4.8828125 clk = !clk;
  end

  always_latch begin
    if (!clk) begin
      gate_enable = busy || gating == 0;
    end
  end

  assign gated_clk = clk && gate_enable;

  // Mode banks at the wrapper's pins: a read sampled at edge t is valid after edge t + 2.
  always @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (port0_en[k] && port0_gnt[k] && port0_we[k]) begin
        for (int b = 0; b < 4; b++) begin
          if (port0_wmask[k][b]) begin
            bank[k][port0_addr[k]][8*b +: 8] <= port0_wdata[k][8*b +: 8];
          end
        end
      end
      if (port1_en[k]) begin
        read_stage[k] <= bank[k][port1_addr[k]];
      end
      macro_out[k] <= read_stage[k];
      port1_rdata[k] <= macro_out[k];
    end
  end

  // projection traffic on port 0, each bank denied on its own
  always @(posedge clk) begin
    if (burst_left != 0) begin
      burst_left <= burst_left - 1;
    end else if (burst_period != 0 && ($urandom % burst_period) == 0) begin
      burst_left <= 140;
    end
    for (int k = 0; k < 3; k++) begin
      port0_gnt[k] <= burst_left == 0 && ($urandom % 100) >= deny_percent;
    end
  end

  // port rules
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (event_rejected) begin
      rejected_seen <= rejected_seen + 1;
    end
    for (int k = 0; k < 3; k++) begin
      if (port0_en[k] && port0_gnt[k] && port1_en[k] && port0_addr[k] == port1_addr[k]) begin
        $display("ERROR: bank %0d: read and write of address %0d in one cycle", k, port0_addr[k]);
        errors++;
      end
      if (init_done && port0_en[k] && port0_addr[k][7] != passes_done[0]) begin
        $display("ERROR: bank %0d: write outside the pass half", k);
        errors++;
      end
      if (init_done && port1_en[k] && port1_addr[k][7] != passes_done[0]) begin
        $display("ERROR: bank %0d: read outside the pass half", k);
        errors++;
      end
    end
  end

  function automatic logic [15:0] stored(int half, int mode, int tone);
    logic [31:0] data;
    data = bank[mode / 2][half * TONES + tone];
    return mode % 2 == 1 ? data[31:16] : data[15:0];
  endfunction

  task automatic check_reset_modes();
    for (int half = 0; half < 2; half++) begin
      for (int mode = 0; mode < MODES; mode++) begin
        for (int tone = 0; tone < TONES; tone++) begin
          logic [15:0] want;
          want = tone == mode ? 16'h7FFF : 16'h0000;
          if (stored(half, mode, tone) !== want) begin
            $display("ERROR: reset mode %0d half %0d tone %0d: %h, expected %h", mode, half, tone,
                   stored(half, mode, tone), want);
            errors++;
          end
        end
      end
      if (mode_valid[half] !== 6'd0) begin
        $display("ERROR: reset flags of half %0d: %b", half, mode_valid[half]);
        errors++;
      end
    end
  endtask

  task automatic load_y(int pass);
    int half;
    half = pass % 2;
    for (int tone = 0; tone < TONES; tone++) begin
      for (int k = 0; k < 3; k++) begin
        bank[k][half * TONES + tone] = {y_words[(pass * MODES + 2 * k + 1) * TONES + tone],
                                        y_words[(pass * MODES + 2 * k) * TONES + tone]};
      end
    end
  endtask

  task automatic check_pass(int pass);
    int half;
    int mismatches;
    logic [5:0] flags;
    half = pass % 2;
    mismatches = 0;
    for (int mode = 0; mode < MODES; mode++) begin
      for (int tone = 0; tone < TONES; tone++) begin
        logic [15:0] want;
        want = q_words[(pass * MODES + mode) * TONES + tone];
        if (stored(half, mode, tone) !== want) begin
          if (mismatches < 8) begin
            $display("ERROR: pass %0d mode %0d tone %0d: %h, expected %h", pass, mode, tone, stored(half, mode, tone), want);
          end
          mismatches++;
        end
      end
    end
    flags = pass_words[2 * pass + 1][5:0];
    if (mode_valid[half] !== flags) begin
      $display("ERROR: pass %0d flags %b, expected %b", pass, mode_valid[half], flags);
      mismatches++;
    end
    errors += mismatches;
  endtask

  // A floor that flips the outcome of the pass's residual tests, held wherever set 1 must not be read
  function automatic logic [31:0] wrong_floor(int pass);
    return pass_words[2 * pass + 1][5:0] != 6'd0 ? 32'hFFFFFFFF : 32'd1;
  endfunction

  // Sweep 4p + 3 ends with frame 4p + 3's floor in set 1, which changes three cycles later
  task automatic end_floor_sweep(int pass);
    set_floor = pass_words[2 * pass];
    repeat (2) @(posedge clk);
    #1 sweeps_done = 16'(4 * pass + 4);
    repeat (3) @(posedge clk);
    #1 set_floor = wrong_floor(pass);
  endtask

  // Sweep 4p + 4 beside pass p ends odd_offset + p x odd_step cycles after the pass starts and
  // changes set 1. Sweep 4p + 7 then ends even_offset cycles later with frame 4p + 7's floor, which
  // the block itself never does during the pass (pair 4p + 4 waits for it), so that the pending
  // floor is also loaded while the pass runs.
  task automatic sweeps_beside(int pass);
    if (odd_offset >= 0) begin
      repeat (odd_offset + pass * odd_step) @(posedge clk);
      #1 sweeps_done = 16'(4 * pass + 5);
      set_floor = ~set_floor;
      if (even_offset >= 0 && pass + 1 < pass_count) begin
        repeat (even_offset) @(posedge clk);
        end_floor_sweep(pass + 1);
      end
    end
  endtask

  task automatic run_sequence(int stop_pass, int stop_delay);
    int start;
    int finish;
    int rejected_before;
    int rejected_expected;
    pairs_done = 16'd0;
    sweeps_done = 16'd0;
    set_floor = 32'hDEAD0000;

    // reset and reset modes
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    start = cycle;
    while (!init_done) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        $fatal(1, "init_done never rose");
      end
    end
    repeat (3) @(posedge clk);
    check_reset_modes();
    if ($isunknown({passes_done, mode_valid[0], mode_valid[1], event_rejected, init_done, busy, port0_en[0],
                    port0_en[1], port0_en[2], port1_en[0], port1_en[1], port1_en[2]})) begin
      $display("ERROR: unknown control output after reset");
      errors++;
    end
    if (passes_done !== 16'd0 || event_rejected !== 1'b0) begin
      $display("ERROR: outputs after reset: passes %h rejected %b", passes_done, event_rejected);
      errors++;
    end
    $display("init cycles %0d", cycle - start);

    // Pass p follows pair 4p + 3 and must use the floor that set 1 held when sweep 4p + 3 ended.
    for (int pass = 0; pass < pass_count; pass++) begin
      load_y(pass);
      if (sweeps_done != 16'(4 * pass + 4)) begin
        end_floor_sweep(pass);
      end
      repeat (5) @(posedge clk);
      rejected_before = rejected_seen;
      #1 pairs_done = 16'(4 * pass + 4);
      start = cycle;
      if (pass == stop_pass) begin
        repeat (stop_delay) @(posedge clk);
        $display("core reset %0d cycles into pass %0d", stop_delay, pass);
        return;
      end
      fork
        sweeps_beside(pass);
        begin
          while (passes_done != 16'(pass + 1)) begin
            @(posedge clk);
            if (cycle - start > PASS_TIMEOUT) begin
              $fatal(1, "pass %0d did not finish", pass);
            end
          end
          finish = cycle;
        end
      join
      repeat (3) @(posedge clk);
      check_pass(pass);
      rejected_expected = 0;
      for (int mode = 0; mode < MODES; mode++) begin
        rejected_expected += pass_words[2 * pass + 1][mode] ? 0 : 1;
      end
      if (rejected_seen - rejected_before != rejected_expected) begin
        $display("ERROR: pass %0d: %0d rejected events, expected %0d", pass, rejected_seen - rejected_before,
                 rejected_expected);
        errors++;
      end
      shortest = finish - start < shortest ? finish - start : shortest;
      longest = finish - start > longest ? finish - start : longest;
      if (pass < 16 || pass % 100 == 0) begin
        $display("pass %0d cycles %0d flags %b", pass, finish - start, mode_valid[pass % 2]);
      end
      if (sweeps_done == 16'(4 * pass + 4)) begin
        #1 sweeps_done = 16'(4 * pass + 5);
        set_floor = ~set_floor;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/normalizer/vectors";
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
    if (!$value$plusargs("abort_pass=%d", abort_pass)) begin
      abort_pass = -1;
    end
    if (!$value$plusargs("abort_delay=%d", abort_delay)) begin
      abort_delay = 0;
    end
    if (!$value$plusargs("odd_offset=%d", odd_offset)) begin
      odd_offset = -1;
    end
    if (!$value$plusargs("odd_step=%d", odd_step)) begin
      odd_step = 0;
    end
    if (!$value$plusargs("even_offset=%d", even_offset)) begin
      even_offset = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({vectors, "/y.hex"}, y_words);
    $readmemh({vectors, "/q.hex"}, q_words);
    $readmemh({vectors, "/pass.hex"}, pass_words);
    $readmemh({vectors, "/count.hex"}, count_word);
    pass_count = int'(count_word[0]);
    if (pass_count == 0 || pass_count > MAX_PASSES) begin
      $fatal(1, "no vectors in %s", vectors);
    end

    errors = 0;
    shortest = PASS_TIMEOUT;
    longest = 0;
    rejected_seen = 0;
    cycle = 0;
    burst_left = 0;
    for (int k = 0; k < 3; k++) begin
      for (int a = 0; a < 256; a++) begin
        bank[k][a] = 32'h5A5A5A5A;
      end
    end

    // A core reset in mid-pass must leave no trace: the second sequence starts over and is checked in full.
    if (abort_pass >= 0) begin
      run_sequence(abort_pass, abort_delay);
    end
    run_sequence(-1, 0);

    $display("pass cycles %0d to %0d", shortest, longest);
    if (errors == 0) begin
      $display("PASS %0d passes", pass_count);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

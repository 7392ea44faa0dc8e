// Mutant 108: the normalizer's floor capture without its hold on a pending floor, beside the
// design's, with the sequencer's start rules on the counters that it receives
module normalizer_floor_mutant (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] sweeps_done,
  input logic [15:0] pairs_done,
  input logic [15:0] passes_done,
  input logic [15:0] floor_index,
  input logic        idle,
  input logic        init,
  input logic [15:0] floors_behind,
  input logic        floor_capture
);

  logic [15:0] sweeps_before;
  logic [15:0] pairs_before;
  logic [15:0] passes_before;
  logic        started = 1'b0;
  logic        sweep_kept;
  logic        pair_kept;
  logic        pass_kept;

  always_ff @(posedge clk) begin
    sweeps_before <= sweeps_done;
    pairs_before <= pairs_done;
    passes_before <= passes_done;
    started <= 1'b1;
  end

  // Frame schedule: S and K step by one, sweep S ends only with K - S >= 0, pair K only with
  // S - K >= 1 and 4P - K + K mod 4 >= 0. A rule holds at the end if it held at the start,
  // because K and P only grow.
`ifdef BAD_INPUT
  // A change that shows: pairs do not wait for the pass
  assign pass_kept = 1'b1;
`else
  assign pass_kept = $signed({passes_before[13:0], 2'b00} - pairs_before + {14'd0, pairs_before[1:0]}) >= 0;
`endif
  assign sweep_kept = sweeps_done == sweeps_before
                      || (sweeps_done == sweeps_before + 16'd1 && $signed(pairs_before - sweeps_before) >= 0);
  assign pair_kept = pairs_done == pairs_before
                     || (pairs_done == pairs_before + 16'd1 && $signed(sweeps_before - pairs_before) >= 1 && pass_kept);

  // The run starts in reset, which clears the sequencer's counters with the normalizer
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (sweeps_done == 16'd0 && pairs_done == 16'd0);
    end else if (started) begin
      assume (sweep_kept && pair_kept);
    end
  end

  // Steps of the proof: S - K is 0 or 1, K - 4P lies in 0 to 4, and the floors taken run at
  // most one ahead of the passes. A pass runs only with K - 4P = 4 and its own floor taken.
  logic signed [15:0] sweeps_ahead;
  logic signed [15:0] pairs_ahead;
  logic signed [15:0] floors_ahead;

  assign sweeps_ahead = sweeps_done - pairs_done;
  assign pairs_ahead = pairs_done - {passes_done[13:0], 2'b00};
  assign floors_ahead = floor_index - passes_done;

  always_comb begin
    if (rst_n) begin
      assert (sweeps_ahead >= 0 && sweeps_ahead <= 1);
      assert (pairs_ahead >= 0 && pairs_ahead <= 4);
      assert (floors_ahead >= 0 && floors_ahead <= 1);
      if (!idle && !init) begin
        assert (pairs_ahead == 4 && floors_ahead == 1);
      end
    end
  end

  // The mutant takes a floor whenever its sweep has ended
  always_comb begin
    if (rst_n) begin
      assert (floor_capture == ($signed(floors_behind) >= 0));
    end
  end

endmodule

bind cmd_normalizer normalizer_floor_mutant u_mutant (
  .clk           (clk),
  .rst_n         (rst_n),
  .sweeps_done   (sweeps_done),
  .pairs_done    (pairs_done),
  .passes_done   (passes_done),
  .floor_index   (floor_index),
  .idle          (state == IDLE),
  .init          (state == INIT),
  .floors_behind (floors_behind),
  .floor_capture (floor_capture)
);

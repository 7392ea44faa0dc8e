// Mutant 97: the reciprocal's shift reloaded from the root at every edge, beside the design's
module normalizer_top_index_mutant (
  input logic        clk,
  input logic        rst_n,
  input logic [18:0] root,
  input logic        root_start,
  input logic [4:0]  top_index,
  input logic        column_valid,
  input logic        queue_push,
  input logic        forward_enable
);

  logic [4:0] leading_index;
  logic [4:0] mutant_index;
  logic       started = 1'b0;

  // Registers downstream that may differ from the design's: shifted, then mode_value and the
  // two stages of the forward multiplier
  logic       shifted_differs = 1'b0;
  logic       next_differs;
  logic       value_differs = 1'b0;
  logic       partial_differs = 1'b0;
  logic       forward_differs = 1'b0;

  // Leading one of the root, as the reciprocal finds it
  always_comb begin
    leading_index = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (root[i]) begin
        leading_index = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
`ifdef BAD_INPUT
    // A change that shows: the shift is taken when the next square root starts
    if (root_start) begin
      mutant_index <= leading_index;
    end
`else
    mutant_index <= leading_index;
`endif
    shifted_differs <= mutant_index != top_index;
    value_differs <= next_differs;
    partial_differs <= value_differs;
    forward_differs <= partial_differs;
    started <= 1'b1;
  end

  // mode_next takes shifted only for a column that passed its check
  assign next_differs = column_valid && shifted_differs;

  // The run starts in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Readers: the write queue and the dot products
  always_comb begin
    if (queue_push) begin
      assert (!next_differs);
    end
    if (forward_enable) begin
      assert (!forward_differs);
    end
  end

endmodule

bind cmd_normalizer normalizer_top_index_mutant u_mutant (
  .clk            (clk),
  .rst_n          (rst_n),
  .root           (root),
  .root_start     (root_start),
  .top_index      (top_index),
  .column_valid   (column_valid),
  .queue_push     (queue_push),
  .forward_enable (forward_enable)
);

// Mutant 95: the normalizer's flags cleared in idle cycles without a pass start instead of at
// the start, beside the design's flags
module normalizer_valid_mutant (
  input logic       clk,
  input logic       rst_n,
  input logic       idle,
  input logic       check,
  input logic       project,
  input logic       finish,
  input logic       pass_start,
  input logic [2:0] sweep,
  input logic       residual_valid,
  input logic [5:0] valid,
  input logic       b_active,
  input logic [2:0] b_column,
  input logic       column_valid,
  input logic       queue_push,
  input logic       forward_enable
);

  logic [5:0] mutant_valid;
  logic [7:0] mutant_wide;
  logic       mutant_column;
  logic       column_differs;
  logic       started = 1'b0;

  // Registers downstream that may differ from the design's: mode_value, then the two stages
  // of the forward multiplier
  logic       value_differs = 1'b0;
  logic       partial_differs = 1'b0;
  logic       forward_differs = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_valid <= 6'd0;
    end else if (idle) begin
      if (!pass_start) begin
        mutant_valid <= 6'd0;
      end
    end else if (check) begin
`ifdef BAD_INPUT
      // A change that shows: the check of column 0 writes nothing
      if (sweep != 3'd0) begin
        mutant_valid[sweep] <= residual_valid;
      end
`else
      mutant_valid[sweep] <= residual_valid;
`endif
    end
  end

  assign mutant_wide = {2'b00, mutant_valid};
  assign mutant_column = b_active && mutant_wide[b_column];
  assign column_differs = mutant_column != column_valid;

  always_ff @(posedge clk) begin
    value_differs <= column_differs;
    partial_differs <= value_differs;
    forward_differs <= partial_differs;
    started <= 1'b1;
  end

  // The run starts in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Readers of the flags and of what follows from them: the write queue, the dot products,
  // the projection coefficients and the copy into mode_valid0 or mode_valid1
  always_comb begin
    if (queue_push) begin
      assert (!column_differs);
    end
    if (forward_enable) begin
      assert (!forward_differs);
    end
    if (project) begin
      for (int i = 0; i < 5; i++) begin
        if (3'(i) < sweep) begin
          assert (mutant_valid[i] == valid[i]);
        end
      end
    end
    if (finish) begin
      assert (mutant_valid == valid);
    end
  end

endmodule

bind cmd_normalizer normalizer_valid_mutant u_mutant (
  .clk            (clk),
  .rst_n          (rst_n),
  .idle           (state == IDLE),
  .check          (state == CHECK),
  .project        (state == PROJECT),
  .finish         (state == FINISH),
  .pass_start     (pass_start),
  .sweep          (sweep),
  .residual_valid (residual_valid),
  .valid          (valid),
  .b_active       (b_active),
  .b_column       (b_column),
  .column_valid   (column_valid),
  .queue_push     (queue_push),
  .forward_enable (forward_enable)
);

// Mutant 19: the return tag pipe of cmd_reduce without its reset, beside the design's own pipe
module reduce_tag_mutant #(
  parameter int STAGES = 5
) (
  input logic clk,
  input logic rst_n,
  input logic tag_valid,
  input logic valid_pipe [STAGES-1:0]
);

  // Edges that every core reset gives the pipe with a low tag
`ifdef BAD_INPUT
  localparam int RESET_EDGES = STAGES - 1;
`else
  localparam int RESET_EDGES = STAGES;
`endif

  logic [STAGES-1:0] mutant_pipe;
  logic              started = 1'b0;
  logic [3:0]        low_edges = 4'd0;

  always_ff @(posedge clk) begin
    mutant_pipe[0] <= tag_valid;
    for (int n = 1; n < STAGES; n++) begin
      mutant_pipe[n] <= mutant_pipe[n - 1];
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_edges <= 4'd0;
    end else if (low_edges != 4'd15) begin
      low_edges <= low_edges + 4'd1;
    end
  end

  // The run starts in reset, the tag is low during a reset, and a reset lasts its edges
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!tag_valid);
    end
    if (low_edges != 4'd0 && low_edges < 4'(RESET_EDGES)) begin
      assume (!rst_n);
    end
  end

  // Outside a reset the mutant's tag leaves as the design's does
  always_comb begin
    if (rst_n) begin
      assert (mutant_pipe[STAGES - 1] == valid_pipe[STAGES - 1]);
    end
  end

endmodule

bind cmd_reduce reduce_tag_mutant #(
  .STAGES(STAGES)
) u_mutant (
  .clk        (clk),
  .rst_n      (rst_n),
  .tag_valid  (tag_valid),
  .valid_pipe (valid_pipe)
);

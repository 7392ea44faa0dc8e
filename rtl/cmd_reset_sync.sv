// Reset synchronizer with an extra fully synchronous output
module cmd_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_sync_n
);

  logic stage_n;
  logic release_n;

  // Asynchronous assertion, release after two flops
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      release_n <= stage_n;
    end
  end

  // The flops are bypassed in test mode so that scan shift through them never resets the logic behind.
  assign reset_n = test_mode ? reset_in_n : release_n;

  // One flop later, both edges on the clock. Registers whose outputs enter the other
  // clock domain take this as a synchronous reset, so a reset never reaches that domain unclocked.
  always_ff @(posedge clk) begin
    reset_sync_n <= release_n;
  end

endmodule

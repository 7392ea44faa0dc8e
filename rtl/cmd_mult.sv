// Signed 16 x 16 multiplier in two pipeline stages
module cmd_mult (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [24:0] low_part;
  logic signed [23:0] high_part;
  logic signed [31:0] high_wide;
  logic signed [31:0] low_wide;

  // Partial products on the two bytes of b
  always_ff @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[7:0]});
    high_part <= a * $signed(b[15:8]);
  end

  // Final sum
  assign high_wide = 32'(high_part);
  assign low_wide = 32'(low_part);

  always_ff @(posedge clk) begin
    product <= (high_wide <<< 8) + low_wide;
  end

endmodule

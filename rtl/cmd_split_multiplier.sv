// Two-stage signed multiplier with the second operand split in halves
module cmd_split_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                                   clk,
  input  logic signed [A_WIDTH-1:0]              a,
  input  logic signed [B_WIDTH-1:0]              b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]      product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [LOW:0]               b_low;
  logic signed [HIGH-1:0]            b_high;
  logic signed [A_WIDTH+LOW:0]       partial_low;
  logic signed [A_WIDTH+HIGH-1:0]    partial_high;

  assign b_low = signed'({1'b0, b[LOW-1:0]});
  assign b_high = b[B_WIDTH-1:LOW];

  // partial products
  always_ff @(posedge clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  // recombine
  always_ff @(posedge clk) begin
    product <= ((A_WIDTH + B_WIDTH)'(partial_high) <<< LOW) + (A_WIDTH + B_WIDTH)'(partial_low);
  end

endmodule

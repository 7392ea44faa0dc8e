// Three-stage product of a signed value and an unsigned scale, with a rounding term, less its low 17 bits
module cmd_scale_multiplier (
  input  logic               clk,
  input  logic signed [36:0] value,
  input  logic        [17:0] scale,
  input  logic        [34:0] round,
  output logic signed [38:0] product
);

  logic signed [6:0]  slice [3];
  logic signed [43:0] partial [3];
  logic signed [50:0] low_sum;
  logic signed [43:0] high_partial;
  logic signed [55:0] sum;

  // partial products by 6-bit slices
  for (genvar k = 0; k < 3; k++) begin : g_slice
    assign slice[k] = signed'({1'b0, scale[6*k +: 6]});

    always_ff @(posedge clk) begin
      partial[k] <= value * slice[k];
    end
  end

  // low slices and rounding term
  always_ff @(posedge clk) begin
    low_sum <= 51'(partial[0]) + (51'(partial[1]) <<< 6) + signed'({16'd0, round});
    high_partial <= partial[2];
  end

  // final sum
  assign sum = 56'(low_sum) + (56'(high_partial) <<< 12);

  always_ff @(posedge clk) begin
    product <= sum[55:17];
  end

endmodule

// Three-stage product of a signed value and an unsigned scale, with a rounding term
module cmd_scale_multiplier (
  input  logic               clk,
  input  logic signed [36:0] value,
  input  logic        [17:0] scale,
  input  logic        [34:0] round,
  output logic signed [55:0] product
);

  logic signed [6:0]  slice [3];
  logic signed [43:0] partial [3];
  logic signed [50:0] low_sum;
  logic signed [43:0] high_partial;

  // partial products by 6-bit slices
  for (genvar k = 0; k < 3; k++) begin : g_slice
    assign slice[k] = signed'({1'b0, scale[6*k +: 6]});

    always_ff @(posedge clk) begin
      partial[k] <= value * slice[k];
    end
  end

  // low slices and rounding term
  always_ff @(posedge clk) begin
    low_sum <= partial[0] + (partial[1] <<< 6) + signed'({16'd0, round});
    high_partial <= partial[2];
  end

  // final sum
  always_ff @(posedge clk) begin
    product <= low_sum + (high_partial <<< 12);
  end

endmodule

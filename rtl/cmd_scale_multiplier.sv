// Three-stage product of a signed value and an unsigned scale, with a rounding term, less its low 17 bits
module cmd_scale_multiplier (
  input  logic               clk,
  input  logic signed [35:0] value,
  input  logic        [17:0] scale,
  input  logic        [34:0] round,
  output logic signed [37:0] product
);

  logic signed [6:0]  slice [3];
  logic signed [42:0] partial [3];
  logic signed [49:0] low_sum;
  logic signed [42:0] high_partial;
  logic signed [54:0] sum;

  // partial products by 6-bit slices
  for (genvar k = 0; k < 3; k++) begin : g_slice
    assign slice[k] = signed'({1'b0, scale[6*k +: 6]});

    always_ff @(posedge clk) begin
      partial[k] <= value * slice[k];
    end
  end

  // low slices and rounding term
  always_ff @(posedge clk) begin
    low_sum <= 50'(partial[0]) + (50'(partial[1]) <<< 6) + signed'({15'd0, round});
    high_partial <= partial[2];
  end

  // final sum
  assign sum = 55'(low_sum) + (55'(high_partial) <<< 12);

  always_ff @(posedge clk) begin
    product <= sum[54:17];
  end

endmodule

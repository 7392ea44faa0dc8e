// Covariance entry update of the sweep.
// The stored mantissa is first aligned to the new exponent, then forgotten by shift and subtract.
// The product x_i x_j is scaled down by the forgetting and exponent shifts, rounded up when its
// fraction plus the dither value carries, added, and saturated to 16 bits.
module cmd_update (
  input  logic               clk,
  input  logic [1:0]         adjust,
  input  logic [3:0]         forget_shift,
  input  logic [5:0]         update_shift,
  input  logic signed [31:0] product,
  input  logic signed [15:0] entry,
  input  logic [15:0]        dither,
  output logic signed [15:0] result
);

  localparam logic [1:0] ADJUST_GROW = 2'd1;
  localparam logic [1:0] ADJUST_SHRINK = 2'd2;

  logic signed [15:0] adjusted;
  logic signed [16:0] adjusted_wide;
  logic signed [16:0] forgotten;
  logic signed [47:0] scaled;
  logic signed [31:0] whole_1;
  logic [15:0]        fraction_1;
  logic signed [16:0] kept_1;
  logic [15:0]        dither_1;
  logic [16:0]        rounding;
  logic               whole_fits;
  logic signed [17:0] whole_clamped;
  logic signed [17:0] whole_2;
  logic signed [16:0] kept_2;
  logic               carry_2;
  logic signed [19:0] sum;

  // Exponent alignment
  always_comb begin
    case (adjust)
      ADJUST_GROW: adjusted = entry >>> 1;
      ADJUST_SHRINK: adjusted = entry <<< 1;
      default: adjusted = entry;
    endcase
  end

  // Stage 1: forgetting and product scaling
  assign adjusted_wide = 17'(adjusted);
  assign forgotten = adjusted_wide >>> forget_shift;
  assign scaled = $signed({product, 16'd0}) >>> update_shift;

  always_ff @(posedge clk) begin
    whole_1 <= scaled[47:16];
    fraction_1 <= scaled[15:0];
    kept_1 <= adjusted_wide - forgotten;
    dither_1 <= dither;
  end

  // Stage 2: rounding carry and clamp
  // The clamp to 18 bits keeps every sum that can still fall inside 16 bits, so the
  // saturated result is unchanged while the final adder stays short.
  assign rounding = {1'b0, fraction_1} + {1'b0, dither_1};
  assign whole_fits = (whole_1[31:17] == {15{whole_1[17]}});

  always_comb begin
    if (whole_fits) begin
      whole_clamped = whole_1[17:0];
    end else if (whole_1[31]) begin
      whole_clamped = -18'sd131072;
    end else begin
      whole_clamped = 18'sd131071;
    end
  end

  always_ff @(posedge clk) begin
    whole_2 <= whole_clamped;
    kept_2 <= kept_1;
    carry_2 <= rounding[16];
  end

  // Stage 3: sum and saturation
  assign sum = 20'(kept_2) + 20'(whole_2) + 20'(carry_2);

  always_ff @(posedge clk) begin
    if (sum > 20'sd32767) begin
      result <= 16'sh7FFF;
    end else if (sum < -20'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= sum[15:0];
    end
  end

endmodule

// Restoring divider for floor(2^(n+16) / d), where n is the bit length of d
module cmd_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [18:0] divisor,
  output logic [17:0] quotient,
  output logic [18:0] top,
  output logic [4:0]  top_index,
  output logic [4:0]  remaining
);

  logic [18:0] held;
  logic [20:0] partial;
  logic [4:0]  count;
  logic        busy;
  logic [18:0] leading;
  logic [4:0]  leading_index;
  logic [21:0] difference;
  logic        fits;

  // leading one of the divisor
  always_comb begin
    leading = 19'd0;
    leading_index = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (divisor[i]) begin
        leading = 19'd1 << i;
        leading_index = 5'(i);
      end
    end
  end

  assign difference = {1'b0, partial} - {3'b000, held};
  assign fits = !difference[21];
  assign busy = count != 5'd0;
  assign remaining = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd18;
    end else if (busy) begin
      count <= count - 5'd1;
    end
  end

  // The dividend starts at the divisor's leading one, so every partial stays below twice the divisor.
  always_ff @(posedge clk) begin
    if (start) begin
      held <= divisor;
      partial <= {2'b00, leading};
      top <= leading;
      top_index <= leading_index;
      quotient <= 18'd0;
    end else if (busy) begin
      partial <= {fits ? difference[19:0] : partial[19:0], 1'b0};
      quotient <= {quotient[16:0], fits};
    end
  end

endmodule

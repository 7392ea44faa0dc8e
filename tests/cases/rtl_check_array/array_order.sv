// A valid chain held in a single-bit unpacked array with an ascending range, beside a
// registered product whose bits a proof leaves to random runs
module array_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [15:0] factor_a,
  input  logic [15:0] factor_b,
  output logic        write_enable,
  output logic [31:0] product
);

  logic        stage_valid [7];
  logic [15:0] factor_a_held;
  logic [15:0] factor_b_held;

  // Valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 7; n++) begin
        stage_valid[n] <= 1'b0;
      end
      write_enable <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
      for (int n = 1; n < 7; n++) begin
        stage_valid[n] <= stage_valid[n - 1];
      end
      write_enable <= stage_valid[6];
    end
  end

  // Product
  always_ff @(posedge clk) begin
    factor_a_held <= factor_a;
    factor_b_held <= factor_b;
    product <= $signed(factor_a_held) * $signed(factor_b_held);
  end

endmodule

// Bit-serial integer square root, one root bit a cycle
module cmd_square_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [37:0] radicand,
  output logic [18:0] root,
  output logic        busy
);

  logic [37:0] pending;
  logic [20:0] remainder;
  logic [4:0]  count;
  logic [22:0] extended;
  logic [22:0] trial;
  logic [23:0] difference;
  logic        fits;

  assign extended = {remainder, pending[37:36]};
  assign trial = {2'b00, root[18:0], 2'b01};
  assign difference = {1'b0, extended} - {1'b0, trial};
  assign fits = !difference[23];
  assign busy = count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= 5'd19;
    end else if (busy) begin
      count <= count - 5'd1;
    end
  end

  // one restoring step per cycle
  always_ff @(posedge clk) begin
    if (start) begin
      pending <= radicand;
      remainder <= 21'd0;
      root <= 19'd0;
    end else if (busy) begin
      pending <= {pending[35:0], 2'b00};
      remainder <= fits ? difference[20:0] : extended[20:0];
      root <= {root[17:0], fits};
    end
  end

endmodule

// Pipelined adder tree over the lane products (two from each lane), one adder level per stage,
// with the return tag. The sum passes one more register on its way back, so that it reaches its
// lane exactly six cycles after the products left, one half of a reduction column.
module cmd_reduce #(
  parameter int INPUTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [INPUTS*32-1:0]    products,
  input  logic                    tag_valid,
  input  logic [1:0]              tag_lane,
  output logic signed [34:0]      sum,
  output logic                    sum_valid,
  output logic [1:0]              sum_lane
);

  localparam int LEVELS = $clog2(INPUTS);

  logic               valid_pipe [LEVELS+1:0];
  logic [1:0]         lane_pipe [LEVELS+1:0];
  logic signed [34:0] total;

  // Adder levels
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = INPUTS >> level;
    localparam int BITS = 32 + level;

    logic signed [BITS-1:0] partial [COUNT-1:0];

    for (genvar node = 0; node < COUNT; node++) begin : g_node
      if (level == 1) begin : g_leaf
        logic signed [31:0] left;
        logic signed [31:0] right;

        assign left = products[64*node +: 32];
        assign right = products[64*node + 32 +: 32];

        always_ff @(posedge clk) begin
          partial[node] <= BITS'(left) + BITS'(right);
        end
      end else begin : g_inner
        always_ff @(posedge clk) begin
          partial[node] <= BITS'(g_level[level - 1].partial[2*node]) + BITS'(g_level[level - 1].partial[2*node + 1]);
        end
      end
    end
  end

  // Output and return registers toward the lanes
  always_ff @(posedge clk) begin
    total <= 35'(g_level[LEVELS].partial[0]);
    sum <= total;
  end

  // Return tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n <= LEVELS + 1; n++) begin
        valid_pipe[n] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= tag_valid;
      for (int n = 1; n <= LEVELS + 1; n++) begin
        valid_pipe[n] <= valid_pipe[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_pipe[0] <= tag_lane;
    for (int n = 1; n <= LEVELS + 1; n++) begin
      lane_pipe[n] <= lane_pipe[n - 1];
    end
  end

  assign sum_valid = valid_pipe[LEVELS + 1];
  assign sum_lane = lane_pipe[LEVELS + 1];

endmodule

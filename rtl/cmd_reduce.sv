// Last level of the reduction tree, over the two clusters' partial sums, with the return tag.
// The sum passes two more registers on its way back, so that it reaches its lane exactly six
// cycles after the products left, one half of a reduction column.
module cmd_reduce (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [33:0] north_sum,
  input  logic signed [33:0] south_sum,
  input  logic               tag_valid,
  input  logic [1:0]         tag_lane,
  output logic signed [34:0] sum,
  output logic               sum_valid,
  output logic [1:0]         sum_lane
);

  // Stages from the clusters' partial sums to the lanes
  localparam int STAGES = 5;

  logic               valid_pipe [STAGES-1:0];
  logic [1:0]         lane_pipe [STAGES-1:0];
  logic signed [34:0] partial;
  logic signed [34:0] total;

  always_ff @(posedge clk) begin
    partial <= 35'(north_sum) + 35'(south_sum);
    total <= partial;
    sum <= total;
  end

  // Return tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < STAGES; n++) begin
        valid_pipe[n] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= tag_valid;
      for (int n = 1; n < STAGES; n++) begin
        valid_pipe[n] <= valid_pipe[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_pipe[0] <= tag_lane;
    for (int n = 1; n < STAGES; n++) begin
      lane_pipe[n] <= lane_pipe[n - 1];
    end
  end

  assign sum_valid = valid_pipe[STAGES - 1];
  assign sum_lane = lane_pipe[STAGES - 1];

endmodule

// Run of consecutive reads on a shared bank port, retried until granted
module cmd_fetch #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [ADDR_WIDTH-1:0] base,
  input  logic [5:0]            count,
  input  logic                  gnt,
  output logic                  en,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  data_valid,
  output logic [4:0]            data_index
);

  logic [4:0] index;
  logic [4:0] last;
  logic       accepted;
  logic       pending_valid;
  logic [4:0] pending_index;

  assign accepted = en && gnt;

  // Requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en <= 1'b0;
    end else if (start) begin
      en <= 1'b1;
    end else if (accepted && index == last) begin
      en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr <= base;
      index <= '0;
      last <= 5'(count - 6'd1);
    end else if (accepted) begin
      addr <= addr + 1'b1;
      index <= index + 1'b1;
    end
  end

  // Read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      pending_valid <= accepted;
      data_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= index;
    data_index <= pending_index;
  end

endmodule

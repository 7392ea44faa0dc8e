// Variance, frame and mode banks: 256 x 32 macro, both ports
module cmd_sram_256x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        read1_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read registers
  // The macro drives dout after the falling edge and only until the next rising edge,
  // so we capture it on that rising edge and hold it until the next read.
  always_ff @(posedge clk) begin
    read0_pending <= en0 && !we0;
    read1_pending <= en1;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (read1_pending) begin
      rdata1 <= dout1;
    end
  end

endmodule

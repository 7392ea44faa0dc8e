// Covariance bank: 512 x 32 macro, port 0 only
module cmd_sram_512x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;

  // Port 1 is tied off through the routing band, its clock too, so the clock tree
  // reaches 18 macro clock pins rather than 26
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (dout1)
  );

  // Read register
  // The macro drives dout0 after the falling edge and only until the next rising edge,
  // so we capture it on that rising edge and hold it until the next read.
  always_ff @(posedge clk) begin
    read0_pending <= en0 && !we0;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

endmodule

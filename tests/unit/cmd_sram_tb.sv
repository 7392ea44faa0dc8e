// Unit test of the SRAM wrappers on the behavioural macro models
`timescale 1ns/1ps
module cmd_sram_tb;

  logic        clk = 1'b0;

  logic        big_en0 = 1'b0;
  logic        big_we0 = 1'b0;
  logic [3:0]  big_wmask0 = '0;
  logic [8:0]  big_addr0 = '0;
  logic [31:0] big_wdata0 = '0;
  logic [31:0] big_rdata0;

  logic        small_en0 = 1'b0;
  logic        small_we0 = 1'b0;
  logic [3:0]  small_wmask0 = '0;
  logic [7:0]  small_addr0 = '0;
  logic [31:0] small_wdata0 = '0;
  logic [31:0] small_rdata0;
  logic        small_en1 = 1'b0;
  logic [7:0]  small_addr1 = '0;
  logic [31:0] small_rdata1;

  int passed = 0;
  int failed = 0;

  always #5 clk = !clk;

  cmd_sram_512x32 u_big (
    .clk    (clk),
    .en0    (big_en0),
    .we0    (big_we0),
    .wmask0 (big_wmask0),
    .addr0  (big_addr0),
    .wdata0 (big_wdata0),
    .rdata0 (big_rdata0)
  );

  cmd_sram_256x32 u_small (
    .clk    (clk),
    .en0    (small_en0),
    .we0    (small_we0),
    .wmask0 (small_wmask0),
    .addr0  (small_addr0),
    .wdata0 (small_wdata0),
    .rdata0 (small_rdata0),
    .en1    (small_en1),
    .addr1  (small_addr1),
    .rdata1 (small_rdata1)
  );

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL: %s: got %h, expected %h", what, got, want);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // Requests change 1 ns after a rising edge, so a request set here is issued in the cycle
  // that the next edge closes.
  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    cycle();

    // Full writes, one a cycle, then reads back to back
    for (int a = 0; a < 4; a++) begin
      big_en0 = 1'b1;
      big_we0 = 1'b1;
      big_wmask0 = 4'hF;
      big_addr0 = 9'(a * 100 + 7);
      big_wdata0 = 32'hC0DE_0000 + 32'(a);
      small_en0 = 1'b1;
      small_we0 = 1'b1;
      small_wmask0 = 4'hF;
      small_addr0 = 8'(a * 50 + 3);
      small_wdata0 = 32'h5EED_0000 + 32'(a);
      cycle();
    end

    // A write issued in cycle t is seen by a read issued in cycle t + 1, on either port
    small_en1 = 1'b1;
    small_addr1 = 8'(3 * 50 + 3);
    big_en0 = 1'b1;
    big_we0 = 1'b0;
    big_addr0 = 9'd7;
    small_en0 = 1'b1;
    small_we0 = 1'b0;
    small_addr0 = 8'd3;
    cycle();
    for (int a = 1; a < 4; a++) begin
      big_addr0 = 9'(a * 100 + 7);
      small_addr0 = 8'(a * 50 + 3);
      small_addr1 = 8'((3 - a) * 50 + 3);
      cycle();
      check("512x32 read, two cycles", big_rdata0, 32'hC0DE_0000 + 32'(a - 1));
      check("256x32 port 0 read, two cycles", small_rdata0, 32'h5EED_0000 + 32'(a - 1));
      check("256x32 port 1 read, two cycles", small_rdata1, 32'h5EED_0000 + 32'(4 - a));
    end
    big_en0 = 1'b0;
    small_en0 = 1'b0;
    small_en1 = 1'b0;
    cycle();
    check("512x32 last read", big_rdata0, 32'hC0DE_0003);
    check("256x32 port 0 last read", small_rdata0, 32'h5EED_0003);
    check("256x32 port 1 last read", small_rdata1, 32'h5EED_0000);

    // Read data hold between reads and across writes
    big_en0 = 1'b1;
    big_we0 = 1'b1;
    big_addr0 = 9'd7;
    big_wmask0 = 4'b0101;
    big_wdata0 = 32'h1122_3344;
    cycle();
    big_en0 = 1'b0;
    repeat (3) begin
      cycle();
      check("512x32 holds", big_rdata0, 32'hC0DE_0003);
      check("256x32 port 0 holds", small_rdata0, 32'h5EED_0003);
      check("256x32 port 1 holds", small_rdata1, 32'h5EED_0000);
    end

    // Byte mask
    big_en0 = 1'b1;
    big_we0 = 1'b0;
    cycle();
    big_en0 = 1'b0;
    check("512x32 before latency", big_rdata0, 32'hC0DE_0003);
    cycle();
    check("512x32 byte mask", big_rdata0, 32'hC022_0044);

    // Port 0 write and port 1 read of another word in the same cycle
    small_en0 = 1'b1;
    small_we0 = 1'b1;
    small_wmask0 = 4'b1000;
    small_addr0 = 8'd3;
    small_wdata0 = 32'hAB00_0000;
    small_en1 = 1'b1;
    small_addr1 = 8'd53;
    cycle();
    small_en0 = 1'b0;
    small_addr1 = 8'd3;
    cycle();
    small_en1 = 1'b0;
    check("256x32 port 1 during a write", small_rdata1, 32'h5EED_0001);
    cycle();
    check("256x32 port 1 after a masked write", small_rdata1, 32'hABED_0000);

    if (failed == 0) begin
      $display("PASS");
    end
    $display("cmd_sram_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

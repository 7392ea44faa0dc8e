// Differential bench: a base commit's RTL and this RTL on the same case, each with its own
// driver, so that either may run its schedule a few cycles later than the other
module tb_differential;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  logic s_axi_aclk = 1'b0;
  // Both resets fall before the first clock edge, so that a random start state is cleared
  logic rst_core_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  int unsigned edges = 0;

  // Both clocks from one process, so that their common edges fall in one time step
  initial begin
    forever begin
      #4.8828125;
      clk_core = 1'b1;
      if (edges % 2 == 0) s_axi_aclk = 1'b1;
      #4.8828125;
      clk_core = 1'b0;
      if (edges % 2 == 1) s_axi_aclk = 1'b0;
      edges++;
    end
  end

  tb_differential_unit #(.BASE(1'b1)) u_base (.*);
  tb_differential_unit #(.BASE(1'b0)) u_design (.*);

  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 3000000;
    // A random start state holds until the first edges clock the reset into the synchronous
    // reset flops, so assertions wait for them.
    $assertoff;
    #1;
    rst_core_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (4) @(posedge clk_core);
    $asserton;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    s_axi_aresetn = 1'b1;
    fork
      wait (u_base.done && u_design.done);
      begin
        repeat (limit) @(posedge clk_core);
        $display("TIMEOUT base %0d and design %0d words", u_base.words, u_design.words);
      end
    join_any
    $finish;
  end
endmodule

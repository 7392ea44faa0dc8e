// Mutant 90: the projection's mode read register loaded at every edge, beside the design's
module project_mode_data_mutant (
  input logic        clk,
  input logic        rst_n,
  input logic [95:0] mode_0_rdata,
  input logic [95:0] mode_data,
  input logic        p3_out,
  input logic        m_fit,
  input logic        flush,
  input logic        u_out
);

  logic [95:0] mutant_data;
  logic        started = 1'b0;

  // Registers downstream that may differ from the design's: the products (m_low, m_high),
  // the terms (q_term) and the pair sums (u_pair), from which the cleaned phase is formed
  logic        products_differ = 1'b0;
  logic        terms_differ = 1'b0;
  logic        pairs_differ = 1'b0;

  always_ff @(posedge clk) begin
`ifdef BAD_INPUT
    // A change that shows: the register takes output reads alone
    if (p3_out) begin
      mutant_data <= mode_0_rdata;
    end
`else
    mutant_data <= mode_0_rdata;
`endif
    products_differ <= mutant_data != mode_data;
    terms_differ <= products_differ;
    pairs_differ <= terms_differ;
    started <= 1'b1;
  end

  // The run starts in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The accumulators take the products on m_fit unless a flush restarts them, and the output
  // queue takes the cleaned phase on u_out
  always_comb begin
    if (m_fit && !flush) begin
      assert (!products_differ);
    end
    if (u_out) begin
      assert (!pairs_differ);
    end
  end

endmodule

bind cmd_project project_mode_data_mutant u_mutant (
  .clk          (clk),
  .rst_n        (rst_n),
  .mode_0_rdata (mode_0_rdata),
  .mode_data    (mode_data),
  .p3_out       (p3_out),
  .m_fit        (m_fit),
  .flush        (flush),
  .u_out        (u_out)
);

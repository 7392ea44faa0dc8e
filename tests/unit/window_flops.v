// Map of the generic flip-flops onto the window models of reset_window_tb.sv
module \$_DFF_P_ (input C, input D, output Q);
  window_flop u_flop (.clk(C), .d(D), .q(Q));
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output Q);
  window_flop_clear u_flop (.clk(C), .d(D), .clear_n(R), .q(Q));
endmodule

// Buffer cell of the kit that ends a net kept for a later revision; its output may stay open
module cmd_spare_buffer (
  input  logic value,
  output logic buffered
);

  sky130_fd_sc_hd__buf_1 u_cell (
    .A (value),
    .X (buffered)
  );

endmodule

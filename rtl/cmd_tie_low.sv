// Tie-low cell of the kit, for a constant net that must stay through synthesis
module cmd_tie_low (
  output logic low
);

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (),
    .LO (low)
  );

endmodule

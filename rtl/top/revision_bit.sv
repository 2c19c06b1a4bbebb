// One bit of the metal revision (STATUS bits 31:24)
// A tie-high and a tie-low cell stand side by side, and the bit is taken from the tie-low. A
// metal-only change sets the bit by moving that one connection from the tie-low's output to the
// tie-high's, with no cell added, removed or moved. Both cells are kept through synthesis, and
// the layout places the eight bits as a group beside the register file.
module revision_bit (
  output logic value
);

  logic high_unused;

  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high_unused)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (value)
  );

endmodule

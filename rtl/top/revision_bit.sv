// One bit of the metal revision (STATUS bits 31:24)
// A tie-high and a tie-low cell stand side by side, and the bit is taken from the one that
// VALUE names. A metal-only change sets the bit by moving that one connection between the
// two cells' outputs, with no cell added, removed or moved. Both cells are
// kept through synthesis, and the layout places the eight bits as a group beside the
// register file.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule

// Descriptor queue macro for the proofs, as a shell
module sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The queue lies outside every unit, so only the ports are needed for the
  // dispatcher to elaborate
  assign rdata = '0;

endmodule

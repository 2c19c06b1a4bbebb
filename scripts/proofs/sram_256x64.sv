// Pattern table macro for the proofs, reduced to its output register
module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // A read loads any word and every other edge holds it, as in the kit's model, where
  // a write (read enable low) leaves the output as well. extract.tcl turns the undriven
  // read_word into an input, so that both designs read the same words.
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (enable && !write) begin
      rdata <= read_word;
    end
  end

endmodule

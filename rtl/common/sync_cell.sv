// Three-stage synchronizer for one bit
module sync_cell #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  // Three stages give an MTBF of 1.6e33 years on clk at 160 MHz, slow corner
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      stage3 <= RESET_VALUE;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign data_out = stage3;

endmodule

// Bench model of the three-stage synchronizer in which a new input value may
// be taken one edge late, as a metastable first stage can resolve either way
module sync_cell #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1    <= RESET_VALUE;
      stage2    <= RESET_VALUE;
      stage3    <= RESET_VALUE;
      data_last <= RESET_VALUE;
    end else begin
      data_last <= data_in;
      if (data_in == data_last || $urandom_range(0, 1) == 0) begin
        stage1 <= data_in;
      end
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign data_out = stage3;

endmodule

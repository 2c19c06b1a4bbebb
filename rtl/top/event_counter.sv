// 16-bit wrapping event counter of the register file
module event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (|step),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else begin
      count <= count + 16'(step);
    end
  end

endmodule

// Reset synchronizers for both clock domains and the engines' reset copy
module reset_control (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic engine_rst_n,
  output logic ring_side_rst_n
);

  logic engine_reset_release;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_side_rst_n)
  );

  // Engine copy, one clk edge behind the core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_reset_release <= 1'b0;
    end else begin
      engine_reset_release <= 1'b1;
    end
  end

  assign engine_rst_n = test_mode ? rst_n : engine_reset_release;

endmodule

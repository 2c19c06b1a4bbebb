// Reset handshake between the core and ring sides of the crossing FIFOs.
// A domain's reset sets its clear request, which the other side sees through a
// synchronizer and answers by clearing its FIFO halves on its own clock and
// raising an acknowledge. The reset side drops its request once it sees the
// acknowledge and opens when the acknowledge has fallen again.
module crossing_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_side_rst_n,
  output logic core_side_clear,
  output logic core_side_open,
  output logic ring_side_clear,
  output logic ring_side_open
);

  logic core_request;
  logic core_acknowledge;
  logic core_settled;
  logic ring_request_seen;
  logic ring_acknowledge_seen;

  logic ring_request;
  logic ring_acknowledge;
  logic ring_settled;
  logic core_request_seen;
  logic core_acknowledge_seen;

  // Core side
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_ring_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (ring_request),
    .data_out (ring_request_seen)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_ring_acknowledge_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (ring_acknowledge),
    .data_out (ring_acknowledge_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request     <= 1'b1;
      core_acknowledge <= 1'b0;
      core_settled     <= 1'b0;
    end else begin
      core_acknowledge <= ring_request_seen;
      if (ring_acknowledge_seen) begin
        core_request <= 1'b0;
      end
      if (!core_request && !ring_acknowledge_seen) begin
        core_settled <= 1'b1;
      end
    end
  end

  assign core_side_clear = ring_request_seen;
  assign core_side_open  = core_settled & !ring_request_seen;

  // Ring side
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_side_rst_n),
    .data_in  (core_request),
    .data_out (core_request_seen)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_side_rst_n),
    .data_in  (core_acknowledge),
    .data_out (core_acknowledge_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_request     <= 1'b1;
      ring_acknowledge <= 1'b0;
      ring_settled     <= 1'b0;
    end else begin
      ring_acknowledge <= core_request_seen;
      if (core_acknowledge_seen) begin
        ring_request <= 1'b0;
      end
      if (!ring_request && !core_acknowledge_seen) begin
        ring_settled <= 1'b1;
      end
    end
  end

  assign ring_side_clear = core_request_seen;
  assign ring_side_open  = ring_settled & !core_request_seen;

endmodule

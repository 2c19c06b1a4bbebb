// Ring side of a command, from its put into the command FIFO to its response
// A well-formed frame is put into the command FIFO and the sender waits for
// the response FIFO. Bad frames, and commands met by a core reset, are
// answered here without the core. The five response bytes leave from a shift
// register whose top byte drives ring_out_data and which shifts in zeros.
module ring_response_sender (
  input  logic        ring_clk,
  input  logic        ring_side_rst_n,
  input  logic        test_mode,
  input  logic        frame_end,
  input  logic        frame_bad,
  input  logic        core_reset_seen,
  output logic        command_valid,
  input  logic        command_ready,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [33:0] response_word,
  output logic        busy,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD       = 2'd2;

  logic        putting;
  logic        waiting;
  logic [2:0]  byte_count;
  logic        load_local;
  logic        load_response;
  logic        load;
  logic [1:0]  local_status;
  logic [39:0] shift;
  logic        shift_clk;

  // Response source
  assign load_local    = (frame_end && (frame_bad || core_reset_seen))
                      || ((putting || waiting) && core_reset_seen);
  assign load_response = waiting && response_valid;
  assign load          = load_local || load_response;
  assign local_status  = frame_end && frame_bad ? STATUS_BAD : STATUS_NOT_READY;

  assign command_valid  = putting;
  assign response_ready = waiting;
  assign busy           = putting || waiting || ring_out_valid;

  // Put and wait
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      putting <= 1'b0;
      waiting <= 1'b0;
    end else if (load) begin
      putting <= 1'b0;
      waiting <= 1'b0;
    end else if (frame_end) begin
      putting <= 1'b1;
    end else if (putting && command_ready) begin
      putting <= 1'b0;
      waiting <= 1'b1;
    end
  end

  // Byte count, valid for five cycles
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_out_valid <= 1'b0;
      byte_count     <= 3'd0;
    end else if (load) begin
      ring_out_valid <= 1'b1;
      byte_count     <= 3'd0;
    end else if (ring_out_valid) begin
      ring_out_valid <= byte_count != 3'd4;
      byte_count     <= byte_count + 3'd1;
    end
  end

  // Status byte, then data bits 31:24 down to 7:0
  clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (load | ring_out_valid),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      shift <= '0;
    end else if (load_local) begin
      shift <= {6'd0, local_status, 32'd0};
    end else if (load_response) begin
      shift <= {6'd0, response_word};
    end else begin
      shift <= {shift[31:0], 8'd0};
    end
  end

  assign ring_out_data = shift[39:32];

endmodule

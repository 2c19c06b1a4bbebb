// Ring input registers and frame assembly.
// A frame is the run of bytes between idle cycles on ring_in. The command
// fields are taken only from a frame that starts while no response is
// pending, and they hold still until the next such frame, so they can feed
// the command FIFO directly. The frame's end is flagged in the cycle after
// its last byte, with its length and command byte checked.
module ring_frame_receiver (
  input  logic        ring_clk,
  input  logic        ring_side_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        busy,
  output logic        frame_end,
  output logic        frame_bad,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [31:0] command_data
);

  localparam logic [7:0] READ_CODE  = 8'h10;
  localparam logic [7:0] WRITE_CODE = 8'h20;

  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_valid_last;
  logic       frame_start;
  logic       taking;
  logic       take_byte;
  logic [2:0] byte_count;
  logic       read_code;
  logic       data_clk;

  // Input registers
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      byte_valid      <= 1'b0;
      byte_valid_last <= 1'b0;
    end else begin
      byte_valid      <= ring_in_valid;
      byte_valid_last <= byte_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    byte_data <= ring_in_data;
  end

  // Frame boundaries
  assign frame_start = byte_valid & !byte_valid_last;
  assign take_byte   = byte_valid & (frame_start ? !busy : taking);
  assign frame_end   = !byte_valid & byte_valid_last & taking;

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      taking        <= 1'b0;
      byte_count    <= 3'd0;
      read_code     <= 1'b0;
      command_write <= 1'b0;
    end else if (frame_start) begin
      taking <= !busy;
      if (!busy) begin
        byte_count    <= 3'd1;
        read_code     <= byte_data == READ_CODE;
        command_write <= byte_data == WRITE_CODE;
      end
    end else if (take_byte && byte_count != 3'd7) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Length and command byte check
  assign frame_bad = !((read_code && byte_count == 3'd2) || (command_write && byte_count == 3'd6));

  // Address and data bytes
  always_ff @(posedge ring_clk) begin
    if (take_byte && !frame_start && byte_count == 3'd1) begin
      command_address <= byte_data;
    end
  end

  clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (take_byte & !frame_start),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= {command_data[23:0], byte_data};
  end

endmodule

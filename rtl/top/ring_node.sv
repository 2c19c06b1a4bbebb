// Register ring node with its byte path, crossing FIFOs and register file.
// Frames from ring_in become commands in the command FIFO, the register file
// carries them out on clk, and its responses come back through the response
// FIFO to ring_out. A reset of either domain empties both FIFOs through the
// crossing handshake, and the ring side answers for the core while the core
// is in reset.
module ring_node (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_side_rst_n,
  input  logic         test_mode,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  output logic [3:0]   engine_hold,
  input  logic [3:0]   engine_drained,
  input  logic         event_sealed,
  input  logic [7:0]   event_number,
  input  logic         writer_aligned,
  input  logic         events_inc,
  input  logic         descriptors_inc,
  input  logic         records_inc,
  input  logic         clipped_records_inc,
  input  logic         record_stalled,
  input  logic [1:0]   dropped_hits_inc,
  input  logic         protocol_errors_inc,
  input  logic         marker_mismatches_inc,
  input  logic         stale_descriptors_inc,
  input  logic [1:0]   discarded_words_inc,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [3:0]   cfg_done,
  input  logic [3:0]   cfg_refused,
  input  logic [255:0] cfg_rdata
);

  localparam int COMMAND_WIDTH  = 41;
  localparam int RESPONSE_WIDTH = 34;
  localparam int FIFO_DEPTH     = 2;

  logic                      core_side_clear;
  logic                      core_side_open;
  logic                      ring_side_clear;
  logic                      ring_side_open;
  logic                      busy;
  logic                      frame_end;
  logic                      frame_bad;
  logic                      command_write;
  logic [7:0]                command_address;
  logic [31:0]               command_data;
  logic                      ring_command_valid;
  logic                      ring_command_ready;
  logic                      ring_response_valid;
  logic                      ring_response_ready;
  logic [RESPONSE_WIDTH-1:0] ring_response_word;
  logic                      core_command_valid;
  logic                      core_command_ready;
  logic [COMMAND_WIDTH-1:0]  core_command_word;
  logic                      core_response_valid;
  logic                      core_response_ready;
  logic [RESPONSE_WIDTH-1:0] core_response_word;

  crossing_reset u_crossing_reset (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_side_rst_n (ring_side_rst_n),
    .core_side_clear (core_side_clear),
    .core_side_open  (core_side_open),
    .ring_side_clear (ring_side_clear),
    .ring_side_open  (ring_side_open)
  );

  // Ring byte path
  ring_frame_receiver u_receiver (
    .ring_clk        (ring_clk),
    .ring_side_rst_n (ring_side_rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .busy            (busy),
    .frame_end       (frame_end),
    .frame_bad       (frame_bad),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data)
  );

  ring_response_sender u_sender (
    .ring_clk        (ring_clk),
    .ring_side_rst_n (ring_side_rst_n),
    .test_mode       (test_mode),
    .frame_end       (frame_end),
    .frame_bad       (frame_bad),
    .core_reset_seen (ring_side_clear),
    .command_valid   (ring_command_valid),
    .command_ready   (ring_command_ready),
    .response_valid  (ring_response_valid),
    .response_ready  (ring_response_ready),
    .response_word   (ring_response_word),
    .busy            (busy),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // Crossing, ring to core
  mixed_clock_fifo #(
    .WIDTH (COMMAND_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_command_fifo (
    .test_mode (test_mode),
    .put_clk   (ring_clk),
    .put_rst_n (ring_side_rst_n),
    .put_clear (ring_side_clear),
    .put_open  (ring_side_open),
    .put_valid (ring_command_valid),
    .put_ready (ring_command_ready),
    .put_data  ({command_write, command_address, command_data}),
    .get_clk   (clk),
    .get_rst_n (core_rst_n),
    .get_clear (core_side_clear),
    .get_open  (core_side_open),
    .get_valid (core_command_valid),
    .get_ready (core_command_ready),
    .get_data  (core_command_word)
  );

  // Crossing, core to ring
  mixed_clock_fifo #(
    .WIDTH (RESPONSE_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_response_fifo (
    .test_mode (test_mode),
    .put_clk   (clk),
    .put_rst_n (core_rst_n),
    .put_clear (core_side_clear),
    .put_open  (core_side_open),
    .put_valid (core_response_valid),
    .put_ready (core_response_ready),
    .put_data  (core_response_word),
    .get_clk   (ring_clk),
    .get_rst_n (ring_side_rst_n),
    .get_clear (ring_side_clear),
    .get_open  (ring_side_open),
    .get_valid (ring_response_valid),
    .get_ready (ring_response_ready),
    .get_data  (ring_response_word)
  );

  register_file u_register_file (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .test_mode             (test_mode),
    .command_valid         (core_command_valid),
    .command_ready         (core_command_ready),
    .command_word          (core_command_word),
    .response_valid        (core_response_valid),
    .response_ready        (core_response_ready),
    .response_word         (core_response_word),
    .ring_reset_seen       (core_side_clear),
    .engine_hold           (engine_hold),
    .engine_drained        (engine_drained),
    .event_sealed          (event_sealed),
    .event_number          (event_number),
    .writer_aligned        (writer_aligned),
    .events_inc            (events_inc),
    .descriptors_inc       (descriptors_inc),
    .records_inc           (records_inc),
    .clipped_records_inc   (clipped_records_inc),
    .record_stalled        (record_stalled),
    .dropped_hits_inc      (dropped_hits_inc),
    .protocol_errors_inc   (protocol_errors_inc),
    .marker_mismatches_inc (marker_mismatches_inc),
    .stale_descriptors_inc (stale_descriptors_inc),
    .discarded_words_inc   (discarded_words_inc),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_done              (cfg_done),
    .cfg_refused           (cfg_refused),
    .cfg_rdata             (cfg_rdata)
  );

endmodule

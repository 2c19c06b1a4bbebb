// Hit writer: sorts the two hit streams into the eight bank write queues
//
// Words enter a two-slot buffer per stream at the west edge. The event control
// pairs hits in stream position order and handles markers, alignment and the
// seal, the bank sort gives each hit its bank's next address, and one write
// queue per bank feeds that bank's arbiter. Two hits per cycle pass when both
// streams flow and their banks have room.
module hit_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hit_a_valid,
  output logic         hit_a_ready,
  input  logic [31:0]  hit_a_data,
  input  logic         hit_b_valid,
  output logic         hit_b_ready,
  input  logic [31:0]  hit_b_data,
  output logic [7:0]   wq_valid,
  output logic [63:0]  wq_addr,
  output logic [255:0] wq_data,
  input  logic [7:0]   wq_grant,
  output logic         event_sealed,
  output logic [7:0]   event_number,
  output logic [71:0]  committed_count,
  output logic [7:0]   bank_overflow,
  output logic         writer_aligned,
  input  logic         event_release,
  output logic [1:0]   dropped_hits_inc,
  output logic [1:0]   discarded_words_inc,
  output logic         marker_mismatch_inc
);

  logic        gates_open;

  logic        a_valid;
  logic [31:0] a_data;
  logic        a_pop;
  logic        a_reopen;
  logic        b_valid;
  logic [31:0] b_data;
  logic        b_pop;
  logic        b_reopen;

  logic        pair_ready;
  logic        pair_a_valid;
  logic        pair_b_valid;
  logic        pair_empty;
  logic        writes_idle;
  logic        restart;

  logic [7:0]  room_one;
  logic [7:0]  room_two;
  logic [7:0]  queue_empty;
  logic [7:0]  push_a;
  logic [7:0]  push_b;
  logic [27:0] push_a_data;
  logic [27:0] push_b_data;

  // Reset hold
  // The gated control registers take their reset on a clock edge in a
  // simulation that starts with the reset already low, so their gates are
  // held open while the reset is asserted and on the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_open <= 1'b1;
    end else begin
      gates_open <= 1'b0;
    end
  end

  // West-edge input buffers
  hit_stream_buffer u_buffer_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (hit_a_valid),
    .in_ready   (hit_a_ready),
    .in_data    (hit_a_data),
    .head_valid (a_valid),
    .head_data  (a_data),
    .pop        (a_pop),
    .reopen     (a_reopen)
  );

  hit_stream_buffer u_buffer_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (hit_b_valid),
    .in_ready   (hit_b_ready),
    .in_data    (hit_b_data),
    .head_valid (b_valid),
    .head_data  (b_data),
    .pop        (b_pop),
    .reopen     (b_reopen)
  );

  // Pairing and events
  assign writes_idle = pair_empty & (&queue_empty);

  hit_event_control u_event (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .gates_open          (gates_open),
    .a_valid             (a_valid),
    .a_end               (a_data[31]),
    .a_number_in         (a_data[7:0]),
    .a_pop               (a_pop),
    .a_reopen            (a_reopen),
    .b_valid             (b_valid),
    .b_end               (b_data[31]),
    .b_number_in         (b_data[7:0]),
    .b_pop               (b_pop),
    .b_reopen            (b_reopen),
    .pair_ready          (pair_ready),
    .pair_a_valid        (pair_a_valid),
    .pair_b_valid        (pair_b_valid),
    .writes_idle         (writes_idle),
    .event_release       (event_release),
    .restart             (restart),
    .aligned             (writer_aligned),
    .sealed              (event_sealed),
    .event_number        (event_number),
    .discarded_words_inc (discarded_words_inc),
    .marker_mismatch_inc (marker_mismatch_inc)
  );

  // Bank sort
  hit_bank_sort u_sort (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .gates_open       (gates_open),
    .in_a_valid       (pair_a_valid),
    .in_a_data        (a_data[30:0]),
    .in_b_valid       (pair_b_valid),
    .in_b_data        (b_data[30:0]),
    .in_ready         (pair_ready),
    .pair_empty       (pair_empty),
    .restart          (restart),
    .room_one         (room_one),
    .room_two         (room_two),
    .push_a           (push_a),
    .push_b           (push_b),
    .push_a_data      (push_a_data),
    .push_b_data      (push_b_data),
    .bank_overflow    (bank_overflow),
    .dropped_hits_inc (dropped_hits_inc)
  );

  // Write queues
  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    logic [27:0] head_data;

    hit_write_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .gates_open  (gates_open),
      .push_a      (push_a[bank]),
      .push_b      (push_b[bank]),
      .push_a_data (push_a_data),
      .push_b_data (push_b_data),
      .restart     (restart),
      .room_one    (room_one[bank]),
      .room_two    (room_two[bank]),
      .empty       (queue_empty[bank]),
      .head_valid  (wq_valid[bank]),
      .head_addr   (wq_addr[8*bank +: 8]),
      .head_data   (head_data),
      .grant       (wq_grant[bank]),
      .committed   (committed_count[9*bank +: 9])
    );

    // Bits 31:28 of a stored hit are known from its bank
    assign wq_data[32*bank +: 32] = {1'b0, 3'(bank), head_data};
  end

endmodule
